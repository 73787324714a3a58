# Libraries, the stage's database, constraints and parasitic estimates
source $::env(TECH_DIR)/setup.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ODB_IN)

# The flow times the scan paths between flops in functional mode too, so that they get hold repair
set ::time_scan_paths 1
read_sdc $::env(SDC_FILE)

source $::env(TECH_DIR)/corner_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Setup repair with a cap
# A netlist far from closure would keep repair_timing busy for hours, so each stage repairs only its
# share of the violating endpoints, a few passes each, and writes WNS and TNS before and after.
proc setup_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc repair_setup_capped {stage endpoints passes {last_gasp 0}} {
    set before [setup_figures]
    set start [clock seconds]
    set options [list -repair_tns $endpoints -max_passes $passes -verbose]
    if {!$last_gasp} {
        lappend options -skip_last_gasp
    }
    repair_timing -setup {*}$options
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    set after [setup_figures]

    file mkdir $::env(REPORT_DIR)
    set report [open $::env(REPORT_DIR)/${stage}_repair.txt w]
    puts $report [format "%-8s %10s %12s" $stage wns_ns tns_ns]
    puts $report [format "%-8s %10.3f %12.1f" before {*}$before]
    puts $report [format "%-8s %10.3f %12.1f" after {*}$after]
    puts $report [format "repair_timing %.1f min on %s%% of the violating endpoints, %s passes each" \
        $minutes $endpoints $passes]
    close $report
    set report [open $::env(REPORT_DIR)/${stage}_repair.txt]
    puts [read $report]
    close $report
}

# Hold repair with the delay cells beside their loads
# repair_timing puts each delay cell midway between the driver and its loads, so on a long net the weak
# cell drives half the wire. On R18's layout three such cells on the input rn1_rxdat_flit[85] drove
# 0.13 to 0.26 pF of routed wire, 5.8 ns at the slow corner, where the placement estimate gave each a
# fraction of that (run record F9). Each new delay cell that stands farther than HOLD_CELL_REACH um
# from the centre of its loads moves there, and the repair runs once more for what the moves took
# back. The legalisation after the repair finds each cell a site.
proc move_hold_cells {old_cells} {
    set block [ord::get_db_block]
    set reach [expr {$::env(HOLD_CELL_REACH) * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getId]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads [[$iterm getInst] getLocation]
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads]))}]
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) > $reach} {
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

proc repair_hold_beside_loads {stage args} {
    set old_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set old_cells [$inst getId] 1
    }
    repair_timing -hold {*}$args -verbose
    set moved [move_hold_cells $old_cells]
    if {$moved > 0} {
        repair_timing -hold {*}$args -verbose
        incr moved [move_hold_cells $old_cells]
    }
    puts "$stage: $moved delay cells moved beside their loads"
}

# Channel groups of new cells
# Repair, tree and hold buffers join no group, so a buffer in a pin channel would be pushed out of it
# by legalisation. Before each legalisation every new cell that stands in a channel and whose loads all
# lie in that channel (a diode: whose net does) joins the channel's group. A new cell outside the
# column stays there even when it serves one channel alone, or a repair chain towards a channel would
# be pulled into it and leave its long wire unbuffered (run record P15). Cells in a channel that serve
# more are moved out.
proc channel_of_inst {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[regexp {ctx_[ab]} $name]} {
            return channel_0
        }
        if {[regexp {slice\D*(\d)} $name -> slice]} {
            return channel_[expr {$slice + 1}]
        }
    }
    return ""
}

proc join_channel_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    set boxes [dict create]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            dict set groups [$group getName] $group
            # Cells set beside an SRAM pin stand in the halo, just outside the region
            set box [lindex [$region getBoundaries] 0]
            set near [expr {10 * [$block getDbUnitsPerMicron]}]
            dict set boxes [$group getName] [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
        }
    }
    if {[dict size $groups] == 0} {
        return
    }
    set last [odb::dbIntProperty_find $block channel_groups_last_inst]
    if {$last eq "NULL"} {
        error "channel groups without the last instance of channel_groups.py"
    }
    set last [$last getValue]
    set joined 0
    while {1} {
        set round 0
        foreach inst [$block getInsts] {
            if {[$inst getId] <= $last || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set channels {}
            set outputs 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} {
                    continue
                }
                incr outputs
                if {[llength [$net getBTerms]] > 0} {
                    lappend channels ""
                }
                foreach load [$net getITerms] {
                    if {[$load getIoType] eq "INPUT"} {
                        lappend channels [channel_of_inst [$load getInst]]
                    }
                }
            }
            if {$outputs == 0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {[$other getInst] ne $inst} {
                            lappend channels [channel_of_inst [$other getInst]]
                        }
                    }
                }
            }
            set channels [lsort -unique $channels]
            if {[llength $channels] != 1 || [lindex $channels 0] eq ""} {
                continue
            }
            set channel [lindex $channels 0]
            lassign [dict get $boxes $channel] x0 y0 x1 y1
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                [dict get $groups $channel] addInst $inst
                incr round
            }
        }
        incr joined $round
        if {$round == 0} {
            break
        }
    }
    puts "$joined new cells joined the channel groups"
}

