# ECO on the routed database: timing and electrical repair with extracted parasitics, then an
# incremental route of what the repair touched. With nothing to repair the database passes unchanged.
# The make recipe runs it once a round (ECO_ROUNDS): ECO_INPUT is the round's database, ECO_SPEF the
# name of its extraction, ECO_NAME the round's name (eco, eco2, eco_shift), which its database,
# reports, extraction and new cells take, and ECO_MODE the mode whose SDC it reads (func, or shift for
# the round that repairs the scan shift mode's hold alone).
define_corners ss ff
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(SRAM_MACROS) {
    read_lef $env(FLOW_DIR)/views/$macro.lef
}
read_liberty -corner ss $env(SLOW_LIB)
read_liberty -corner ff $env(FAST_LIB)
foreach macro $env(SRAM_MACROS) {
    read_liberty -corner ss $env(FLOW_DIR)/views/$macro.lib
    read_liberty -corner ff $env(FLOW_DIR)/views/$macro.lib
}
set eco $env(ECO_NAME)
# The round writes 6_2_NAME-edits.odb once the route of its edits has no violation, ahead of the
# antenna step. ECO_FROM_EDITS = 1 starts the round from that database at the antenna step, for a
# round whose antenna route was stopped (run-21 lost a route of its edits with zero violations so);
# make runs the whole round without it.
set from_edits [expr {[info exists env(ECO_FROM_EDITS)] && $env(ECO_FROM_EDITS) eq "1"}]
if {$from_edits} {
    puts "eco: the round starts from $env(FLOW_DIR)/6_2_$eco-edits.odb at the antenna step (ECO_FROM_EDITS = 1)"
    read_db $env(FLOW_DIR)/6_2_$eco-edits.odb
} else {
    read_db $env(FLOW_DIR)/$env(ECO_INPUT)
}
set ::clock_tree_built 1
# The SDC takes its mode from SIGNOFF_MODE, as in sign-off; the functional mode is its default.
set eco_mode [expr {[info exists env(ECO_MODE)] && $env(ECO_MODE) ne "" ? $env(ECO_MODE) : "func"}]
if {$eco_mode ni {func shift}} {
    error "eco: unknown ECO_MODE $eco_mode"
}
set env(SIGNOFF_MODE) $eco_mode
puts "eco: $env(ECO_NAME) reads the SDC in the $eco_mode mode"
read_sdc $env(SDC_FILE)
# A new net is estimated from placement with rc.tcl's signal wire, which is scaled to the extracted wire.
source $env(FLOW_SOURCE)/rc.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
set reports $env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# PARASITICS
# OpenRCX reorders every wire that it extracts and drops the router's min-area patches on the way
# (19,414 on gate-18, whose final layout then failed m3.6 on 5,912 met3 islands). The routed
# database is therefore extracted by flow/route_extract.tcl in a session of its own, and this
# session extracts again only after it has written its database.
proc extract {name} {
    global env reports
    foreach corner {ss ff} rules {max min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $reports/${name}_$corner.spef
    }
    read_parasitics $name
}

proc read_parasitics {name} {
    global reports
    foreach corner {ss ff} {
        if {![file exists $reports/${name}_$corner.spef]} {
            error "eco: the extraction $reports/${name}_$corner.spef does not exist"
        }
        read_spef -corner $corner $reports/${name}_$corner.spef
    }
}

# Slew and capacitance violators at ss, counted from the report, since the repair works to them.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators -corner ss > $file
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} { incr count }
    }
    close $handle
    return $count
}

# Nets whose slew or load still breaks its limit on the extracted parasitics after repair_design get
# a buffer beside their driver. repair_design buffers from its own Steiner estimate, which on this
# layout misses the routed wire (on gate-18, a link table row's Q read 171 fF extracted for about
# 50 fF estimated), so that it finds such a net and leaves it; an SRAM's dout1 pin, over its own
# 27.6 fF, is one as well. The report is read with the test controls free, as the repair is.
proc electrical_nets {file} {
    set handle [open $file]
    set nets [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
        dict set nets [get_full_name $net] $db_net
    }
    close $handle
    return $nets
}

