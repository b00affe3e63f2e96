source $env(CHECKS_SOURCE)/session.tcl

set clock_name core_clk
set insertion_limit 4.0
set insertion_plan 3.7
set skew_limit 0.7
set skew_plan 0.4
set label [expr {[info exists env(CHECK_LABEL)] ? $env(CHECK_LABEL) : [file rootname [file tail $database]]}]
set out $env(CHECKS_DIR)/clock_$label.txt

# LATENCY AT A PIN
# {early late} in ns from the clock edge at the port, with the SDC's derates.
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
    error "clock_report: the SDC defines no $clock_name"
}
sta::worst_slack -max
sta::worst_slack -min
proc latency {name} {
    global clock clock_name
    if {[string first / $name] < 0} {
        set pin [[sta::top_instance] find_pin $name]
    } else {
        set pin [get_pins $name]
    }
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]} continue
            if {$path_clock ne $clock_name} continue
            set time [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        error "clock_report: $name has no propagated arrival of $clock_name"
    }
    return [list [dict get $found min] [dict get $found max]]
}

# CLOCK NETWORK
# Walk from the port through repeaters and clock gates. Each node remembers its children, so
# that the skew between two sinks can drop the pessimism of the path they share.
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set repeater {__(clkbuf|buf|bufinv|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set gate {__s?dlclkp_[0-9]+$}

set children [dict create $clock_name {}]
set kind [dict create $clock_name node]
set pending [list $clock_name [[$block findBTerm $clock_name] getNet]]
set repeaters 0
set dummies 0
set diodes 0
set gates 0
set largest_fanout 0
while {[llength $pending]} {
    set pending [lassign $pending parent net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        set driven [lmap term $outputs {expr {[$term getNet] ne "NULL" ? $term : [continue]}}]
        if {[[$inst getMaster] isBlock]} {
            dict set kind $name sram
        } elseif {[dict exists $registers $name]} {
            dict set kind $name register
        } elseif {[llength $outputs] && ![llength $driven]} {
            # The tree builder's dummy loads balance a net and drive nothing.
            incr dummies
            continue
        } elseif {[string match $env(DIODE_CELL) $master]} {
            # Antenna repair hangs diodes on clock nets too. They load the net and end no path.
            incr diodes
            continue
        } elseif {[regexp $repeater $master] || ([regexp $gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set output [lindex $driven 0]
            set name [$inst getName]/[[$output getMTerm] getName]
            dict set kind $name node
            dict set children $name {}
            if {[regexp $gate $master]} { incr gates } else { incr repeaters }
            lappend pending $name [$output getNet]
        } else {
            error "clock_report: $clock_name reaches $name ($master), which is neither a register, a macro, a repeater nor a clock gate"
        }
        dict lappend children $parent $name
    }
}

# A clock without a tree has a few huge nets; its latencies would say nothing.
if {$largest_fanout > 64} {
    error "clock_report: a net of $clock_name drives $largest_fanout pins, so the database has no clock tree"
}

set times {}
dict for {name type} $kind {
    dict set times $name [latency $name]
}

# FIGURES
proc figures {type} {
    global kind times
    set early {}
    set late {}
    set mean {}
    dict for {name what} $kind {
        if {$what ne $type} continue
        lassign [dict get $times $name] low high
        lappend early [list $low $name]
        lappend late [list $high $name]
        lappend mean [list [expr {($low + $high) / 2}] $name]
    }
    return [list [lsort -real -index 0 $early] [lsort -real -index 0 $late] [lsort -real -index 0 $mean]]
}
lassign [figures register] early late mean
lassign [figures sram] sram_early sram_late sram_mean
if {![llength $late]} {
    error "clock_report: $clock_name reaches no register"
}
set register_count [llength $late]
set sram_count [llength $sram_late]
set average 0.0
foreach entry $mean { set average [expr {$average + [lindex $entry 0]}] }
set average [expr {$average / $register_count}]
set structural [expr {[lindex $mean end 0] - [lindex $mean 0 0]}]

# DERATED SKEW
# Over every pair of sinks, register and SRAM clock pins alike, the later one late against the
# earlier one early, less the derate on the path they share (late minus early at their last common
# node). A bottom-up pass keeps, for each node, its latest and earliest sink below it.
proc subtree {name} {
    global kind children times worst
    if {[dict get $kind $name] in {register sram}} {
        lassign [dict get $times $name] low high
        return [list $high $name $low $name]
    }
    set below {}
    foreach child [dict get $children $name] {
        set result [subtree $child]
        if {[llength $result]} { lappend below $result }
    }
    if {![llength $below]} { return {} }
    lassign [dict get $times $name] low high
    set common [expr {$high - $low}]
    foreach one $below {
        foreach other $below {
            if {$one eq $other} continue
            set skew [expr {[lindex $one 0] - [lindex $other 2] - $common}]
            if {$skew > [lindex $worst 0]} {
                set worst [list $skew [lindex $one 1] [lindex $other 3]]
            }
        }
    }
    set latest [lindex [lsort -real -decreasing -index 0 $below] 0]
    set earliest [lindex [lsort -real -index 2 $below] 0]
    return [list [lindex $latest 0] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 3]]
}
set worst {-1e9 {} {}}
interp recursionlimit {} 10000
subtree $clock_name
lassign $worst derated skew_late skew_early

# TABLE
set failures {}
proc judge {value plan limit} {
    if {$plan eq "" && $limit eq ""} { return "" }
    if {$limit ne "" && $value > $limit} { return FAIL }
    if {$plan ne "" && $value > $plan} { return "over plan" }
    return ok
}
set rows {}
lappend rows [list "insertion, registers, latest" [lindex $late end 0] $insertion_plan $insertion_limit]
lappend rows [list "insertion, registers, mean" $average "" ""]
lappend rows [list "insertion, registers, earliest" [lindex $early 0 0] "" ""]
if {$sram_count} {
    lappend rows [list "insertion, SRAM pins, latest" [lindex $sram_late end 0] "" $insertion_limit]
    lappend rows [list "insertion, SRAM pins, earliest" [lindex $sram_early 0 0] "" ""]
    lappend rows [list "SRAM pins against register mean" [expr {[lindex $sram_mean 0 0] - $average}] "" ""]
}
lappend rows [list "skew, structural" $structural $skew_plan ""]
lappend rows [list "skew, derated, all sinks" $derated "" $skew_limit]

set report [open $out w]
set lines {}
lappend lines "$clock_name at $corner, [file tail $database], parasitics $parasitics"
lappend lines "sinks: $register_count register clock pins, $sram_count SRAM clock pins; $repeaters repeaters, $gates clock gates, $dummies dummy loads, $diodes antenna diodes"
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s  %s" figure ns plan limit result]
foreach row $rows {
    lassign $row name value plan limit
    set result [judge $value $plan $limit]
    lappend lines [format "%-36s %8.3f %8s %8s  %s" $name $value $plan $limit $result]
    if {$result eq "FAIL"} {
        lappend failures [format "CLOCK FAIL: %s %.3f ns is over the %.1f ns limit" $name $value $limit]
    }
}
lappend lines ""
lappend lines [format "latest register   %s" [lindex $late end 1]]
lappend lines [format "earliest register %s" [lindex $early 0 1]]
lappend lines [format "worst skew pair   %s (%s) late, %s (%s) early" \
    $skew_late [dict get $kind $skew_late] $skew_early [dict get $kind $skew_early]]
foreach line [concat $lines $failures] {
    puts $line
    puts $report $line
}
close $report

if {[llength $failures]} {
    error "clock_report: [llength $failures] figures over their limits, see $out"
}
