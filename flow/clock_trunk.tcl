# Core clock tree and lane clock roots, built in the database ahead of the tree builder.
# Sets ::tree_nets to the nets that the tree builder must buffer.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set site_width 0.46
set row_height 2.72

proc add_clock_buffer {name master x y} {
    global block micron core_left core_bottom site_width row_height
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set column [expr {round(($x - $core_left) / $site_width)}]
    set row [expr {round(($y - $core_bottom) / $row_height)}]
    $inst setLocation [expr {round(($core_left + $column * $site_width) * $micron)}] \
        [expr {round(($core_bottom + $row * $row_height) * $micron)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc connect_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc pin_xy {iterm} {
    global micron
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# MACRO ROW
set row_bottom $core_top
set row_top $core_bottom
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_bottom [expr {min($row_bottom, [$box yMin] / double($micron))}]
        set row_top [expr {max($row_top, [$box yMax] / double($micron))}]
        lappend macro_boxes [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
    }
}
set middle [expr {($row_bottom + $row_top) / 2.0}]
set band_y [dict create south [expr {($core_bottom + $row_bottom) / 2.0}] north [expr {($row_top + $core_top) / 2.0}]]
set width [expr {$core_right - $core_left}]

# The centre node sits in the macro channel nearest the middle of the strip.
set macro_boxes [lsort -real -index 0 $macro_boxes]
set centre_x [expr {$core_left + $width / 2.0}]
set best inf
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
    set gap [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    if {abs($gap - ($core_left + $width / 2.0)) < $best} {
        set best [expr {abs($gap - ($core_left + $width / 2.0))}]
        set centre_x $gap
    }
}

# CLUSTERS
# Recursive halving at the median of the wider side, until a group holds at most size items
# within a span (width plus height) of at most span um. Items are {x y payload}.
proc cluster {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $span || [llength $items] == 1} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 $half-1] $size $span] [cluster [lrange $sorted $half end] $size $span]]
}

proc centroid {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    return [list $x $y]
}

proc output_pin {inst} {
    return [expr {[[$inst getMaster] findMTerm Y] ne "NULL" ? "Y" : "X"}]
}

# One driver of the given master for each group, at the group's centroid or at the given place,
# driven from net. The payload of every item is an iterm, which moves to its group's driver.
# Returns the drivers as items.
proc drive_groups {prefix master net groups {place {}}} {
    global block
    set drivers {}
    set index 0
    foreach group $groups {
        lassign [expr {[llength $place] ? $place : [centroid $group]}] x y
        set inst [add_clock_buffer ${prefix}_$index $master $x $y]
        connect_pin $inst A $net
        set output [add_clock_net ${prefix}_${index}_net]
        connect_pin $inst [output_pin $inst] $output
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        lappend drivers [list $x $y [$inst findITerm A]]
        incr index
    }
    return $drivers
}

# CORE CLOCK TRUNK
# An H-tree of clkinv_16, balanced by construction. The root at the west pin drives two spine
# inverters halfway, one just below and one above the macro row, and each drives the two band
# inverters of its band in the middle channel. One spine inverter for both bands drove 2.1 mm and
# four inputs and was the slowest stage (0.75 ns at global route). Each band inverter runs west or
# east along its band to a quarter point, where two inverters each drive two taps a sixteenth of
# the strip either side of an eighth point. Every tap so sees five inverters and about 6.4 mm of
# wire. On 1.4 mm segments clkinv_16 took 0.35 ns/mm at ss, clkbuf_16 0.55.
set trunk_master sky130_fd_sc_hd__clkinv_16
set tap_master sky130_fd_sc_hd__clkinv_16
set mid_master sky130_fd_sc_hd__clkinv_8
set leaf_master sky130_fd_sc_hd__clkbuf_8
set leaf_gate_master sky130_fd_sc_hd__clkbuf_16
set gate_group_master sky130_fd_sc_hd__clkinv_4
set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_y [expr {[[[$block findBTerm core_clk] getBBox] yMin] / double($micron)}]
set west_x [expr {$core_left + 6.0}]
set spine_y [expr {$row_bottom - 10.0}]

