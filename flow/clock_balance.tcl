# Latency balancing between the taps of the core clock trunk, and of the SRAM clock pins against them.
# The tree builder balances each tap's tree on its own, and the taps carry from 40 to 4,900 sinks,
# so their means differ by up to 2 ns. Each fast tap and each early SRAM pin gets a chain of
# clock buffers until its mean meets the latest tap's.

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $env(CTS_BALANCE_BUFFER)]
set repeater_pattern {__(clkbuf|buf|clkinv|inv)_[0-9]+$}

proc clock_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_balance: no timing pin for [[$iterm getInst] getName]"
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} {
        error "clock_balance: [[$iterm getInst] getName] has no propagated core_clk arrival"
    }
    return $latest
}

# Register clock pins and SRAM clock pins under a net, through repeaters and clock gates.
proc clock_sinks {net} {
    global repeater_pattern
    set registers {}
    set macros {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend macros $iterm
            } elseif {[regexp $repeater_pattern $master]} {
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[string match *dlclkp* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $macros]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A chain of count buffers between a net and the given loads, placed at the given instance.
proc insert_chain {name net loads count site} {
    global block balance_master
    set box [$site getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $balance_master ${name}_$index]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${index}_net]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} { lappend taps $inst }
}

for {set round 1} {$round <= $env(CTS_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set means {}
    foreach tap $taps {
        lassign [clock_sinks [[$tap findITerm X] getNet]] registers macros
        if {[llength $registers] == 0} continue
        dict set means [$tap getName] [mean [lmap iterm $registers {clock_arrival $iterm}]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock_balance: round %d, latest tap mean %.3f ns" $round $target]
    set step $env(CTS_BALANCE_STEP)
    set added 0
    dict for {name value} $means {
        set count [expr {int(floor(($target - $value) / $step + 0.3))}]
        puts [format "clock_balance:   %-24s mean %.3f ns, %d buffers" $name $value $count]
        if {$count <= 0} continue
        set tap [$block findInst $name]
        set net [[$tap findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        insert_chain ${name}_balance_$round $net $loads $count $tap
        incr added $count
    }
    if {$added == 0} break
}

# SRAM clock pins follow the mean of the taps.
estimate_parasitics -placement
sta::worst_slack -max
foreach tap $taps {
    lassign [clock_sinks [[$tap findITerm X] getNet]] registers macros
    foreach iterm $macros {
        set arrival [clock_arrival $iterm]
        set count [expr {int(floor(($target - $arrival) / $env(CTS_BALANCE_STEP) + 0.3))}]
        puts [format "clock_balance:   %-24s arrival %.3f ns, %d buffers" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival $count]
        if {$count <= 0} continue
        set name [string map {/ _ [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_balance
        insert_chain $name [$iterm getNet] [list $iterm] $count [$iterm getInst]
    }
}
