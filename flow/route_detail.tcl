source $env(FLOW_SOURCE)/load.tcl
# ROUTE_FROM_FIRST = 1 starts from 6_2_route-first.odb, which the stage writes after its first
# detailed route ended with no violation, at the antenna step (a restart by hand after a stop there);
# make runs the whole stage without it.
set from_first [expr {[info exists env(ROUTE_FROM_FIRST)] && $env(ROUTE_FROM_FIRST) eq "1"}]
if {$from_first} {
    puts "route: the stage starts from $env(FLOW_DIR)/6_2_route-first.odb at the antenna step (ROUTE_FROM_FIRST = 1)"
    read_db $env(FLOW_DIR)/6_2_route-first.odb
} else {
    read_db $env(FLOW_DIR)/6_1_groute.odb
}
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(FLOW_SOURCE)/rc.tcl
set reports $env(FLOW_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
# The thread count is ROUTE_THREADS, given on the command line of openroad.
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
# A study may stop the router after DRT_END_ITERATION rounds; the first took 61 minutes on 14 threads.
# Its violations are then kept and counted, and no antenna reroute follows. The router counts its
# rounds from 0, so -droute_end_iter 1 runs two.
set study [expr {$env(DRT_END_ITERATION) > 0}]
if {$study} {
    lappend route_args -droute_end_iter [expr {$env(DRT_END_ITERATION) - 1}]
}
if {!$from_first} {
    detailed_route {*}$route_args
    if {!$study && [drt::detailed_route_num_drvs] == 0} {
        write_db $env(FLOW_DIR)/6_2_route-first.odb
        puts "route: the first detailed route has no violation, written to 6_2_route-first.odb"
    }
}

# ANTENNAS
# Rerouting after a repair costs a full pass of the router, so it runs only if violations remain.
set antenna_nets [check_antennas -report_file $reports/antenna_route_before.rpt]
puts "antenna nets after detailed route: $antenna_nets"
if {$antenna_nets > 0 && !$study} {
    set antenna_args {}
    if {$env(GRT_ALLOW_CONGESTION)} {
        set antenna_args -allow_congestion
    }
    source $env(FLOW_SOURCE)/padding.tcl
    # The repair's incremental global route stopped with GRT-0183 (heap underflow in the 3D maze route
    # of a signal net) right after it had dropped the wire rule of two clock gate quarter nets
    # (GRT-0273), 42 minutes into the stage, on the first run from an empty build folder after
    # run-24. The wire rules are therefore taken off the clock nets for the repair, whose wires are
    # already routed with them, and set again before the route that follows.
    set rules [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    puts "route: wire rules taken off [dict size $rules] nets for the antenna repair"
    repair_antennas $env(DIODE_CELL) -iterations 5 -ratio_margin 30 {*}$antenna_args
    dict for {name pair} $rules {
        lassign $pair net rule
        $net setNonDefaultRule $rule
    }
    puts "route: wire rules set again on [dict size $rules] nets"
    check_placement -verbose
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
puts "antenna nets after repair: $antenna_nets"

# CHECKS
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0 && $study} {
    puts "study: $violations router violations left after $env(DRT_END_ITERATION) rounds"
} elseif {$violations > 0} {
    write_db $env(FLOW_DIR)/6_2_route-failed.odb
    error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
if {![design_is_routed -verbose] && !$study} {
    write_db $env(FLOW_DIR)/6_2_route-failed.odb
    error "detailed route left unrouted nets"
}

report_design_area
write_db $env(FLOW_DIR)/6_2_route.odb