proc buffer_drivers {file cell prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set skipped 0
    dict for {name db_net} [electrical_nets $file] {
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { incr skipped; continue }
        lassign [$driver getAvgXY] ok x y
        if {!$ok} { lassign [[$driver getInst] getLocation] x y }
        insert_buffer -net $name -buffer_cell $cell -buffer_name ${prefix}_$count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr count
    }
    puts "eco: $count nets buffered beside their driver, $skipped without a cell driver left"
    return $count
}

# The worst reset recovery slack at ss (the asynchronous path group), or none where no such path is timed.
proc recovery_slack {} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1 \
        -path_group asynchronous]
    if {[llength $ends] == 0} { return none }
    # A path end's slack is in seconds; the report's unit is ns.
    return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc figures {label} {
    global reports eco eco_mode
    set setup [sta::worst_slack -corner ss -max]
    set hold [sta::worst_slack -corner ff -min]
    set hold_ss [sta::worst_slack -corner ss -min]
    set electrical [electrical_violators $reports/${eco}_electrical_$label.rpt]
    puts [format "%s %s (%s mode): setup WNS %.3f ns at ss, hold WNS %.3f ns at ff and %.3f ns at ss, recovery %s ns at ss, %d slew or capacitance violators at ss" \
        $eco $label $eco_mode $setup $hold $hold_ss [recovery_slack] $electrical]
    return [list $setup [expr {min($hold, $hold_ss)}] $electrical]
}

# A net that the repair creates or splits has no extracted parasitics, and with the SPEF alone the
# resizer times it by a wire-load model of none (EST-0027) and cannot buffer (RSZ-0075). On run-20b
# the repair so estimated -0.366 ns, and its routed layout read -1.606 ns: an a21oi_4 whose net went
# from 0.128 to 0.331 pF, and the long nets of new drive buffers, had been timed without wire. Every
# net is therefore estimated from placement first, the extraction then replaces that on every routed
# net, and the resizer estimates from placement each net that it changes.
estimate_parasitics -placement
read_parasitics $env(ECO_SPEF)
if {$from_edits} {
    puts "eco: repair and the route of the edits are taken from the edits database"
} else {
    lassign [figures before] setup hold electrical
    report_tns -max
    report_checks -path_delay max -corner ss -group_path_count 10 -digits 3 > $reports/${eco}_setup_before.rpt
    report_checks -path_delay min -corner ff -group_path_count 10 -digits 3 > $reports/${eco}_hold_before.rpt

    # The shift round repairs hold alone; the functional rounds own setup and the electrical limits.
    if {($eco_mode eq "shift" && $hold >= $env(ECO_SHIFT_HOLD_MARGIN)) || ($setup >= 0 && $hold >= 0 && $electrical == 0)} {
        puts "eco: nothing to repair"
        write_db $env(FLOW_DIR)/6_2_$eco.odb
        exit
    }
    if {!$env(ECO_REPAIR)} {
        puts "eco: repair is off (ECO_REPAIR = 0), the database passes unchanged"
        write_db $env(FLOW_DIR)/6_2_$eco.odb
        exit
    }
}

# Detour chains, clock pin slew and reset recovery (flow/eco_fixes.tcl).
source $env(FLOW_SOURCE)/eco_fixes.tcl
set detour_nets {}

# REPAIR
# The bars of the earlier repairs, so that flops and clock gates keep their size. Every instance's
# master and place are kept first, so that the nets of new, resized and moved cells are known.
set_dont_use $env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set_max_fanout $env(REPAIR_MAX_FANOUT) [current_design]
# A buffer that the repair removes merges its two nets, and the merged wire then joins the old pins
# with a diagonal that the router rejects (DRT-1010), so each routed net's pins are kept as well.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# An edit round opens the incremental global route and keeps every instance's master and place and
# every routed net's pins, so that the nets of new, resized, moved and merged cells are known after it.
proc start_edits {} {
    global block before routed_pins
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set routed_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set routed_pins [$net getName] [net_pins $net]
        }
    }
    global_route -start_incremental
}

