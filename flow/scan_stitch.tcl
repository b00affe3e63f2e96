set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through clock gates and buffers.
proc clock_source {block term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set term [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?buf} $master]} {
            set term [$inst findITerm A]
        } else {
            error "scan: clock of [[$term getInst] getName] passes through [$inst getName] ($master)"
        }
    }
    error "scan: clock trace too deep at [[$term getInst] getName]"
}

# Chains 0 to 3 take the lanes, chain 4 the APB domain, and the rest of the scan ports share the core.
set chain_of_domain {lane0_clk 0 lane1_clk 1 lane2_clk 2 lane3_clk 3 apb_clk 4}
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} { incr chain_count }
set core_chains {}
for {set chain 5} {$chain < $chain_count} {incr chain} { lappend core_chains $chain }
if {[llength $core_chains] == 0} {
    error "scan: $chain_count scan ports leave no chain for the core"
}
set max_chain_length $env(SCAN_MAX_CHAIN)

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master]} continue
    if {[regexp {sdf[a-z]*n_[0-9]+$} $master]} {
        error "scan: [$inst getName] is a falling-edge flop, which the chains do not order yet"
    }
    set domain [clock_source $block [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan: the clock of [$inst getName] reaches no port"
    }
    dict lappend flops $domain $inst
}

# KNOWN AFTER RESET
# A flop with an asynchronous reset or set stays known after reset only if nothing unknown reaches
# its data, clock or reset pins. Flops without reset, macro outputs and undriven nets start unknown,
# and the taint is carried forward through every input pin but the scan data pin, which the scan
# enable deselects in functional mode.
set constant_nets {}
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set constant_nets [[$iterm getNet] getName] 1 }
    }
}

proc has_reset {inst} {
    global constant_nets
    foreach pin {RESET_B SET_B} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL" && ![dict exists $constant_nets [[$term getNet] getName]]} {
            return 1
        }
    }
    return 0
}

set tainted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([string match sky130_fd_sc_hd__sdf* [$master getName]] && ![has_reset $inst])} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tainted [$iterm getNet] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven} { lappend tainted $net }
}

