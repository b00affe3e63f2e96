source $env(FLOW_SOURCE)/load.tcl
read_db $env(FLOW_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
file mkdir $env(FLOW_DIR)/reports

# ROUTING CAPACITY
foreach {layer adjustment} $env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The stage fails on any overflow that is left. GRT_ALLOW_CONGESTION = 1 lets a study carry it on to
# the detailed router, which then has to clear it; the count is printed and the report kept either way.
proc route_checked {report args} {
    if {$::env(GRT_ALLOW_CONGESTION)} {
        lappend args -allow_congestion
    }
    file delete $report
    global_route -congestion_report_file $report {*}$args
    set congested 0
    if {[file exists $report]} {
        set file [open $report]
        set congested [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "global route: $congested congested gcells, see $report"
    if {$congested > 0 && !$::env(GRT_ALLOW_CONGESTION)} {
        write_db $::env(FLOW_DIR)/6_1_groute-failed.odb
        error "global route left $congested congested gcells"
    }
}

source $env(FLOW_SOURCE)/padding.tcl
route_checked $env(FLOW_DIR)/reports/congestion.rpt -verbose

# TIMING REPAIR
# Same bars as placement, so that flops and clock gates keep their size and the tree stays intact.
# GRT_REPAIR_ITERATIONS = 0 skips timing repair in a study.
set_dont_use {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set_max_fanout $env(REPAIR_MAX_FANOUT) [current_design]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Routed wire is longer than its placement estimate, and route-13, which had no repair here, ended
# with 8,334 pins over the slew limit at sign-off. Sign-off extracts ss with the maximum rules, so
# slew and load keep a tenth in hand. The test controls are released as at placement, since
# repair_design passes over nets that case analysis holds constant.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 $test_controls

if {$env(GRT_REPAIR_ITERATIONS) > 0} {
    repair_timing -setup -hold -setup_margin $env(GRT_SETUP_MARGIN) -hold_margin $env(GRT_HOLD_MARGIN) \
        -repair_tns $env(LATE_REPAIR_TNS) -max_iterations $env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose

    # Clones and resized drivers from timing repair leave a few nets over their limits, so design
    # repair runs once more behind it.
    unset_case_analysis $test_controls
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $test_controls
}

global_route -start_incremental
detailed_placement
route_checked $env(FLOW_DIR)/reports/congestion_repair.rpt -end_incremental

# ANTENNAS
check_antennas -report_file $env(FLOW_DIR)/reports/antenna_groute_before.rpt
set antenna_args {}
if {$env(GRT_ALLOW_CONGESTION)} {
    set antenna_args -allow_congestion
}
repair_antennas $env(DIODE_CELL) -iterations 5 -ratio_margin 30 {*}$antenna_args
check_placement -verbose

# TIMING REPAIR AFTER THE DIODES
# The diodes load the nets that they sit on: on gate-18 they took setup from -0.38 to -1.29 ns at the
# end of this stage, and the route went on from there. Timing repair therefore runs once more with
# the same bounds, and design repair behind it, then legalization and an incremental route.
if {$env(GRT_REPAIR_ITERATIONS) > 0} {
    estimate_parasitics -global_routing
    puts "after antenna repair:"
    report_worst_slack -max
    report_tns
    repair_timing -setup -hold -setup_margin $env(GRT_SETUP_MARGIN) -hold_margin $env(GRT_HOLD_MARGIN) \
        -repair_tns $env(LATE_REPAIR_TNS) -max_iterations $env(GRT_REPAIR_ITERATIONS) -max_utilization 70 -verbose
    unset_case_analysis $test_controls
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $test_controls
    global_route -start_incremental
    detailed_placement
    route_checked $env(FLOW_DIR)/reports/congestion_antenna.rpt -end_incremental
    check_placement -verbose
}
check_antennas -report_file $env(FLOW_DIR)/reports/antenna_groute.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $env(FLOW_DIR)/6_1_groute.odb
