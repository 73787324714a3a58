# Route repair on the routed database of the last fix round
# The fix round's router stops after a capped pass and leaves its markers. This stage runs the router
# again on that database, with every wire kept, and lets it run to convergence (or to REROUTE_END_ITERATION),
# so that its later passes, with their higher costs and larger clips, work on the markers left. No cell
# is added, moved or resized, except antenna diodes where the route leaves nets over the ratio
# (REROUTE_ANTENNA_ROUNDS rounds of repair and route).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)/reroute
file mkdir $report_dir
set start [clock seconds]
set log $::env(REROUTE_LOG)

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

set instances_before [llength [$block getInsts]]
set antennas [list [antenna_nets $report_dir/antenna_before.rpt]]

# The route, with every other wire kept
set markers [list [route_and_count $report_dir/droute_drc_0.rpt $log $::env(REROUTE_END_ITERATION)]]
lappend antennas [antenna_nets $report_dir/antenna_0.rpt]
set round 0
while {[lindex $antennas end] > 0 && $round < $::env(REROUTE_ANTENNA_ROUNDS)} {
    incr round
    repair_antennas sg13g2_antennanp -allow_congestion
    lappend markers [route_and_count $report_dir/droute_drc_$round.rpt $log $::env(REROUTE_END_ITERATION)]
    lappend antennas [antenna_nets $report_dir/antenna_$round.rpt]
}

write_db $::env(ODB_OUT)

set summary [open $report_dir/reroute.txt w]
puts $summary "Router markers after each route: [join $markers {, }]\
    ([expr {$::env(REROUTE_END_ITERATION) eq "" ? "to convergence" : "passes capped at $::env(REROUTE_END_ITERATION)"}])"
puts $summary "Antenna nets before and after each route: [join $antennas {, }] ($round repair rounds)"
puts $summary "Instances: $instances_before before, [llength [$block getInsts]] after"
puts $summary "Stage time: [format %.0f [expr {([clock seconds] - $start) / 60.0}]] min"
close $summary
puts [read_report $report_dir/reroute.txt]
