# Fix round on the routed database: repairs on its extraction, only the changed nets routed again
# FIX_STAGE names the round (fix, or fix2 for the second round on the first one's database); its reports
# go to reports/FIX_STAGE.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/chains.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
set stage [expr {[info exists ::env(FIX_STAGE)] ? $::env(FIX_STAGE) : "fix"}]
set report_dir $::env(REPORT_DIR)/$stage
file mkdir $report_dir
set start [clock seconds]

# Nets at the router's markers
# The nets that a marker report names, and the nets of every cell within reach um of a marker, so that
# a route of them alone has room to move.
proc marker_nets {file reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set boxes {}
    foreach line [split [read_report $file] "\n"] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        }
    }
    if {[llength $boxes] == 0} {
        error "eco: $file names no marker box"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets $net
                    }
                }
                break
            }
        }
    }
    lsort -unique $nets
}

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
    set port_buffers [add_port_buffers $::env(FIX_PORT_BUFFER) $::env(FIX_PORT_WIDE_BUFFER) $::env(FIX_FANOUT_LIMIT) \
        $::env(FIX_PORT_BUFFER_REACH)]
}

# Nets over the fanout limit
set fanout_buffers [split_fanout $::env(FIX_FANOUT_LIMIT) $::env(ECO_DRIVER_BUFFER) ${stage}_fanout]

# Output hold requirement for the repairs
# The flow's sessions load the slow and fast corners together, and sign-off picks the register at the
# mean clock arrival at each corner alone. On R14's final layout sign-off read output hold at fast 0.07
# to 0.12 ns below the flow's figure (41 outputs from -0.018 ns, all above +0.05 ns in the flow). With
# FIX_OUTPUT_HOLD above 0, the repairs ask each output for that much more hold, counted from the same
# register as the SDC's budgets; the figures after the repairs are read against it.
set output_hold [expr {[info exists ::env(FIX_OUTPUT_HOLD)] ? $::env(FIX_OUTPUT_HOLD) : 0}]
if {$output_hold > 0} {
    set core_clock [at_mean_arrival clk_core]
    set mem_clock [at_mean_arrival clk_mem]
    set mem_outputs [get_ports -filter "direction == output" {axi_* scan_out[7]}]
    set core_outputs {}
    foreach port [get_ports -filter "direction == output" *] {
        if {[lsearch -exact [lmap p $mem_outputs {get_full_name $p}] [get_full_name $port]] < 0} {
            lappend core_outputs $port
        }
    }
    set_output_delay {*}$core_clock -min [expr {-$output_hold}] $core_outputs
    set_output_delay {*}$mem_clock -min [expr {-$output_hold}] $mem_outputs
    puts "$stage: output hold raised by $output_hold ns on [llength $core_outputs] clk_core and [llength $mem_outputs] clk_mem outputs"
}

# Repairs
# The setup repair keeps every buffer. In trial F3 it removed repeaters that the earlier stages had put
# on long nets and judged the joined nets on placement estimates (a buffer driving one load 1,406 um
# away at 0.40 pF after the route). Keeping them did not remove the stage's loss (trial F4).
set repairs [repair_routed $stage $::env(FIX_REPAIR_ENDPOINTS) $::env(FIX_REPAIR_PASSES) $::env(FIX_CHAIN_LENGTH) \
    -skip_buffer_removal]
dict with repairs {}

# Legalisation with the unchanged cells locked
set locked [legalize_changed $cell_state]

# Stale wires and new global routes
# The repairs run outside an incremental global route, since the setup repair's moves stopped one with
# GRT-0703 (run V13). Every net gets a new global route, and the detailed router keeps the wires of the
# nets that have them.
set rerouted [remove_wires [stale_nets $cell_state $net_pins [expr {!$::env(FIX_KEEP_PIN_WIRES)}]]]
puts "$stage: wires removed from $rerouted nets"
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $report_dir/congestion.rpt
write_db $::env(BUILD_DIR)/6_${stage}_repaired.odb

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

# Markers left after the capped passes
# With FIX_CLEAR_ROUNDS above 0, the nets at the markers and around them (FIX_CLEAR_REACH um) lose their
# wires and are routed again, at most that many times. In trial F7 the second round's route left 58
# markers within 60 um of one corner of the macro column.
set clear_rounds [expr {[info exists ::env(FIX_CLEAR_ROUNDS)] ? $::env(FIX_CLEAR_ROUNDS) : 0}]
set clears 0
while {[lindex $markers end] > 0 && $clears < $clear_rounds} {
    set last [expr {$clears == 0 ? "$report_dir/droute_drc_$round.rpt" : "$report_dir/droute_drc_clear$clears.rpt"}]
    incr clears
    set cleared [remove_wires [marker_nets $last $::env(FIX_CLEAR_REACH)]]
    puts "$stage: wires removed from $cleared nets at [lindex $markers end] markers"
    lappend markers [route_and_count $report_dir/droute_drc_clear$clears.rpt $::env(FIX_LOG) $::env(FIX_DRT_END_ITERATION)]
    lappend antennas [antenna_nets $report_dir/antenna_clear$clears.rpt]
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
write_summary $report_dir/$stage.txt $columns $instances
set summary [open $report_dir/$stage.txt a]
puts $summary "Port buffers: [llength $port_buffers]"
puts $summary "Buffers on nets over the fanout limit: $fanout_buffers"
puts $summary "Output hold raised for the repairs and the figures after them: $output_hold ns"
puts $summary "Buffers beside SRAM inputs: $sram_buffers"
puts $summary "Buffers at drivers that repair_design left over the limits: $leftover_buffers"
puts $summary "Cells locked during legalisation: [llength $locked]"
puts $summary "Nets rerouted: $rerouted ([expr {$::env(FIX_KEEP_PIN_WIRES) ? "changed nets" : "changed nets, port and SRAM nets"}])"
puts $summary "Router markers after each route: [join $markers {, }]\
    ([expr {$::env(FIX_DRT_END_ITERATION) eq "" ? "to convergence" : "passes capped at $::env(FIX_DRT_END_ITERATION)"}])"
puts $summary "Antenna nets after each route: [join $antennas {, }] ($round repair rounds, $clears routes of the nets at markers)"
puts $summary "Stage time: [format %.0f [expr {([clock seconds] - $start) / 60.0}]] min"
close $summary
puts [read_report $report_dir/$stage.txt]
