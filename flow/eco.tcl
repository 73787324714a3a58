# Routed ECO: hold, slew, capacitance and fanout on extracted parasitics, then an incremental reroute
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/chains.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)/eco
file mkdir $report_dir
set start [clock seconds]

# Report readers
# Every figure of the summary is read back from a report that a tool has just written. A report
# without the lines that it must have stops the stage, so that a missing figure never reads as zero.
proc read_report {file} {
    if {![file isfile $file]} {
        error "eco: $file was not written"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Endpoint slacks of report_check_types -format end, as {count wns tns}. The worst report (without
# -violators) gives WNS and must hold a slack; the violator list gives the count and TNS.
proc endpoint_figures {worst_file violator_file} {
    set slacks {}
    foreach line [split [read_report $worst_file] \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] == 0} {
        error "eco: no endpoint slack in $worst_file"
    }
    set wns [tcl::mathfunc::min {*}$slacks]
    set count 0
    set tns 0.0
    foreach line [split [read_report $violator_file] \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+) \(VIOLATED\)$} $line -> slack] && $slack < 0} {
            incr count
            set tns [expr {$tns + $slack}]
        }
    }
    if {$wns < 0 && $count == 0} {
        error "eco: WNS $wns in $worst_file but no violator in $violator_file"
    }
    list $count $wns $tns
}

# Violators of each section of report_check_types -max_slew -max_capacitance -max_fanout, as a dict.
# The worst report must show all three sections, whether or not anything violates.
proc electrical_figures {worst_file violator_file} {
    set text [read_report $worst_file]
    foreach section {{max slew} {max capacitance} {max fanout}} {
        if {![regexp -line "^$section\$" $text]} {
            error "eco: no $section section in $worst_file"
        }
    }
    set counts [dict create {max slew} 0 {max capacitance} 0 {max fanout} 0]
    set section ""
    foreach line [split [read_report $violator_file] \n] {
        if {[dict exists $counts $line]} {
            set section $line
        } elseif {[string match "*(VIOLATED)" $line]} {
            if {$section eq ""} {
                error "eco: violator outside a section in $violator_file"
            }
            dict incr counts $section
        }
    }
    return $counts
}

# Timing reports at both corners and the figures they give, as a dict
proc timing_reports {tag} {
    set dir $::report_dir
    set options {-format end -digits 3 -no_line_splits}
    report_check_types -max_delay -scenes slow {*}$options > $dir/${tag}_setup_slow_worst.txt
    report_check_types -max_delay -scenes slow -violators {*}$options > $dir/${tag}_setup_slow.txt
    foreach corner {slow fast} {
        report_check_types -min_delay -scenes $corner {*}$options > $dir/${tag}_hold_${corner}_worst.txt
        report_check_types -min_delay -scenes $corner -violators {*}$options > $dir/${tag}_hold_$corner.txt
    }
    set options {-max_slew -max_capacitance -max_fanout -digits 3 -no_line_splits}
    report_check_types {*}$options > $dir/${tag}_electrical_worst.txt
    report_check_types {*}$options -violators > $dir/${tag}_electrical.txt

    set figures [dict create]
    dict set figures setup_slow [endpoint_figures $dir/${tag}_setup_slow_worst.txt $dir/${tag}_setup_slow.txt]
    foreach corner {slow fast} {
        dict set figures hold_$corner [endpoint_figures $dir/${tag}_hold_${corner}_worst.txt $dir/${tag}_hold_$corner.txt]
    }
    dict set figures electrical [electrical_figures $dir/${tag}_electrical_worst.txt $dir/${tag}_electrical.txt]
    return $figures
}

# Extracted parasitics at both corners
# Sign-off scales the nominal extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. adjust_rc takes each factor against the nominal values by undoing the last one, and it keeps
# that factor across a new extraction, so the factor goes back to 1 after the corners. Without
# that, the second extraction's slow SPEF came out at 1.27 times nominal. The first net's total
# in each SPEF confirms the factor.
proc first_net_capacitance {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)} $line -> capacitance]} {
            close $channel
            return $capacitance
        }
    }
    close $channel
    error "eco: no *D_NET in $file"
}

