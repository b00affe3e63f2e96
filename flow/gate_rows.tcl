# ROWS BEHIND A CLOCK GATE
# Each link table row is nine flops on one gated clock. Their data inputs share the table's write
# register and each output goes to the read multiplexer of its own bit, so global placement sorts the
# table by bit and leaves a row's flops 190 to 700 um apart (rtl-17: 302 um median). The gate's leaf
# nets then run that far on the clock, take antenna diodes, and make the gated branch the latest
# and most skewed part of the tree. Here each gate's flops are gathered into a block of three by
# three on legal rows at the nearest free slot to their centre. The slots leave a site column and
# a row free beside each block, and legalization moves the cells that the blocks cover.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [expr {round(0.46 * $micron)}]
set row [expr {round(2.72 * $micron)}]
set core [$block getCoreArea]
set halo [expr {round($env(MACRO_HALO) * $micron)}]

# Areas that take no block: the macros with their halo, and every placement blockage.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_flops {gate} {
    set flops {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
            error "gate rows: [$gate getName] drives [$inst getName], which is not a flop"
        }
        lappend flops $inst
    }
    return $flops
}

# Only gates of up to a block's flops are rows. The write queue entries, 41 flops on a gate each,
# stay where global placement puts them: gathered into clusters of blocks they overflowed global route.
set columns 3
set rows 3
set gates {}
set flop_width 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set flops [row_flops $inst]
    if {[llength $flops] < 2 || [llength $flops] > $columns * $rows} continue
    foreach flop $flops { set flop_width [expr {max($flop_width, [[$flop getMaster] getWidth])}] }
    lappend gates [list $inst $flops]
}
if {![llength $gates]} {
    error "gate rows: no clock gate drives two flops or more"
}

# Slot grid: a block of 3 x 3 flops and one free site column and row beside it.
set slot_width [expr {$columns * $flop_width + $site}]
set slot_height [expr {($rows + 1) * $row}]
set slot_columns [expr {([$core xMax] - [$core xMin]) / $slot_width}]
set slot_rows [expr {([$core yMax] - [$core yMin]) / $slot_height}]
set taken [dict create]

proc slot_box {column slot_row} {
    global core slot_width slot_height columns flop_width rows row
    set x [expr {[$core xMin] + $column * $slot_width}]
    set y [expr {[$core yMin] + $slot_row * $slot_height}]
    return [list $x $y [expr {$x + $columns * $flop_width}] [expr {$y + $rows * $row}]]
}

proc slot_free {column slot_row} {
    global taken keep_out slot_columns slot_rows
    if {$column < 0 || $slot_row < 0 || $column >= $slot_columns || $slot_row >= $slot_rows} { return 0 }
    if {[dict exists $taken $column,$slot_row]} { return 0 }
    lassign [slot_box $column $slot_row] x0 y0 x1 y1
    foreach box $keep_out {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
    }
    return 1
}

# Gates go in order of their flops' spread, most spread last, so that compact rows keep their place.
set items {}
foreach gate $gates {
    lassign $gate inst flops
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $flops] / 2}]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    lappend items [list $spread [lindex $xs $middle] [lindex $ys $middle] $inst $flops]
}
set moved 0
set before {}
set displacement {}
foreach item [lsort -integer -index 0 $items] {
    lassign $item spread x y gate flops
    lappend before $spread
    set centre_column [expr {int(($x - [$core xMin]) / $slot_width)}]
    set centre_row [expr {int(($y - [$core yMin]) / $slot_height)}]
    set found ""
    for {set ring 0} {$ring < 200 && $found eq ""} {incr ring} {
        set best inf
        for {set dc -$ring} {$dc <= $ring} {incr dc} {
            for {set dr -$ring} {$dr <= $ring} {incr dr} {
                if {max(abs($dc), abs($dr)) != $ring} continue
                set column [expr {$centre_column + $dc}]
                set slot_row [expr {$centre_row + $dr}]
                if {![slot_free $column $slot_row]} continue
                lassign [slot_box $column $slot_row] x0 y0 x1 y1
                set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set found [list $column $slot_row]
                }
            }
        }
    }
    if {$found eq ""} {
        error "gate rows: no free slot near [$gate getName]"
    }
    dict set taken [join $found ,] 1
    lassign [slot_box {*}$found] x0 y0
    lappend displacement [expr {$best / double($micron)}]
    set index 0
    foreach flop $flops {
        set column [expr {$index % $columns}]
        set flop_row [expr {$index / $columns}]
        set y [expr {$y0 + $flop_row * $row}]
        set row_index [expr {($y - [$core yMin]) / $row}]
        $flop setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $flop setLocation [expr {$x0 + $column * $flop_width}] $y
        $flop setPlacementStatus FIRM
        incr index
        incr moved
    }
    $gate setLocation [expr {$x0 + $columns * $flop_width}] $y0
}
set before [lsort -integer $before]
set displacement [lsort -real $displacement]
set count [llength $before]
puts [format "gate rows: %d flops of %d gates in blocks of %d x %d; spread before %.0f um median, %.0f um at most; blocks %.0f um from their centre median, %.0f um at most" \
    $moved $count $columns $rows [expr {[lindex $before [expr {$count / 2}]] / double($micron)}] \
    [expr {[lindex $before end] / double($micron)}] [lindex $displacement [expr {$count / 2}]] [lindex $displacement end]]
set gate_row_flops [concat {*}[lmap item $items {lindex $item 4}]]
