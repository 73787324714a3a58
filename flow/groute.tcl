# Global routing and repair on routed estimates
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Metal2 carries the cells' pin access, so it gives up most of its capacity to the router's estimate
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/groute_congestion_repair.rpt

repair_antennas -iterations 5
check_placement

estimate_parasitics -global_routing
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only > $::env(REPORT_DIR)/groute_timing_$scene.txt
    report_checks -path_delay min -scenes $scene -format slack_only >> $::env(REPORT_DIR)/groute_timing_$scene.txt
}

write_guides $::env(BUILD_DIR)/5_groute.guide
write_db $::env(ODB_OUT)
