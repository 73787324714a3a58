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

proc legalize {} {
    join_channel_groups
    detailed_placement -max_displacement {1000 200}
}
