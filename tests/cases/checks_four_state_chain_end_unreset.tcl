# expect: FOUR-STATE FAIL: scan_out\[3\] is unknown
# Chain 3 ends on a FIFO word flop of lane 3, which has no reset, in place of its own last flop.
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[3]}]
set load $port
set net [$port getNet]
for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} break
    set load [$driver findITerm A]
    set net [$load getNet]
}
if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} { error "case: scan_out\[3\] is not driven by a flop" }

set word ""
foreach inst [$block getInsts] {
    if {[string match u_lane_rx3/fifo_mem* [$inst getName]] && [$inst findITerm RESET_B] eq "NULL"
        && [$inst findITerm SET_B] eq "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        set word $inst
        break
    }
}
if {$word eq ""} { error "case: lane 3 has no FIFO word flop without reset" }

puts "case: scan_out\[3\] taken from [$word getName] in place of [$driver getName]"
$load disconnect
$load connect [[$word findITerm Q] getNet]