# The round ends with legalization of only the new and resized cells, since every net on a moved cell
# is routed again; the nets on changed cells and the nets whose pins changed lose their wires, and
# the incremental global and detailed route connect them again.
proc finish_edits {label} {
    global block before routed_pins reports env eco
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    source $env(FLOW_SOURCE)/padding.tcl
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    set merged 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $touched $name] || ![dict exists $routed_pins $name]} continue
        if {[net_pins $net] ne [dict get $routed_pins $name]} {
            dict set touched $name $net
            incr merged
        }
    }
    puts "eco $label: $merged nets changed their pins without a changed cell"
    # The nets that took the loads of a removed detour chain.
    foreach name $::detour_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    puts "eco $label: [llength $::detour_nets] nets merged by removed detour chains routed again"
    # Nets on which an earlier attempt of this stage stopped with DRT-1231 (see route_edits).
    set access 0
    if {[file exists $reports/${eco}_access_nets.txt]} {
        set handle [open $reports/${eco}_access_nets.txt]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $touched $name]} {
                dict set touched $name $net
                incr access
            }
        }
        close $handle
    }
    puts "eco $label: $access nets routed again after DRT-1231 in an earlier attempt"
    # Every pin that DRT-1231 named on run-20 (five in two attempts) was the RESET_B pin of a flop on
    # the core reset tree, so every net that reaches an asynchronous reset or set pin loses its wires
    # with the edits, and its pins get new access points.
    set resets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                dict set touched [$net getName] $net
                incr resets
                break
            }
        }
    }
    puts "eco $label: $resets more nets to asynchronous reset or set pins routed again"
    # On run-20 the ECO route left 30 of the 32 nets with a wire rule (the core clock's trunk, taps
    # and gate quarters) open: where it rerouted a piece of such a net next to the edits, the rest of
    # the old wide wire was cut and not joined again (clock_tap_north_10_net lost its met3 run from
    # x = 1776.06 to 1824.82 um), while no other net was left open and the route stage, which routes
    # them from nothing, left none. Every net with a wire rule therefore loses its wires with the
    # edits and is routed again whole.
    set ruled 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set touched [$net getName] $net
            incr ruled
        }
    }
    puts "eco $label: $ruled more nets with a wire rule routed again"

    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco $label: [dict size $touched] nets routed again"
    # Under congestion the incremental global route routes a clock net's guide without its wire rule
    # (GRT-0273). The rule on each net is checked after it and set again if it is gone.
    set rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} { dict set rules [$net getName] [list $net $rule] }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_${eco}_$label.rpt
    dict for {name pair} $rules {
        lassign $pair net rule
        set now [$net getNonDefaultRule]
        if {$now eq "NULL" || [$now getName] ne [$rule getName]} {
            $net setNonDefaultRule $rule
            puts "eco $label: wire rule [$rule getName] set again on $name"
        }
    }
    puts "eco $label: [dict size $rules] nets hold a wire rule"
    route_edits $label
}

# The incremental detailed route can stop with DRT-1231 on a pin next to the edits that has no
# access point (run-20: the reset pins of u_segmenter2/loss[163]_reg and u_framer1/address_known[13]_reg,
# 3.5 minutes into the first round; then three more RESET_B pins once those two nets were routed
# again). A second route in the same session then read about 117,000
# violations in its first round, so the session ends instead: the nets of the named pins are added
# to eco_access_nets.txt, and the make rule starts the stage again, which takes their wires off as
# well (up to three times).
proc route_edits {label} {
    global block reports eco
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_${eco}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$pins eq ""} {
        error "eco $label: detailed route stopped: $message"
    }
    set nets {}
    foreach {match name} $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [sta::sta_to_db_pin [get_pins [string map [list "\\" ""] $name]]]
        }
        lappend nets [[$iterm getNet] getName]
    }
    set handle [open $reports/${eco}_access_nets.txt a]
    foreach name [lsort -unique $nets] { puts $handle $name }
    close $handle
    error "eco $label: DRT-1231 on [llength [lsort -unique $nets]] nets, added to $reports/${eco}_access_nets.txt: [lsort -unique $nets]"
}