# Cells passing through a channel
# repair_design puts wire buffers on the straight line between a driver and its loads, and where
# that line crosses the column the legaliser drops them into a channel (E11's placement: 189 of the
# 192 cells in a channel with no pin neighbour in it). Their nets then leave by the mouths or cross a
# macro. Such a cell goes to the nearest place beside or above the column, towards its neighbours.
# Clock-tree cells stay, because moving one after the tree's repair would change its latency.
proc channel_boxes {} {
    set block [ord::get_db_block]
    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend pairs [channel_of_inst $inst] [$inst getBBox]
        }
    }
    set boxes [dict create]
    dict for {channel macros} $pairs {
        if {$channel eq "" || [llength $macros] != 2} {
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macros] lower upper
        dict set boxes $channel [list [expr {min([$lower xMin], [$upper xMin])}] [$lower yMax] \
            [expr {max([$lower xMax], [$upper xMax])}] [$upper yMin]]
    }
    return $boxes
}

proc clear_channels {} {
    if {!$::env(CHANNEL_PASS_CLEAR)} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [channel_boxes]
    if {[dict size $boxes] == 0} {
        return
    }
    # The buffer macros with their halo and cell-free strips
    set buffer_boxes [dict values [dict remove $boxes channel_0]]
    set margin [expr {($::env(MACRO_HALO) + $::env(COLUMN_SIDE_STRIP) + 2) * $dbu}]
    set left [expr {[tcl::mathfunc::min {*}[lmap b $buffer_boxes {lindex $b 0}]] - $margin}]
    set right [expr {[tcl::mathfunc::max {*}[lmap b $buffer_boxes {lindex $b 2}]] + $margin}]
    set sides [list $left]
    if {$::env(MACRO_COLUMN_SIDE) eq "centre"} {
        lappend sides $right
    }
    set top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }
    set top [expr {$top + 4 * $dbu}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set own ""
        dict for {channel box} $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set own $channel
            }
        }
        if {$own eq ""} {
            continue
        }
        # Pin neighbours, and whether one of them is in this channel or is one of its macros
        lassign [dict get $boxes $own] x0 y0 x1 y1
        set points {}
        set inside 0
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[[$neighbour getMaster] isBlock]} {
                    if {[channel_of_inst $neighbour] eq $own} {
                        set inside 1
                    }
                    continue
                }
                set box [$neighbour getBBox]
                set nx [expr {([$box xMin] + [$box xMax]) / 2}]
                set ny [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$nx >= $x0 - 10 * $dbu && $nx <= $x1 + 10 * $dbu && $ny >= $y0 - 10 * $dbu && $ny <= $y1 + 10 * $dbu} {
                    set inside 1
                }
                lappend points [list $nx $ny]
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    lappend points [list [$box xMin] [$box yMin]]
                }
            }
        }
        if {$inside || $clock || [llength $points] == 0} {
            continue
        }
        # West, east or above the column, whichever is nearest to the neighbours in all
        set best ""
        set mean_x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
        set candidates [list [list [expr {max($left, min($right, $mean_x))}] $top]]
        foreach side $sides {
            lappend candidates [list $side [expr {min($mean_y, $top)}]]
        }
        foreach candidate $candidates {
            lassign $candidate cx cy
            set cost 0
            foreach p $points {
                set cost [expr {$cost + abs($cx - [lindex $p 0]) + abs($cy - [lindex $p 1])}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $cx $cy]
            }
        }
        lassign $best cost cx cy
        set width [[$inst getMaster] getWidth]
        set cx [expr {$cx == $left ? $cx - $width : $cx}]
        $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
        incr moved
    }
    puts "$moved cells passing through a pin channel moved beside or above the column"
}

proc legalize {} {
    join_channel_groups
    clear_channels
    detailed_placement -max_displacement {1000 200}
}
