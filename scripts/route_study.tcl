# Run as: openroad -threads N -exit scripts/route_study.tcl, with the flow's environment and
# STUDY_DB (a database of the flow), STUDY_OUT (a folder), STUDY_ADJ (layer and reserve pairs),
# STUDY_ITER (overflow iterations) and STUDY_DRT_END (last detailed-route round, or -1 for none).
# Global route without the stage's repairs or diodes, then a few rounds of the detailed router.
source $env(FLOW_SOURCE)/load.tcl
read_db $env(STUDY_DB)
set ::clock_tree_built 1
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock met3-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(STUDY_ADJ) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations $env(STUDY_ITER) \
    -congestion_report_file $env(STUDY_OUT)/congestion.rpt -verbose
if {$env(STUDY_DRT_END) < 0} {
    exit
}
write_db $env(STUDY_OUT)/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $env(STUDY_OUT)/drc.rpt -droute_end_iter $env(STUDY_DRT_END) -verbose 1
write_db $env(STUDY_OUT)/droute.odb
