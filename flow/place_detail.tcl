source $env(FLOW_SOURCE)/load.tcl
read_db $env(FLOW_DIR)/4_1_global.odb
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# A fanout limit for repair only, which the constraints leave free.
set_max_fanout $env(REPAIR_MAX_FANOUT) [current_design]

source $env(FLOW_SOURCE)/fanout_tree.tcl

# buffer_ports and repair_design pass over every net that case analysis holds constant, which left
# the scan enable tree and the scan mode net of route-13 unrepaired (7.96 ns at sign-off). The test
# controls are released for both steps and held at their functional values again before timing repair.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Flops and clock gates keep their size through repair, by barring their larger variants. Resizing
# one invalidates its clock net, and the core clock net (22,000 pins before the tree) was then
# estimated afresh for each, which stalled repair_design. dont_touch would also bar buffers at their pins.
set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
# Routed wire runs longer than its placement estimate, so slew and load keep a fifth in hand here.
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 $test_controls

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 70 -verbose
repair_tie_fanout $env(TIE_CELL)/LO
repair_tie_fanout $env(TIE_CELL)/HI

# LEGALIZATION
source $env(FLOW_SOURCE)/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $env(FLOW_DIR)/4_place.odb
