# Fix round on the routed database: repairs on its extraction, only the changed nets routed again
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/chains.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)/fix
file mkdir $report_dir
set start [clock seconds]

# Extraction in a session of its own, as in the ECO stage
if {$::env(FIX_STEP) eq "extract"} {
    extract_corners before
    exit
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/before_$corner.spef
}
set before [timing_reports before]
set instances_before [llength [$block getInsts]]
set cell_state [cell_state]
set net_pins [net_pins]

# Routing resources as the global-route stage set them
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Port buffers, ahead of the repairs so that they time and repair them
set port_buffers {}
if {$::env(FIX_PORT_BUFFER) ne ""} {
    set port_buffers [add_port_buffers $::env(FIX_PORT_BUFFER)]
}

# Repairs
# The setup repair keeps every buffer. In trial F3 it removed repeaters that the earlier stages had put
# on long nets and judged the joined nets on placement estimates (a buffer driving one load 1,406 um
# away at 0.40 pF after the route). Keeping them did not remove the stage's loss (trial F4).
set repairs [repair_routed fix $::env(FIX_REPAIR_ENDPOINTS) $::env(FIX_REPAIR_PASSES) $::env(FIX_CHAIN_LENGTH) \
    -skip_buffer_removal]
dict with repairs {}

# Legalisation with the unchanged cells locked
set locked [legalize_changed $cell_state]

# Stale wires and new global routes
# The repairs run outside an incremental global route, since the setup repair's moves stopped one with
# GRT-0703 (run V13). Every net gets a new global route, and the detailed router keeps the wires of the
# nets that have them.
set rerouted [remove_wires [stale_nets $cell_state $net_pins]]
puts "fix: wires removed from $rerouted nets"
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $report_dir/congestion.rpt
write_db $::env(BUILD_DIR)/6_fix_repaired.odb

# Detailed routing of the nets without wires
set markers [list [route_and_count $report_dir/droute_drc_0.rpt $::env(FIX_LOG) $::env(FIX_DRT_END_ITERATION)]]
set antennas [list [antenna_nets $report_dir/antenna_0.rpt]]
set round 0
while {[lindex $antennas end] > 0 && $round < $::env(FIX_ANTENNA_ROUNDS)} {
    incr round
    repair_antennas sg13g2_antennanp -allow_congestion
    lappend markers [route_and_count $report_dir/droute_drc_$round.rpt $::env(FIX_LOG) $::env(FIX_DRT_END_ITERATION)]
    lappend antennas [antenna_nets $report_dir/antenna_$round.rpt]
}

# The routed database is written before the extraction, which drops the router's patch wires
write_db $::env(ODB_OUT)

# Timing of the routed result
extract_corners after
set after [timing_reports after]
report_design_area

# Summary
set columns [list before $before design $design setup $setup hold $repaired after $after]
set instances [list $instances_before $instances_design $instances_setup $instances_repaired [llength [$block getInsts]]]
write_summary $report_dir/fix.txt $columns $instances
set summary [open $report_dir/fix.txt a]
puts $summary "Port buffers: [llength $port_buffers]"
puts $summary "Buffers beside SRAM inputs: $sram_buffers"
puts $summary "Buffers at drivers that repair_design left over the limits: $leftover_buffers"
puts $summary "Cells locked during legalisation: [llength $locked]"
puts $summary "Nets rerouted: $rerouted (changed nets, port and SRAM nets)"
puts $summary "Router markers after each route: [join $markers {, }]\
    ([expr {$::env(FIX_DRT_END_ITERATION) eq "" ? "to convergence" : "passes capped at $::env(FIX_DRT_END_ITERATION)"}])"
puts $summary "Antenna nets after each route: [join $antennas {, }] ($round repair rounds)"
puts $summary "Stage time: [format %.0f [expr {([clock seconds] - $start) / 60.0}]] min"
close $summary
puts [read_report $report_dir/fix.txt]