proc trunk_stage {name x y input {row 0}} {
    global trunk_master row_height
    set inst [add_clock_buffer $name $trunk_master $x [expr {$y + $row * $row_height}]]
    connect_pin $inst A $input
    set net [add_clock_net ${name}_net]
    connect_pin $inst Y $net
    return $net
}

set root_net [trunk_stage clock_trunk_root $west_x $root_y $port_net]
set spine_x [expr {($west_x + $centre_x) / 2.0}]
# The north spine keeps two gcells off the macros' top edge, whose pins crowd the gcell row there.
set spine_nets [dict create \
    south [trunk_stage clock_trunk_spine_south $spine_x $spine_y $root_net] \
    north [trunk_stage clock_trunk_spine_north $spine_x [expr {$row_top + 20.0}] $root_net]]
set taps {}
set band_nets {}
set quarters {}
foreach band {south north} {
    set y [dict get $band_y $band]
    foreach side {west east} sign {-1 1} row {-1 1} {
        set quarter_x [expr {$centre_x + $sign * $width / 4.0}]
        set band_net [trunk_stage clock_trunk_${band}_$side $centre_x $y [dict get $spine_nets $band] $row]
        lappend band_nets [list $band $side $quarter_x $band_net]
        foreach half {west east} half_sign {-1 1} half_row {-1 1} {
            set eighth_x [expr {$quarter_x + $half_sign * $width / 8.0}]
            set quarter_net [trunk_stage clock_trunk_${band}_${side}_$half $quarter_x $y $band_net $half_row]
            lappend quarters $quarter_net
            foreach tap_sign {-1 1} tap_row {-1 1} {
                set x [expr {$eighth_x + $tap_sign * $width / 16.0}]
                set name clock_tap_${band}_[llength $taps]
                set inst [add_clock_buffer $name $tap_master $x [expr {$y + $tap_row * $row_height}]]
                connect_pin $inst A $quarter_net
                set net [add_clock_net ${name}_net]
                connect_pin $inst Y $net
                lappend taps [list $band $x $net $inst]
            }
        }
    }
}

# SINKS
# Each register and SRAM clock pin goes to the nearest tap of its band; pins in the macro row's
# height go by the middle line. A clock gate is placed at the centre of its flops, which take
# leaf buffers below the gate, and the gates hang from gate quarters below the bands.
set tap_sinks [dict create]
set gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    lassign [pin_xy $iterm] x y
    set band [expr {$y < $middle ? "south" : "north"}]
    set best ""
    set distance inf
    foreach tap $taps {
        lassign $tap tap_band tap_x net
        if {$tap_band eq $band && abs($x - $tap_x) < $distance} {
            set distance [expr {abs($x - $tap_x)}]
            set best $net
        }
    }
    dict lappend tap_sinks [$best getName] [list $x $y $iterm]
}

