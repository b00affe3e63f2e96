source $env(FLOW_SOURCE)/load.tcl
read_db $env(FLOW_DIR)/4_place.odb
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# REPAIR RULES
# The same bars as the first repair, so that flops and clock gates keep their size.
set_dont_use $env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set_max_fanout $env(REPAIR_MAX_FANOUT) [current_design]

# TIMING REPAIR
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin $env(LATE_REPAIR_MARGIN) -repair_tns $env(LATE_REPAIR_TNS) \
    -max_iterations $env(LATE_REPAIR_ITERATIONS) -max_utilization 70 -verbose

# LEGALIZATION
# Resized cells keep their place in an incremental legalization and can then break the padding, so
# every cell is legalized again.
source $env(FLOW_SOURCE)/padding.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $env(FLOW_DIR)/4_3_repair.odb
