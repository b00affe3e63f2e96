define_corners ss ff
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(SRAM_MACROS) {
    read_lef $env(FLOW_DIR)/views/$macro.lef
}
read_liberty -corner ss $env(SLOW_LIB)
read_liberty -corner ff $env(FAST_LIB)
foreach macro $env(SRAM_MACROS) {
    read_liberty -corner ss $env(FLOW_DIR)/views/$macro.lib
    read_liberty -corner ff $env(FLOW_DIR)/views/$macro.lib
}
read_db $env(FLOW_DIR)/4_3_repair.odb
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
# Routed and extracted (gate-18), the clock nets had 0.26 to 0.31 ohm/um on met3 and met4 with their
# vias, against 0.16 in the layer table, and ran 1.2 times their estimated length. This stage estimates
# clock wires at those values, so that its repair sees the clock arrivals that routing will give.
set_wire_rc -clock -resistance 3.4e-4 -capacitance 2.2e-4
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
set_dont_use $env(DONT_USE_CELLS)
source $env(FLOW_SOURCE)/padding.tcl

# CLOCK GATES
# A row gate drives nine flops spread over up to 200 fF of wire; the smallest gate took 2.2 ns at ss there.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster $gate_master
    }
}

# CORE CLOCK TREE AND LANE ROOTS
source $env(FLOW_SOURCE)/clock_trunk.tcl
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]] || [string match lane*_clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
source $env(FLOW_SOURCE)/padding.tcl

# LANE AND APB TREES
clock_tree_synthesis -clk_nets $::tree_nets -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER) -apply_ndr none
detailed_placement

# BALANCE
set_propagated_clock [all_clocks]
source $env(FLOW_SOURCE)/clock_balance.tcl
check_placement -verbose
write_db $env(FLOW_DIR)/5_1_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup -corner ss
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set_max_fanout $env(REPAIR_MAX_FANOUT) [current_design]
repair_timing -setup -setup_margin $env(LATE_REPAIR_MARGIN) -repair_tns $env(LATE_REPAIR_TNS) \
    -max_iterations $env(LATE_REPAIR_ITERATIONS) -max_utilization 70 -verbose
repair_timing -hold -hold_margin $env(CTS_HOLD_MARGIN) -max_utilization 70 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $env(FLOW_DIR)/5_cts.odb
