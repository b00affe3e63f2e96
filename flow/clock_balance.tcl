# Mean core clock latency under each tap and gate quarter, as a record of the tree's balance.
# The tree is balanced by construction, so nothing is inserted here.

set block [ord::get_db_block]
estimate_parasitics -placement
sta::worst_slack -max

# Register clock pins below a net, through repeaters and clock gates.
proc clock_sinks {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match *dlclkp* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pending [[$inst findITerm GCLK] getNet] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$inst getName]/CLK
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $registers
}

set means {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_(tap_\w+|gate_quarter_\w+)$} [$inst getName]]} continue
    set registers [clock_sinks [[$inst findITerm Y] getNet]]
    if {![llength $registers]} continue
    set arrivals [lmap name $registers {get_property [get_pins $name] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend means $mean
    puts [format "clock_balance: %-24s %5d registers, mean %.3f ns, latest %.3f ns" [$inst getName] \
        [llength $registers] $mean [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "clock_balance: branch means from %.3f to %.3f ns" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
