# Procedures of the routed ECO stages: report readers, extraction, buffers, stale wires and routing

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

# Nets over the fanout limit
# Sign-off counts a net's loads without its antenna diodes. repair_design left one such net at 9 loads
# on R18's layout (wire6538, which its long-wire repair at placement put in front of nine SRAM hold
# cells) through every later stage. The loads farthest from the driver move behind a buffer, so that
# the driver keeps the limit less one of its own loads. Returns the number of buffers.
proc split_fanout {limit cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} {
            continue
        }
        set pin [sta_pin $driver]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set ranked [lsort -integer -index 0 [lmap iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm
        }]]
        set moved [lmap entry [lrange $ranked [expr {$limit - 1}] end] {lindex $entry 1}]
        if {[llength $moved] > $limit} {
            error "eco: [$net getName] has [llength $loads] loads, more than one buffer can take"
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
        }
        set location [list [expr {double($sum_x) / [llength $moved] / $dbu}] [expr {double($sum_y) / [llength $moved] / $dbu}]]
        insert_buffer -buffer_cell $cell -load_pins [lmap iterm $moved {sta_pin $iterm}] -location $location \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        puts "eco: [$net getName] has [llength $loads] loads, [llength $moved] of them behind ${prefix}_$count"
        incr count
    }
    return $count
}

# Antenna diodes off and back on their nets
proc detach_diodes {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend detached $iterm [$net getName]
                    $iterm disconnect
                }
            }
        }
    }
    puts "eco: [expr {[llength $detached] / 2}] antenna diodes off their nets"
    return $detached
}

proc attach_diodes {detached} {
    set block [ord::get_db_block]
    foreach {iterm name} $detached {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a detached antenna diode is gone"
        }
        $iterm connect $net
    }
}

# Repairs on extracted parasitics
# Runs in the stage named, with the figures after each step and the buffer counts returned as a dict.
# The setup repair takes any further options of repair_timing.
proc repair_routed {stage endpoints passes chain_length {setup_options {}}} {
    set block [ord::get_db_block]

    # SRAM inputs
    # The SRAM inputs over their slew limit end long wires: 265 to 400 um from their delay cell, which
    # global placement moved out of the pin channel, 1.0 to 1.2 mm from a repair buffer, or 420 to
    # 620 um from a one-x gate where the setup repair at global routing removed the delay cell. A
    # buffer beside the pin drives the pin, and the long wire ends at the buffer's input, whose limit
    # is the standard cells' 2.5 ns instead of the macro's 0.6 ns.
    set sram_buffers [buffer_nets $::report_dir/before_electrical.txt {{max slew}} ${stage}_sram_drive load 1]

    # repair_design leaves some nets over their limits, among them the reset bypass gate, whose output
    # is constant under the functional case analysis and reaches 18 loads across the die. The drivers of
    # what it leaves over the slew or capacitance limit get a buffer too.
    # The Liberty fanout limit of 8 counts antenna diodes as loads, which sign-off leaves aside. On R11's
    # routed database 49 of the 51 nets over that limit were over only by their diodes, and buffering
    # them took the fix round's setup from -2.16 to -3.34 ns (run record F1). The diodes leave their
    # nets for repair_design and join them again after it.
    set diodes [detach_diodes]
    repair_design -verbose
    attach_diodes $diodes
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -no_line_splits \
        > $::report_dir/repair_design_electrical.txt
    set leftover_buffers [buffer_nets $::report_dir/repair_design_electrical.txt {{max slew} {max capacitance}} \
        ${stage}_drive driver 0]
    set design [timing_reports design]
    set instances_design [llength [$block getInsts]]

    # Setup repair on extracted parasitics
    # The routed nets that turn round the macro column carry several times their placement estimate
    # (run record R8: a one-x gate drove 0.24 pF of routed wire at 3.5 ns slew on the worst path), and
    # the repair at global route left the worst slack where it was. Here repair_timing sees the
    # extracted load of every net that it has not changed. It is capped like the routing stage's.
    # Chains of rebuffer cells that the earlier stages' repairs strung in series go first, and those that
    # this repair strings go after it (flow/chains.tcl).
    if {$chain_length > 0} {
        remove_rebuffer_chains ${stage}_before $chain_length
    }
    if {$endpoints > 0} {
        set figures [setup_figures]
        repair_timing -setup -repair_tns $endpoints -max_passes $passes -skip_last_gasp -verbose {*}$setup_options
        puts [format "%s setup repair: WNS %.3f ns, TNS %.1f ns before; WNS %.3f ns, TNS %.1f ns after" $stage \
            {*}$figures {*}[setup_figures]]
    }
    if {$chain_length > 0} {
        remove_rebuffer_chains ${stage}_after $chain_length
    }
    set setup [timing_reports setup]
    set instances_setup [llength [$block getInsts]]

    # Hold repair weighs setup slack against the delay that hold needs at the fast corner, while the
    # delay cell costs about twice that at the slow corner (sg13g2_dlygate4sd3_1, 0.24 against 0.54 ns
    # unloaded). ECO_HOLD_SETUP_MARGIN can reserve the difference.
    repair_hold_beside_loads $stage -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    set repaired [timing_reports repaired]
    set instances_repaired [llength [$block getInsts]]
    report_design_area
    dict create sram_buffers $sram_buffers leftover_buffers $leftover_buffers design $design \
        setup $setup repaired $repaired instances_design $instances_design instances_setup $instances_setup \
        instances_repaired $instances_repaired
}