define_process_corner -ext_model_index 0 nominal
proc extract_corners {tag} {
    set dir $::report_dir
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $dir/${tag}_nominal.spef
    set nominal [first_net_capacitance $dir/${tag}_nominal.spef]
    foreach corner {slow fast} {
        set factor $::env(ECO_[string toupper $corner]_CAP_FACTOR)
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $dir/${tag}_$corner.spef
        set ratio [expr {[first_net_capacitance $dir/${tag}_$corner.spef] / $nominal}]
        if {abs($ratio - $factor) > 0.001} {
            error "eco: $corner SPEF scaled by $ratio instead of $factor"
        }
        read_spef -corner $corner $dir/${tag}_$corner.spef
    }
    adjust_rc -cc_factor 1 -gndc_factor 1
}

# Extraction runs in a session of its own (ECO_STEP = extract), because extract_parasitics drops the
# router's patch wires from the database that it reads: V11 wrote its database after an extraction
# and sign-off found 18,486 minimum-area violations on Metal2 to Metal4. The repairs then read the
# SPEFs over the placement estimate, so that the resizer estimates the nets it changes from placement
# and keeps the extracted values of the rest. Without an estimate it falls back to wire-load models
# for the changed nets (EST-0027).
if {$::env(ECO_STEP) eq "extract"} {
    extract_corners before
    exit
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/before_$corner.spef
}
set before [timing_reports before]
set instances_before [llength [$block getInsts]]
puts "eco: extracted and timed in [expr {([clock seconds] - $start) / 60.0}] min"

