# Holds a placed database and the flow settings to the floorplan and scan targets.
read_db $env(CHECK_DB)
if {[info exists env(CHECK_PATCH)] && $env(CHECK_PATCH) ne ""} {
    source $env(CHECK_PATCH)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc result {name problems} {
    upvar failures failures
    if {[llength $problems]} {
        incr failures
        puts "CHECK $name: FAIL"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        if {[llength $problems] > 20} { puts "  ... [expr {[llength $problems] - 20}] more" }
    } else {
        puts "check $name: ok"
    }
}
proc um {value} {
    upvar micron micron
    return [expr {$value / $micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}

# MACROS
# The planned row, west to east, in R0 and fixed, inside the core, on the manufacturing grid,
# apart by the channel, with each top edge 0.8 to 1.5 um above a multiple of 6.9 um.
set row_order {u_bank0/u_macro u_bank1/u_macro u_desc0/u_macro u_desc1/u_macro u_bank2/u_macro u_bank3/u_macro}
set problems {}
if {[lsort [dict keys $macros]] ne [lsort $row_order]} {
    lappend problems "macros [lsort [dict keys $macros]], planned $row_order"
} else {
    set previous ""
    foreach name $row_order {
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient], not R0" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "$name is off the 5 nm grid" }
        set top [um [$box yMax]]
        set above [expr {$top - 6.9 * floor($top / 6.9)}]
        if {$above < 0.8 || $above > 1.5} {
            lappend problems [format "%s top edge %.3f is %.3f um above the 6.9 um grid" $name $top $above]
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < 60} { lappend problems [format "%s is %.2f um from %s, under the 60 um channel" $name $gap [$previous getName]] }
        }
        set previous $inst
    }
}
result macros $problems

# KEEP-OUTS
# No cell within the halo of a macro, and a soft blockage over every channel.
set halo [expr {$env(MACRO_HALO) * $micron}]
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend problems "[$inst getName] lies within the keep-out of $name"
        }
    }
}
if {[llength $problems] == 0 && [dict size $macros] == [llength $row_order]} {
    foreach west [lrange $row_order 0 end-1] east [lrange $row_order 1 end] {
        set x1 [[[dict get $macros $west] getBBox] xMax]
        set x2 [[[dict get $macros $east] getBBox] xMin]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2} { set covered 1 }
        }
        if {!$covered} { lappend problems "no soft blockage over the channel between $west and $east" }
    }
}
result keep-outs $problems

# OUTLINE
# The core is the flow's outline at about 5:1, within the one site and one row that the floorplan
# loses when it snaps the core to the site grid.
set problems {}
set width [um [$core dx]]
set height [um [$core dy]]
set planned_width [expr {round($env(CORE_WIDTH) / 0.46) * 0.46}]
set planned_height [expr {round($env(CORE_HEIGHT) / 2.72) * 2.72}]
if {abs($width - $planned_width) > 0.47 || abs($height - $planned_height) > 2.73} {
    lappend problems [format "core %.2f x %.2f um, outline %.2f x %.2f um" $width $height $planned_width $planned_height]
}
set aspect [expr {$width / $height}]
if {$aspect < 4.5 || $aspect > 5.5} {
    lappend problems [format "aspect %.2f, not about 5:1" $aspect]
}
puts [format "outline %.2f x %.2f um, aspect %.2f" $width $height $aspect]
result outline $problems

# UTILIZATION
# Cells, taps and macros over the core. The outline was sized for START_UTILIZATION and is fixed,
# so the placed design must leave room under the final limit for repair, the tree and the ECO:
# they added 5.4 points on run-25 (46.4% placed, 51.8% final), and PLACE_UTILIZATION_ROOM keeps 8.
set limit [expr {$env(UTILIZATION_LIMIT) - $env(PLACE_UTILIZATION_ROOM)}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
result utilization [expr {$utilization > $limit ? [list [format "%.1f%% over %.1f%%" $utilization $limit]] : {}}]

# PIN SIDES
# Lanes on the south edge under their data bank, links on the north edge over their framer's banks,
# everything else on the west edge.
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}
proc span {macros names} {
    set low ""
    set high ""
    foreach name $names {
        set box [[dict get $macros $name/u_macro] getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    return [list $low $high]
}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} { lappend problems "$name is not placed"; continue }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^lane([0-3])_} $name -> lane]} {
        set side south
        set allowed [span $macros u_bank$lane]
    } elseif {[regexp {^link([01])_} $name -> link]} {
        set side north
        set allowed [span $macros [lindex {{u_bank0 u_bank1} {u_bank2 u_bank3}} $link]]
    } else {
        set side west
        set allowed {}
    }
    set found [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                     [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$found ne $side} {
        lappend problems "$name is on the $found edge, planned $side"
    } elseif {[llength $allowed] && ($x < [lindex $allowed 0] || $x > [lindex $allowed 1])} {
        lappend problems [format "%s at x %.1f is outside its banks (%.1f to %.1f)" $name [um $x] [um [lindex $allowed 0]] [um [lindex $allowed 1]]]
    }
}
result pin-sides $problems

# ROUTING LAYERS
# Signals on met1 to met4, and the supply pins on met5.
set problems {}
if {$env(MAX_ROUTING_LAYER) ne "met4"} { lappend problems "the flow routes up to $env(MAX_ROUTING_LAYER)" }
if {$env(MIN_ROUTING_LAYER) ne "met1"} { lappend problems "the flow routes from $env(MIN_ROUTING_LAYER)" }
set signal_layers {met1 met2 met3 met4}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "met5"} { lappend problems "supply pin [$bterm getName] on $layer" }
            } elseif {$layer ni $signal_layers} {
                lappend problems "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $signal_layers} { lappend problems "[$net getName] is routed on $layer" }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { lappend problems "$name has no block pin" }
}
result routing-layers $problems

# SCAN
# Every flop is a scan flop, enabled by scan_en, and in a chain from a scan input.
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
set problems {}
set enable_nets {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(df|edf|dl[a-z]*tp)[a-z]*_[0-9]+$} $master] && ![string match *sdl* $master]} {
        lappend problems "[$inst getName] is a $master without scan"
        continue
    }
    if {![string match sky130_fd_sc_hd__sdf* $master]} continue
    incr flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend problems "[$inst getName] SCE is open"
    } else {
        if {![dict exists $enable_nets [$net getName]]} { dict set enable_nets [$net getName] [source_port $net] }
        if {[dict get $enable_nets [$net getName]] ne "scan_en"} { lappend problems "[$inst getName] SCE does not come from scan_en" }
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { lappend problems "[$inst getName] SCD is open" }
}
if {$flops == 0} { lappend problems "no scan flops" }
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
        lappend problems "scan_in\[$chain\] starts no chain"
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set driver ""
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
        }
    }
    if {$driver eq "" || ![regexp {__(sdf|buf|clkbuf)} [$driver getName]]} {
        lappend problems "scan_out\[$chain\] is not driven by a chain"
    }
}
puts "scan flops $flops"
result scan $problems

# TAPS
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $env(TAP_CELL)} { incr taps }
}
result taps [expr {$taps == 0 ? [list "no tap cells"] : {}}]

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
