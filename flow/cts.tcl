# Clock tree and timing repair
source $::env(FLOW_DIR)/load.tcl

# The kit's fanout limit of 8 binds the tree too, so leaves take at most eight sinks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read again now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1000 200}
check_placement

estimate_parasitics -placement
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only > $::env(REPORT_DIR)/cts_timing_$scene.txt
    report_checks -path_delay min -scenes $scene -format slack_only >> $::env(REPORT_DIR)/cts_timing_$scene.txt
}
report_clock_skew > $::env(REPORT_DIR)/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
    > $::env(REPORT_DIR)/cts_setup_paths.txt

write_db $::env(ODB_OUT)