# Snapshot for the reroute
# Every net whose pins change or whose cells move loses its wires below, so the placement and the
# pin lists of the routed database are kept here.
set cell_state [dict create]
foreach inst [$block getInsts] {
    dict set cell_state [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set net_pins [$net getId] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
}

# Routing resources as the global-route stage set them
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Buffers on nets over their limits
# Puts a buffer on each net that holds a pin of the given sections of an electrical report, either
# beside the listed pin (load) or at the net's driver (driver). Returns the number of buffers.
proc buffer_nets {report sections prefix side macros_only} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set section ""
    foreach line [split [read_report $report] \n] {
        if {[regexp {^max } $line]} {
            set section $line
        } elseif {$section in $sections && [regexp {^(\S+/\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "eco: pin $name of $report not found"
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$macros_only && ![[[$iterm getInst] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            dict set nets [$net getName] [list $net $pin $iterm]
        }
    }
    set count 0
    dict for {name entry} $nets {
        lassign $entry net pin iterm
        if {$side eq "load"} {
            set box [$iterm getBBox]
            set options [list -load_pins $pin]
        } else {
            set box ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set box [[$driver getInst] getBBox]
                }
            }
            if {$box eq ""} {
                puts "eco: $name is driven by a port and keeps its driver"
                continue
            }
            set options [list -net [get_nets -of_objects $pin]]
        }
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) {*}$options -location $location \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        puts "eco: $name gets ${prefix}_$count at $location"
        incr count
    }
    return $count
}

# SRAM inputs
# The SRAM inputs over their slew limit end long wires: 265 to 400 um from their delay cell, which
# global placement moved out of the pin channel, 1.0 to 1.2 mm from a repair buffer, or 420 to
# 620 um from a one-x gate where the setup repair at global routing removed the delay cell. A
# buffer beside the pin drives the pin, and the long wire ends at the buffer's input, whose limit
# is the standard cells' 2.5 ns instead of the macro's 0.6 ns.
set sram_buffers [buffer_nets $report_dir/before_electrical.txt {{max slew}} sram_drive load 1]

# Repairs on extracted parasitics
# repair_design leaves some nets over their limits, among them the reset bypass gate, whose output
# is constant under the functional case analysis and reaches 18 loads across the die. The drivers of
# what it leaves over the slew or capacitance limit get a buffer too.
repair_design -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -no_line_splits \
    > $report_dir/repair_design_electrical.txt
set leftover_buffers [buffer_nets $report_dir/repair_design_electrical.txt {{max slew} {max capacitance}} eco_drive \
    driver 0]
set design [timing_reports design]
set instances_design [llength [$block getInsts]]

# Setup repair on extracted parasitics
# The routed nets that turn round the macro column carry several times their placement estimate
# (run record R8: a one-x gate drove 0.24 pF of routed wire at 3.5 ns slew on the worst path), and
# the repair at global route left the worst slack where it was. Here repair_timing sees the
# extracted load of every net that it has not changed. It is capped like the routing stage's.
# Chains of rebuffer cells that the earlier stages' repairs strung in series go first, and those that
# this repair strings go after it (flow/chains.tcl).
if {$::env(ECO_CHAIN_LENGTH) > 0} {
    remove_rebuffer_chains eco_before $::env(ECO_CHAIN_LENGTH)
}
if {$::env(ECO_REPAIR_ENDPOINTS) > 0} {
    repair_setup_capped eco $::env(ECO_REPAIR_ENDPOINTS) $::env(ECO_REPAIR_PASSES)
}
if {$::env(ECO_CHAIN_LENGTH) > 0} {
    remove_rebuffer_chains eco_after $::env(ECO_CHAIN_LENGTH)
}
set setup [timing_reports setup]
set instances_setup [llength [$block getInsts]]

# Hold repair weighs setup slack against the delay that hold needs at the fast corner, while the
# delay cell costs about twice that at the slow corner (sg13g2_dlygate4sd3_1, 0.24 against 0.54 ns
# unloaded). ECO_HOLD_SETUP_MARGIN can reserve the difference.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
set repaired [timing_reports repaired]
set instances_repaired [llength [$block getInsts]]
report_design_area

# Legalisation
# The flow's own legalisation, as in the stages before: new cells that serve one pin channel join
# its group, cells with no pin neighbour in a channel move beside or above the column.
legalize
check_placement

# Stale wires
set changed {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $cell_state $id]} {
        continue
    }
    if {[dict get $cell_state $id] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend changed $net
            }
        }
    }
}
# The detailed router reads back its own wires to block ports and SRAM pins as diagonal pieces and
# stops (DRT-1010 on 50 such nets in run R7, and again with every net that the repairs made cleared).
# Those nets are routed again from their guides.
foreach net [$block getNets] {
    set id [$net getId]
    if {[dict exists $net_pins $id]
        && [dict get $net_pins $id] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
        lappend changed $net
    } elseif {[$net getSigType] ni {POWER GROUND} && ([llength [$net getBTerms]] > 0
              || [llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1]] > 0)} {
        lappend changed $net
    }
}
# With ECO_REROUTE_ALL = 1 every wire but the supplies' goes, and the whole block is routed again. The
# detailed route then moves the unchanged nets too, which gave back part of the repairs in V11 (setup
# -2.99 to -3.96 ns, hold 78 endpoints at slow). With 0 the unchanged nets keep their wires. That gave
# the first detailed pass 1,823,249 markers on R7's database (run V8) and 525,182 at 30% of the die on
# R8's (run V10), while removing every wire of R8's unchanged database gave the routing stage's own
# 51,546 (run V9), but those runs extracted in the session whose database they routed.
if {$::env(ECO_REROUTE_ALL)} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend changed $net
        }
    }
}
set rerouted 0
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires removed from $rerouted nets"

# Global routes of every net
# The repairs run outside an incremental global route, which stopped the setup repair with GRT-0703, a
# pin that no route segment reaches (run V13). The rip-up rounds are capped as in the global-route
# stage.
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $report_dir/congestion.rpt

# Antennas on the new global routes, as in the routing stage. Without this round the detailed route
# left 458 nets over the ratio, and the diodes that the repair after it put in took its markers from
# 168 to 355 (run V11).
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
    repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) -allow_congestion
    check_placement
}

# The repaired placement with its global routes and without stale wires, from which the detailed
# route can be run again
write_db $::env(BUILD_DIR)/6_eco_repaired.odb

