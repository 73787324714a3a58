# Detailed routing
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_guides $::env(BUILD_DIR)/5_groute.guide

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/droute_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/droute_antenna.rpt

write_db $::env(ODB_OUT)