# Placement and pin lists of the routed database
# Every net whose pins change or whose cells move loses its wires after the repairs, so the placement
# and the pin lists are kept before them.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set pins [$net getId] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        }
    }
    return $pins
}

# Legalisation with the unchanged cells locked
# Only new and resized cells may move, so that the wires of every other cell stay where its pins are.
# Returns the cells that were locked.
proc legalize_changed {cell_state} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set id [$inst getId]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $id]
            && [dict get $cell_state $id] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $locked
}

# Nets whose wires are stale against the kept state
# With pin_nets 1 every port and SRAM net is routed again as well (below). With 0 such a net keeps its
# wires unless its pins changed or one of its cells moved.
proc stale_nets {cell_state net_pins {pin_nets 1}} {
    set block [ord::get_db_block]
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
    # Those nets are routed again from their guides. The route repair later kept the wires of every such
    # net and its router read them back without that stop (run record R18).
    foreach net [$block getNets] {
        set id [$net getId]
        if {[dict exists $net_pins $id]
            && [dict get $net_pins $id] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
            lappend changed $net
        } elseif {$pin_nets && [$net getSigType] ni {POWER GROUND} && ([llength [$net getBTerms]] > 0
                  || [llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1]] > 0)} {
            lappend changed $net
        }
    }
    lsort -unique $changed
}

proc remove_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Detailed routing
# The router runs to convergence when end_pass is empty, and stops after that pass otherwise, which a
# layout that enters with thousands of markers needs.
# With the unchanged nets' wires kept, the router can stop with DRT-1231 on pins whose only access a
# wire now takes (18 pins in run V15, among them pins away from every change, and then pins whose own
# nets had no wire left). Such a pin's net and the nets of every cell within 2 um of its cell lose their
# wires, and the route starts again.
proc route_and_count {file log end_pass} {
    set block [ord::get_db_block]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set options [list -output_drc $file -verbose 1]
    if {$end_pass ne ""} {
        lappend options -droute_end_iter $end_pass
    }
    for {set attempt 1} {1} {incr attempt} {
        file delete $file
        if {![catch {detailed_route {*}$options} message]} {
            break
        }
        set pins {}
        foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+)} [read_report $log]] {
            lappend pins $name
        }
        if {![string match *DRT-1231* $message] || $attempt == 4} {
            error $message
        }
        if {[llength $pins] == 0} {
            error "eco: the router stopped with DRT-1231, and $log names no pin"
        }
        set nets {}
        foreach name [lsort -unique $pins] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "eco: pin $name of DRT-1231 not found"
            }
            set iterm [sta::sta_to_db_pin $pin]
            lappend nets [$iterm getNet]
            set box [[$iterm getInst] getBBox]
            set x0 [expr {[$box xMin] - $reach}]
            set y0 [expr {[$box yMin] - $reach}]
            set x1 [expr {[$box xMax] + $reach}]
            set y1 [expr {[$box yMax] + $reach}]
            foreach inst [$block getInsts] {
                set other [$inst getBBox]
                if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1
                    && ![[$inst getMaster] isBlock]} {
                    foreach other_iterm [$inst getITerms] {
                        set net [$other_iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            lappend nets $net
                        }
                    }
                }
            }
        }
        set cleared [remove_wires [lsort -unique [lsearch -all -inline -not -exact $nets NULL]]]
        if {$cleared == 0} {
            error "eco: DRT-1231 again with no wire left to remove"
        }
        puts "eco: route $attempt stopped with DRT-1231, wires removed from $cleared more nets"
    }
    regexp -all -line {^violation type:} [read_report $file]
}

# Antennas after detailed routing
proc antenna_nets {file} {
    file delete $file
    check_antennas -report_file $file
    regexp -all -line {^Net:} [read_report $file]
}

# Summary table
# Setup and hold figures and electrical violators for each column given as {name figures ...}, and
# the instance count of each
proc write_summary {file columns instances} {
    set names [dict keys $columns]
    set count [llength $names]
    set summary [open $file w]
    puts $summary [format "%-34s[string repeat { %12s} $count]" "" {*}$names]
    foreach {key label} {setup_slow {Setup, slow} hold_slow {Hold, slow} hold_fast {Hold, fast}} {
        foreach {index figure format} {1 {WNS (ns)} %12.3f 2 {TNS (ns)} %12.1f 0 endpoints %12d} {
            set values [lmap name $names {lindex [dict get $columns $name $key] $index}]
            puts $summary [format "%-34s[string repeat " $format" $count]" "$label $figure" {*}$values]
        }
    }
    foreach {section label} {{max slew} {Slew violators}
                             {max capacitance} {Capacitance violators}
                             {max fanout} {Fanout violators}} {
        set values [lmap name $names {dict get $columns $name electrical $section}]
        puts $summary [format "%-34s[string repeat { %12d} $count]" $label {*}$values]
    }
    puts $summary [format "%-34s[string repeat { %12d} $count]" Instances {*}$instances]
    puts $summary ""
    close $summary
}