# A tap with few sinks would run early on a quarter of its own. Its quarter is the one of the nearest
# tap with enough sinks, and it is rebuilt there below as a light tap. The south taps east of the
# middle carry 160 to 260 registers, the rest of their band's flops being behind write queue entry
# gates; at a bar of 300 five of them hung from one quarter, whose inverter then took 0.83 ns.
set min_tap_sinks 150
set adopted [dict create]
set kept {}
foreach tap $taps {
    lassign $tap band x net inst
    set count [expr {[dict exists $tap_sinks [$net getName]] ? [llength [dict get $tap_sinks [$net getName]]] : 0}]
    if {$count >= $min_tap_sinks} {
        lappend kept $tap
        continue
    }
    set best ""
    set distance inf
    foreach other $taps {
        lassign $other other_band other_x other_net
        if {$other_band eq $band && $other_net ne $net && abs($other_x - $x) < $distance
            && [dict exists $tap_sinks [$other_net getName]]
            && [llength [dict get $tap_sinks [$other_net getName]]] >= $min_tap_sinks} {
            set distance [expr {abs($other_x - $x)}]
            set best $other_net
        }
    }
    if {$count} {
        dict lappend adopted [$best getName] [list [$inst getName] [lmap value [$inst getLocation] {expr {$value / double($micron)}}] [dict get $tap_sinks [$net getName]]]
        dict unset tap_sinks [$net getName]
    }
    puts "clock_trunk: tap [$inst getName] with $count sinks removed"
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set taps $kept

# A quarter whose two taps were both removed would only load its band net.
foreach net $quarters {
    if {[llength [$net getITerms]] > 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    puts "clock_trunk: quarter [$inst getName] without taps removed"
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# GATE QUARTERS
# A gate moves to the centre of its flops and drives clkbuf_16 leaves beside it for up to five flops
# each. A row's nine flops lie up to 900 um apart, so flops that span more than 500 um are split
# further, which keeps their clock-pin slew within 150 ps at tt. A write queue entry's 41 flops
# lie up to 600 um apart and take clkbuf_16 leaves at the centroids of groups of up to 14 flops
# within 300 um. With clkbuf_8 leaves within 120 um an entry gate drove 11 leaves and took 1.04 ns.
# A gate and its leaf buffer take about as long as a tap inverter, a mid and a leaf buffer together,
# so the gates hang one level below the band. Gate quarter inverters beside the quarter inverter
# drive clkbuf_16 groups of up to 16 gates of their band and side, at most 16 groups each.
# A separate gate spine with its own branches was used before. Routed, its spine and the clkinv_4
# groups came out 50% and up to three times heavier than their estimate, and its registers were the
# latest by 0.6 ns.
set gate_leaf_size 5
set gate_leaf_span 500
set gate_row_flops 9
set gate_entry_span 300
set gate_group_master sky130_fd_sc_hd__clkbuf_16
set gate_group_size 16
set gate_group_span 400
set gate_quarter_groups 16
set gate_items [dict create]
foreach iterm $gates {
    set gate [$iterm getInst]
    set output [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} { lappend flops [concat [pin_xy $load] [list $load]] }
    }
    if {[llength $flops]} {
        lassign [centroid $flops] x y
        set column [expr {round(($x - $core_left) / $site_width)}]
        set row [expr {round(($y - $core_bottom) / $row_height)}]
        $gate setLocation [expr {round(($core_left + $column * $site_width) * $micron)}] \
            [expr {round(($core_bottom + $row * $row_height) * $micron)}]
        $gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
        set name clock_gate_leaf_[string map {/ _ [ _ ] _ . _ \\ {}} [$gate getName]]
        if {[llength $flops] > $gate_row_flops} {
            drive_groups $name $leaf_gate_master $output \
                [cluster $flops $env(CTS_CLUSTER_SIZE) $gate_entry_span]
        } else {
            drive_groups $name $leaf_gate_master $output [cluster $flops $gate_leaf_size $gate_leaf_span] [list $x $y]
        }
    }
    lassign [pin_xy $iterm] x y
    set key [list [expr {$y < $middle ? "south" : "north"}] [expr {$x < $centre_x ? "west" : "east"}]]
    dict lappend gate_items $key [list $x $y $iterm]
}
foreach entry $band_nets {
    lassign $entry band side quarter_x band_net
    if {![dict exists $gate_items [list $band $side]]} continue
    set items [dict get $gate_items [list $band $side]]
    set groups [cluster $items $gate_group_size $gate_group_span]
    set sets [cluster [lmap group $groups {concat [centroid $group] [list $group]}] $gate_quarter_groups inf]
    set index 0
    foreach part $sets {
        set name clock_gate_quarter_${band}_${side}_$index
        set net [trunk_stage $name $quarter_x [dict get $band_y $band] $band_net [expr {3 + $index}]]
        drive_groups clock_gate_group_${band}_${side}_$index $gate_group_master $net [lmap item $part {lindex $item 2}]
        puts [format "clock_trunk: %s: %d gates in %d groups" $name \
            [tcl::mathop::+ {*}[lmap item $part {llength [lindex $item 2]}]] [llength $part]]
        incr index
    }
}

# WIRE RULE
# Trunk, gate quarter and tap nets are routed at double width and spacing on met3 and met4,
# which lowers their coupling capacitance. Lower layers keep the default rule for pin access.
create_ndr -name clock_trunk -width {met1 0.14 met2 0.14 met3 0.6 met4 0.6} \
    -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk_\w+|gate_quarter_\w+|tap_\w+)_net$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# TAP TREES
# Below each tap a level of clkinv_8 drives the leaf clkbuf_8, so every register sees one
# inverter and a buffer below its tap. A leaf holds at most CTS_CLUSTER_SIZE pins within a width
# plus height of twice CTS_CLUSTER_DIAMETER, which keeps the clock-pin slew within 150 ps at tt.
# A removed tap's sinks come back under a light tap at its place. Joined to the nearest tap they
# lay up to 1 mm from it, and its registers were the latest of the taps by 0.16 to 0.26 ns at
# global route.
# A tap with fewer than 100 leaves gets four mids and a clkinv_8, which it loads about as much as
# the other taps load their clkinv_16. Routed, such a tap stage took 0.34 ns with a clkinv_16,
# against 0.50 to 0.56 ns at the other taps.
set mids 8
set light_tap_leaves 100
set light_tap_master sky130_fd_sc_hd__clkinv_8
foreach tap $taps {
    set net [lindex $tap 2]
    if {![dict exists $tap_sinks [$net getName]]} continue
    set name [string map {clock_tap_ clock_leaf_} [string range [$net getName] 0 end-4]]
    set leaves [drive_groups $name $leaf_master $net \
        [cluster [dict get $tap_sinks [$net getName]] $env(CTS_CLUSTER_SIZE) [expr {2 * $env(CTS_CLUSTER_DIAMETER)}]]]
    set name [string map {clock_leaf_ clock_mid_} $name]
    set count $mids
    if {[llength $leaves] < $light_tap_leaves} {
        set count [expr {$mids / 2}]
        [lindex $tap 3] swapMaster [[ord::get_db] findMaster $light_tap_master]
    }
    set size [expr {max(2, ([llength $leaves] + $count - 1) / $count)}]
    drive_groups $name $mid_master $net [cluster $leaves $size inf]
    if {[dict exists $adopted [$net getName]]} {
        foreach entry [dict get $adopted [$net getName]] {
            lassign $entry removed place items
            set light [add_clock_buffer $removed $light_tap_master {*}$place]
            connect_pin $light A [[[lindex $tap 3] findITerm A] getNet]
            set light_net [add_clock_net ${removed}_net]
            connect_pin $light Y $light_net
            assign_ndr -ndr clock_trunk -net [$light_net getName]
            set leaf_name [string map {clock_tap_ clock_leaf_} $removed]
            set extra [drive_groups $leaf_name $leaf_master $light_net \
                [cluster $items $env(CTS_CLUSTER_SIZE) [expr {2 * $env(CTS_CLUSTER_DIAMETER)}]]]
            set extra_size [expr {max(2, ([llength $extra] + $mids / 2 - 1) / ($mids / 2))}]
            drive_groups [string map {clock_leaf_ clock_mid_} $leaf_name] $mid_master $light_net [cluster $extra $extra_size inf]
            puts [format "clock_trunk: %-22s %5d sinks %4d leaves, light tap on the quarter of %s" \
                [$light_net getName] [llength $items] [llength $extra] [$net getName]]
        }
    }
    puts [format "clock_trunk: %-22s %5d sinks %4d leaves" [$net getName] \
        [llength [dict get $tap_sinks [$net getName]]] [llength $leaves]]
}

# LANE CLOCKS
# A root buffer next to the lane pins drives the 17 capture flops directly, and a second branch
# carries the FIFO storage and the rest of the lane's registers, which the tree builder buffers.
proc capture_flops {port_names} {
    global block
    set flops {}
    foreach name $port_names {
        set pending [list [[$block findBTerm $name] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[regexp {__s?df} $master]} {
                    dict set flops [$inst getName] $inst
                } else {
                    error "clock_trunk: lane input $name reaches [$inst getName] ($master) before a flop"
                }
            }
        }
    }
    return [dict values $flops]
}