set unknown_nets {}
while {[llength $tainted]} {
    set next {}
    foreach net $tainted {
        if {[dict exists $unknown_nets [$net getName]]} continue
        dict set unknown_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set tainted $next
}

proc known_after_reset {inst} {
    global unknown_nets
    set net [[$inst findITerm Q] getNet]
    return [expr {[has_reset $inst] && $net ne "NULL" && ![dict exists $unknown_nets [$net getName]]}]
}

# UNITS
# A synchronizer's first stage is followed at once by its second stage, so that the first stage
# feeds nothing but the next flop of its synchronizer. The first stages are the stage1 registers of
# sync_bits and reset_sync, named stage1_reg or stage1[N]_reg under their instance.
proc units_of {insts} {
    set taken {}
    set units {}
    foreach inst $insts {
        if {![regexp {/stage1(\\\[[0-9]+\\\])?_reg$} [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "scan: [$inst getName] drives no second stage"
        }
        lappend units [list $inst $next]
        dict set taken [$inst getName] 1
        dict set taken [$next getName] 1
    }
    foreach inst $insts {
        if {![dict exists $taken [$inst getName]]} { lappend units [list $inst] }
    }
    return $units
}

proc unit_location {unit} {
    set box [[lindex $unit end] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Snake through bands 40 um high, so that each hop is short.
proc snake {units micron} {
    set band [expr {40 * $micron}]
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
dict for {domain chain} $chain_of_domain {
    if {![dict exists $flops $domain]} {
        error "scan: no flops in $domain"
    }
    dict set chains $chain [snake [units_of [dict get $flops $domain]] $micron]
}

# The core is cut into strips from west to east, one for each chain.
set core_units {}
foreach unit [units_of [dict get $flops core_clk]] {
    lappend core_units [list [lindex [unit_location $unit] 0] $unit]
}
set core_units [lmap entry [lsort -integer -index 0 $core_units] {lindex $entry 1}]
set per_chain [expr {int(ceil([llength $core_units] / double([llength $core_chains])))}]
foreach chain $core_chains {
    dict set chains $chain [snake [lrange $core_units 0 [expr {$per_chain - 1}]] $micron]
    set core_units [lrange $core_units $per_chain end]
}
foreach domain [dict keys $flops] {
    if {$domain ni [concat core_clk [dict keys $chain_of_domain]]} {
        error "scan: flops on an unknown clock $domain"
    }
}

# CHAIN ENDS
# The scan outputs are control outputs that must be known after reset. Each chain ends on a flop of
# the best class its domain offers: a plain flop known after reset, a whole synchronizer known after
# reset, any plain flop with a reset, any synchronizer with a reset. Within a class the flop with the
# shortest way from the snake's own end to the scan output port is taken. A core chain without a flop
# of the first class takes one from another core chain.
proc end_class {unit} {
    set last [lindex $unit end]
    if {![has_reset $last]} { return 4 }
    return [expr {([llength $unit] > 1) + 2 * ![known_after_reset $last]}]
}

proc distance {unit location} {
    lassign [unit_location $unit] x y
    return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

proc detour {block chain unit location} {
    set box [[$block findBTerm scan_out\[$chain\]] getBBox]
    set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [expr {[distance $unit $location] + [distance $unit $port]}]
}

set ends {}
set candidates {}
dict for {chain units} $chains {
    set location [unit_location [lindex $units end]]
    set ranked {}
    foreach unit $units {
        set class [end_class $unit]
        lappend ranked [list $class [detour $block $chain $unit $location] $unit]
        if {$class == 0 && $chain in $core_chains} { lappend candidates [list $chain $unit] }
    }
    dict set ends $chain [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0]
}
set taken [lmap end [dict values $ends] {lindex $end 2}]
set spare {}
foreach entry $candidates {
    if {[lindex $entry 1] ni $taken} { lappend spare $entry }
}

foreach chain $core_chains {
    if {[lindex [dict get $ends $chain] 0] == 0 || [llength $spare] == 0} continue
    set location [unit_location [lindex [dict get $chains $chain] end]]
    set nearest [lindex [lsort -integer -index 0 [lmap entry $spare {
        list [detour $block $chain [lindex $entry 1] $location] {*}$entry
    }]] 0]
    lassign $nearest way source unit
    set units [dict get $chains $source]
    dict set chains $source [lreplace $units [lsearch -exact $units $unit] [lsearch -exact $units $unit]]
    dict set chains $chain [linsert [dict get $chains $chain] end $unit]
    dict set ends $chain [list 0 $way $unit]
    set spare [lsearch -all -inline -exact -not -index 1 $spare $unit]
    puts [format "scan: chain %d takes %s from chain %d, %.0f um from its own end" $chain \
        [[lindex $unit end] getName] $source [expr {[distance $unit $location] / $micron}]]
}

# A synchronizer does not start a chain either, so the first plain flop is moved ahead of it.
dict for {chain units} $chains {
    lassign [dict get $ends $chain] class way end
    set position [lsearch -exact $units $end]
    set units [linsert [lreplace $units $position $position] end $end]
    set first [lsearch -exact [lmap unit $units {llength $unit}] 1]
    if {$first > 0 && $first < [llength $units] - 1} {
        set units [linsert [lreplace $units $first $first] 0 [lindex $units $first]]
    }
    dict set chains $chain $units
    set kind [lindex {"plain, known after reset" "synchronizer, known after reset" "plain, reset"
                      "synchronizer, reset" "no reset"} $class]
    puts "scan: chain $chain ends on [[lindex $end end] getName] ($kind)"
}

# STITCH
proc output_net {block inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $term connect $net
    }
    return $net
}

set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $env(FLOW_DIR)/reports/scan_chains.txt w]
dict for {chain units} $chains {
    set insts [concat {*}$units]
    if {[llength $insts] > $max_chain_length} {
        error "scan: chain $chain has [llength $insts] flops, more than $max_chain_length"
    }
    if {[regexp {/stage1(\\\[[0-9]+\\\])?_reg$} [[lindex $insts end] getName]]} {
        error "scan: chain $chain ends on the synchronizer stage [[lindex $insts end] getName]"
    }
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output leaves its constant for the last flop of the chain, and the tie and buffer
    # that drove it are removed.
    set port [$block findBTerm scan_out\[$chain\]]
    set dead [list [$port getNet]]
    $port disconnect
    while {[llength $dead]} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {__(conb|buf)_} [[$inst getMaster] getName]]} {
                error "scan: scan_out\[$chain\] is driven by [$inst getName], not by a constant"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead [$input getNet] }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }

    # A buffer beside the last flop drives the port, so that the wire to the port, which can cross
    # the die, does not load the flop's own paths.
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $insts end] getLocation]
    $buffer setPlacementStatus PLACED
    $port connect $port_net
    puts $report "chain $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
}
close $report
puts "scan: [dict size $chains] chains stitched"