# Gates that still break the antenna rule after the diodes sit at the end of a long wire on one
# layer (on gate-18, 450 to 1,900 um from repair buffers to a few gates). Each such gate gets a
# buffer with a larger input beside it (buf_8: 0.74 um2 of gate against 0.16 to 0.25 for the gates
# seen, 0.06 on an SRAM's input), so that the long wire ends on the larger gate and the old gate's
# wire is short.
proc antenna_pins {file} {
    set handle [open $file]
    set pins [dict create]
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:} $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            # The report escapes the brackets of bus bits.
            set pin [string map [list "\\" ""] $name]
        } elseif {$pin ne "" && [regexp {\(VIOLATED\)} $line]} {
            dict set pins $pin 1
        }
    }
    close $handle
    return [dict keys $pins]
}

proc buffer_antenna_pins {file cell prefix} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set skipped {}
    foreach name [antenna_pins $file] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend skipped $name
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
            lappend skipped $name
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name ${prefix}_$count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr count
    }
    puts "eco: $count antenna gates buffered, [llength $skipped] pins not found or outputs left: $skipped"
    return $count
}

if {!$from_edits && $eco_mode eq "shift"} {
    # SHIFT MODE HOLD
    # The SDC holds scan_en and scan_mode at 1, so the scan data pins and the scan ports are timed and
    # the functional data inputs are not. Hold is repaired at both corners with its own margin; setup
    # in this mode (40 ns) is checked by the repair, and the functional mode's is read again by sign-off.
    set_dont_use $env(DONT_USE_CELLS)
    set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    # The functional ports' nets are kept as they are: a delay put on a lane input for this mode would
    # move the functional capture window that the lane budgets hold.
    # Only signal nets are marked, and the marks are taken off after the repair: the database keeps
    # them, and a supply net so marked is skipped by global_connect (run-25's fill stage stopped on a
    # new cell with no supply).
    set kept {}
    foreach port [get_ports *] {
        if {[string match scan_in* [get_full_name $port]] || [string match scan_out* [get_full_name $port]]} continue
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set db_net [$bterm getNet]
        if {[$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK RESET}} continue
        lappend kept [get_nets [$db_net getName]]
    }
    set_dont_touch $kept
    puts "eco shift: [llength $kept] functional port nets kept out of the hold repair"
    start_edits
    repair_timing -hold -hold_margin $env(ECO_SHIFT_HOLD_MARGIN) -max_utilization 70 -verbose
    unset_dont_touch $kept
    finish_edits repair
    if {[drt::detailed_route_num_drvs] == 0} {
        write_db $env(FLOW_DIR)/6_2_$eco-edits.odb
        puts "eco: the route of the edits has no violation, written to 6_2_$eco-edits.odb"
    }
} elseif {!$from_edits} {
    # Detour chains are removed ahead of the edits' incremental global route (see eco_fixes.tcl).
    set detour_nets [remove_detour_chains $block $env(ECO_DETOUR_DIRECT) $env(ECO_DETOUR_RATIO) \
        $env(ECO_DETOUR_EXCESS) $reports/${eco}_detour_chains.rpt]
    start_edits
    detour_touch $block $detour_nets
    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    # Long wires are buffered too (ECO_MAX_WIRE_LENGTH): on run-20b's extraction a buf_16 in u_segmenter2
    # drove a 0.64 pF net to six loads in a box of 487 by 506 um, whose wire alone took 1.77 ns, on 78
    # of the 274 failing paths; by the scaled wire of rc.tcl repair_design puts the best repeater distance
    # at 2.6 mm (RSZ-0065), and beyond 4 mm by the unscaled one.
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $env(ECO_MAX_WIRE_LENGTH)
    report_check_types -max_slew -max_capacitance -violators -corner ss > $reports/${eco}_electrical_design.rpt
    buffer_drivers $reports/${eco}_electrical_design.rpt $env(ECO_DRIVE_BUFFER) ${eco}_drive
    repair_clock_pins $block $env(ECO_CLOCK_SLEW_SS) $env(ECO_CLOCK_SPLIT) ${eco}_clock
    set_case_analysis 0 $test_controls
    # With every net estimated, removing a buffer stops the session in the incremental global route
    # (GRT-0703) and buffering does too (RSZ-0074, a tree from global routes that misses a pin), so the
    # setup repair sizes cells and swaps pins only; hold repair still inserts its delay buffers.
    repair_timing -setup -hold -sequence "sizeup,swap" -setup_margin $env(GRT_SETUP_MARGIN) -hold_margin $env(GRT_HOLD_MARGIN) \
        -repair_tns $env(LATE_REPAIR_TNS) -max_iterations $env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose
    repair_recovery 50 $env(ECO_RECOVERY_MARGIN)
    finish_edits repair
    if {[drt::detailed_route_num_drvs] == 0} {
        write_db $env(FLOW_DIR)/6_2_$eco-edits.odb
        puts "eco: the route of the edits has no violation, written to 6_2_$eco-edits.odb"
    }
}

