# BUFFER TREES FOR HIGH-FANOUT NETS
# The scan enable and the reset nets reach thousands of pins. Each resized flop makes the estimator
# rebuild their Steiner trees, which took repair_design tens of minutes, so they are split first into
# clusters of nearby loads, each behind its own buffer; repair_design then sizes the buffers.
proc split_net {block net buffer_master cluster_size} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $x $y $iterm]
        }
    }
    set added 0
    while {[llength $loads] > $cluster_size} {
        # Strips across the strip's long side, then runs of loads along each strip.
        set strips [expr {int(ceil(sqrt([llength $loads] / double($cluster_size) / 4.0)))}]
        set by_y [lsort -integer -index 1 $loads]
        set per_strip [expr {int(ceil([llength $by_y] / double($strips)))}]
        set next {}
        for {set start 0} {$start < [llength $by_y]} {incr start $per_strip} {
            set strip [lsort -integer -index 0 [lrange $by_y $start [expr {$start + $per_strip - 1}]]]
            for {set first 0} {$first < [llength $strip]} {incr first $cluster_size} {
                set group [lrange $strip $first [expr {$first + $cluster_size - 1}]]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    incr sum_x [lindex $load 0]
                    incr sum_y [lindex $load 1]
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                set name "[$net getName]_tree_$added"
                set buffer [odb::dbInst_create $block $buffer_master $name]
                set output [odb::dbNet_create $block ${name}_net]
                [$buffer findITerm X] connect $output
                foreach load $group {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend next [list $x $y [$buffer findITerm A]]
                incr added
            }
        }
        set loads $next
    }
    return $added
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set clock_ports {core_clk apb_clk lane0_clk lane1_clk lane2_clk lane3_clk}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $env(REPAIR_MAX_FANOUT) * 4} continue
    set is_clock 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} { set is_clock 1 }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set is_clock 1 }
    }
    if {$is_clock} continue
    set pins [llength [$net getITerms]]
    puts "fanout tree: [$net getName] $pins pins, [split_net $block $net $buffer_master $env(REPAIR_MAX_FANOUT)] buffers"
}
