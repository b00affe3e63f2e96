# expect: (sram) early
# One SRAM clock pin moved onto the clock port's net, ahead of the tree, so that it sees the clock early.
set block [ord::get_db_block]
set port [[$block findBTerm core_clk] getNet]
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set pin [[$block findInst [lindex $macros 0]] findITerm clk0]
puts "case: [[$pin getInst] getName]/clk0 moved from [[$pin getNet] getName] to [$port getName]"
$pin disconnect
$pin connect $port
