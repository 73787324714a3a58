# Congestion probe: global route of a placed database before the clock tree, nothing written (run record R15)
source $::env(FLOW_DIR)/load.tcl
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $::env(PROBE_REPORT)
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only