set ::tree_nets {}
foreach lane {0 1 2 3} {
    set port [$block findBTerm lane${lane}_clk]
    set lane_net [$port getNet]
    set names [list lane${lane}_frame]
    for {set bit 0} {$bit < 16} {incr bit} { lappend names "lane${lane}_data\[$bit\]" }
    set captures [capture_flops $names]
    if {[llength $captures] != 17} {
        error "clock_trunk: lane $lane has [llength $captures] capture flops, expected 17"
    }
    set lane_sinks [lmap iterm [$lane_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]

    # The root takes the free sites nearest the middle of the capture flops' clock pins, above the bottom
    # row that the port buffers keep, and is fixed there at once, so that legalization moves the cells in
    # that gap rather than the root.
    set capture_x [expr {[tcl::mathop::+ {*}[lmap inst $captures {lindex [pin_xy [$inst findITerm CLK]] 0}]] / 17.0}]
    set capture_y [expr {[tcl::mathop::+ {*}[lmap inst $captures {lindex [pin_xy [$inst findITerm CLK]] 1}]] / 17.0}]
    set root_width [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] getWidth] / double($micron)}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set b [$inst getBBox]
        if {abs([$b xMin] / double($micron) - $capture_x) < 60 && [$b yMin] / double($micron) - $capture_y < 20} {
            lappend obstacles [lmap value [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] {expr {$value / double($micron)}}]
        }
    }
    set root_place ""
    set best inf
    set centre_row [expr {round(($capture_y - $core_bottom) / $row_height)}]
    set centre_column [expr {round(($capture_x - $root_width / 2 - $core_left) / $site_width)}]
    for {set row [expr {max(1, $centre_row - 3)}]} {$row <= $centre_row + 3} {incr row} {
        for {set column [expr {$centre_column - 40}]} {$column <= $centre_column + 40} {incr column} {
            set x0 [expr {$core_left + $column * $site_width}]
            set y0 [expr {$core_bottom + $row * $row_height}]
            set distance [expr {abs($x0 + $root_width / 2 - $capture_x) + abs($y0 + $row_height / 2 - $capture_y)}]
            if {$distance >= $best} continue
            set free 1
            foreach box $obstacles {
                lassign $box x1 y1 x2 y2
                if {$x1 < $x0 + $root_width - 0.001 && $x2 > $x0 + 0.001 && $y1 < $y0 + $row_height - 0.001 && $y2 > $y0 + 0.001} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set root_place [list $x0 $y0]
                set best $distance
            }
        }
    }
    if {$root_place eq ""} {
        error "clock_trunk: no free place for the lane $lane root within three rows of its capture flops"
    }
    set lane_root [add_clock_buffer lane${lane}_clock_root sky130_fd_sc_hd__clkbuf_8 {*}$root_place]
    $lane_root setPlacementStatus FIRM
    connect_pin $lane_root A $lane_net
    set root_net [add_clock_net lane${lane}_clock_root_net]
    connect_pin $lane_root X $root_net
    set branch [add_clock_buffer lane${lane}_clock_fifo sky130_fd_sc_hd__clkbuf_8 $x [expr {$core_bottom + 8 * $row_height}]]
    connect_pin $branch A $root_net
    set branch_net [add_clock_net lane${lane}_clock_fifo_net]
    connect_pin $branch X $branch_net
    lappend ::tree_nets [$branch_net getName]

    set capture_names [lmap inst $captures {$inst getName}]
    foreach iterm $lane_sinks {
        $iterm disconnect
        if {[[$iterm getInst] getName] in $capture_names} {
            $iterm connect $root_net
        } else {
            $iterm connect $branch_net
        }
    }
    puts [format "clock_trunk: lane %d  capture %2d  fifo branch %4d" $lane [llength $captures] \
        [expr {[llength $lane_sinks] - [llength $captures]}]]
}

# APB CLOCK
lappend ::tree_nets [[[$block findBTerm apb_clk] getNet] getName]