# ANTENNAS
# New nets are checked, and repaired with one more pass of the router if they break the rule.
set antenna_nets [check_antennas -report_file $reports/antenna_${eco}.rpt]
set first_antenna_nets $antenna_nets
puts "eco antenna nets: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas $env(DIODE_CELL) -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/route_${eco}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/antenna_${eco}.rpt]
    puts "eco antenna nets after repair: $antenna_nets"
}
if {$antenna_nets > 0 && !$env(ECO_ANTENNA_ROUND)} {
    puts "eco: the antenna round is off (ECO_ANTENNA_ROUND = 0), $antenna_nets antenna nets stay"
} elseif {$antenna_nets > 0} {
    start_edits
    buffer_antenna_pins $reports/antenna_${eco}.rpt $env(ECO_ANTENNA_BUFFER) ${eco}_antenna
    finish_edits antenna
    set antenna_nets [check_antennas -report_file $reports/antenna_${eco}.rpt]
    puts "eco antenna nets after the buffers: $antenna_nets"
    if {$antenna_nets > 0} {
        repair_antennas $env(DIODE_CELL) -iterations 5 -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $reports/route_${eco}_drc.rpt -verbose 1
        set antenna_nets [check_antennas -report_file $reports/antenna_${eco}.rpt]
        puts "eco antenna nets after the last repair: $antenna_nets"
    }
}

# A round from the edits database with no antenna net runs no route of its own; its database is the
# edits database, which had no violation.
if {$from_edits && $antenna_nets == 0 && $first_antenna_nets == 0} {
    set violations 0
} else {
    set violations [drt::detailed_route_num_drvs]
}
puts "eco router violations: $violations"
if {$violations > 0} {
    write_db $env(FLOW_DIR)/6_2_$eco-failed.odb
    error "eco route left $violations violations, see $reports/route_${eco}_drc.rpt"
}
if {![design_is_routed -verbose]} {
    write_db $env(FLOW_DIR)/6_2_$eco-failed.odb
    error "eco route left unrouted nets"
}

report_design_area
write_db $env(FLOW_DIR)/6_2_$eco.odb

extract ${eco}_after
figures after
report_tns -max
report_checks -path_delay max -corner ss -group_path_count 10 -digits 3 > $reports/${eco}_setup_after.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 3 > $reports/${eco}_hold_after.rpt
