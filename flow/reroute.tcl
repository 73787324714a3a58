# Route repair on the routed database of the last fix round
# The fix round's router stops after a capped pass and leaves its markers. The SRAMs' Metal4
# obstructions leave gaps beside their supply pins, which the global router counts as room, and
# nets routed through a macro there short to its supply pins, which later passes do not undo (R18:
# net1706 across bank 1 slice 2 on Metal4, run record R18). So the signal nets that the round's last
# marker report names lose their wires (clock nets keep theirs), the global router gets no room on
# REROUTE_MACRO_LAYERS over each macro (but for REROUTE_PIN_INSET um along its pin edge), and the
# router then runs with every other wire kept, to convergence (or to REROUTE_END_ITERATION). No cell
# is added, moved or resized, except antenna diodes where the route leaves nets over the ratio
# (REROUTE_ANTENNA_ROUNDS rounds).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# The last marker report of the round whose database this is
set reports [glob -nocomplain $::env(REROUTE_MARKER_DIR)/droute_drc_*.rpt]
if {[llength $reports] == 0} {
    error "reroute: no marker report in $::env(REROUTE_MARKER_DIR)"
}
set markers_file [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set marker_count [regexp -all -line {^violation type:} [read_report $markers_file]]

# Signal nets that the report names. Clock nets keep their wires, and the router mends them in
# place: on R18's fix database, routing its three clock nets again as well took sign-off's hold at
# slow from -0.097 to -0.308 ns (trial X3), and with their wires kept it read -0.096 ns (run record R18).
set named {}
foreach line [split [read_report $markers_file] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net eq "NULL"} {
                error "reroute: net $name of $markers_file not found"
            }
            if {[$net getSigType] ni {POWER GROUND CLOCK}} {
                lappend named $net
            }
        }
    }
}
set named [lsort -unique $named]
set removed [remove_wires $named]
puts "reroute: $marker_count markers in $markers_file, wires removed from $removed of [llength $named] nets"

# No global-route room over the macros on the listed layers, but along the pin edge
set inset [expr {round($::env(REROUTE_PIN_INSET) * $dbu)}]
set regions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    # The pin edge is the lower or upper one, whichever the signal pins lie nearer to
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "reroute: macro [$inst getName] has no signal pin"
    }
    if {$sum / $count < ($y0 + $y1) / 2} {
        set y0 [expr {$y0 + $inset}]
    } else {
        set y1 [expr {$y1 - $inset}]
    }
    foreach layer $::env(REROUTE_MACRO_LAYERS) {
        set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -layer $layer -adjustment 1.0
    }
    incr regions
}
puts "reroute: no global-route room on $::env(REROUTE_MACRO_LAYERS) over $regions macros"

# New global routes, which the detailed router follows for the nets without wires
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $report_dir/congestion.rpt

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
puts $summary "Markers of the round's last route: $marker_count ([file tail $markers_file])"
puts $summary "Nets named there whose wires were removed: $removed"
puts $summary "Macros without global-route room on $::env(REROUTE_MACRO_LAYERS): $regions (pin edge inset $::env(REROUTE_PIN_INSET) um)"
puts $summary "Router markers after each route: [join $markers {, }]\
    ([expr {$::env(REROUTE_END_ITERATION) eq "" ? "to convergence" : "passes capped at $::env(REROUTE_END_ITERATION)"}])"
puts $summary "Antenna nets before and after each route: [join $antennas {, }] ($round repair rounds)"
puts $summary "Instances: $instances_before before, [llength [$block getInsts]] after"
puts $summary "Stage time: [format %.0f [expr {([clock seconds] - $start) / 60.0}]] min"
close $summary
puts [read_report $report_dir/reroute.txt]