# Detailed routing
# The router runs to convergence unless ECO_DRT_END_ITERATION caps it, which a layout that enters
# with thousands of markers needs.
# With the unchanged nets' wires kept, the router can stop with DRT-1231 on pins of untouched nets
# whose access the neighbours' wires now block (18 pins in run V15). Those nets lose their wires too and
# the route starts again.
proc route_and_count {file} {
    set options [list -output_drc $file -verbose 1]
    if {$::env(ECO_DRT_END_ITERATION) ne ""} {
        lappend options -droute_end_iter $::env(ECO_DRT_END_ITERATION)
    }
    for {set attempt 1} {1} {incr attempt} {
        file delete $file
        if {![catch {detailed_route {*}$options} message]} {
            break
        }
        set pins {}
        foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+)} [read_report $::env(ECO_LOG)]] {
            lappend pins $name
        }
        if {![string match *DRT-1231* $message] || $attempt == 4} {
            error $message
        }
        set cleared 0
        foreach name [lsort -unique $pins] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "eco: pin $name of DRT-1231 not found"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            error "eco: DRT-1231 again with no wire left to remove"
        }
        puts "eco: route $attempt stopped with DRT-1231, wires removed from $cleared more nets"
    }
    regexp -all -line {^violation type:} [read_report $file]
}
set markers [list [route_and_count $report_dir/droute_drc_0.rpt]]

# Antennas after detailed routing
proc antenna_nets {file} {
    file delete $file
    check_antennas -report_file $file
    regexp -all -line {^Net:} [read_report $file]
}
set antennas [list [antenna_nets $report_dir/antenna_0.rpt]]
set round 0
while {[lindex $antennas end] > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    incr round
    repair_antennas sg13g2_antennanp -allow_congestion
    lappend markers [route_and_count $report_dir/droute_drc_$round.rpt]
    lappend antennas [antenna_nets $report_dir/antenna_$round.rpt]
}

# The routed database is written before the extraction, which drops the router's patch wires
write_db $::env(ODB_OUT)

# Timing of the rerouted layout
extract_corners after
set after [timing_reports after]
report_design_area

# Summary
set summary [open $report_dir/eco.txt w]
puts $summary [format "%-34s %12s %12s %12s %12s %12s" "" before design setup hold after]
foreach {key label} {setup_slow {Setup, slow} hold_slow {Hold, slow} hold_fast {Hold, fast}} {
    foreach {index figure format} {1 {WNS (ns)} %12.3f 2 {TNS (ns)} %12.1f 0 endpoints %12d} {
        puts $summary [format "%-34s $format $format $format $format $format" "$label $figure" \
            [lindex [dict get $before $key] $index] [lindex [dict get $design $key] $index] \
            [lindex [dict get $setup $key] $index] \
            [lindex [dict get $repaired $key] $index] [lindex [dict get $after $key] $index]]
    }
}
foreach {section label} {{max slew} {Slew violators}
                         {max capacitance} {Capacitance violators}
                         {max fanout} {Fanout violators}} {
    puts $summary [format "%-34s %12d %12d %12d %12d %12d" $label [dict get $before electrical $section] \
        [dict get $design electrical $section] [dict get $setup electrical $section] \
        [dict get $repaired electrical $section] [dict get $after electrical $section]]
}
puts $summary [format "%-34s %12d %12d %12d %12d %12d" Instances $instances_before $instances_design \
    $instances_setup $instances_repaired [llength [$block getInsts]]]
puts $summary ""
puts $summary "Buffers beside SRAM inputs: $sram_buffers"
puts $summary "Buffers at drivers that repair_design left over the limits: $leftover_buffers"
puts $summary "Nets rerouted: $rerouted ([expr {$::env(ECO_REROUTE_ALL) ? "every net" : "changed nets, port and SRAM nets"}])"
puts $summary "Router markers after each route: [join $markers {, }]\
    ([expr {$::env(ECO_DRT_END_ITERATION) eq "" ? "to convergence" : "passes capped at $::env(ECO_DRT_END_ITERATION)"}])"
puts $summary "Antenna nets after each route: [join $antennas {, }] ($round repair rounds)"
puts $summary "Stage time: [format %.0f [expr {([clock seconds] - $start) / 60.0}]] min"
close $summary
puts [read_report $report_dir/eco.txt]
