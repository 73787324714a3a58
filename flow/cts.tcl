# Clock tree and timing repair
source $::env(FLOW_DIR)/load.tcl

# Trees for clk_core and clk_mem
# The kit's fanout limit of 8 binds the tree too, so leaves take at most eight sinks. Clock nets get
# no double-spacing rule, because repair_timing on such a tree can stop with ODB-0445. The SRAM clock
# pins and the clock gates form the macro tree of each clock, whose latency the builder balances
# against the register tree.
# SRAM clock pins
# With the SRAMs in the builder's macro tree, their branch crossed the macro column several times
# (run R3: one wire from the west to the east side of the column and back, and one buffer in the context
# channel driving three buffer macros over two macros), so on the routed estimate their clock came up
# to 1.7 ns later than the tree's own figure and hold at their inputs failed by 0.95 ns. The SRAM clock
# pins leave the root net before the tree is built. Afterwards each one gets a buffer of its own beside
# the pin, fed from the net that feeds the nearest leaf buffer of the register tree, so that it shares
# the registers' latency and its clock wire stays in its pin channel.
set block [ord::get_db_block]
set sram_clock_pins {}
if {$::env(CTS_SRAM_ON_LEAVES)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [llength [$net getBTerms]] == 0} {
                continue
            }
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "[llength $sram_clock_pins] SRAM clock pins taken off the root nets for the tree"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets

# Pin channels of the column
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set boxes [channel_boxes]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set by_channel [expr {$::env(CHANNEL_PASS_CLEAR) && [dict size $boxes] > 0}]

proc zone_of {inst} {
    global boxes margin by_channel
    if {!$by_channel} {
        return outside
    }
    if {[[$inst getMaster] isBlock]} {
        return [channel_of_inst $inst]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {channel channel_box} $boxes {
        lassign $channel_box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return $channel
        }
    }
    return outside
}

# Gated trees and the column
# The builder merges the macros, the side strips and the gaps between macro backs into one blockage,
# the whole column, so it puts no buffer in a pin channel. A gated tree of one channel then has its
# root beside or above the column, and its gate, a 1x cell that the builder moves among its registers,
# drives the wire there. From channel 3 that wire and the root's wires back in cross a macro on the
# placement estimate and turn round it when routed: in R8 the gate delay there grew from 0.36 to 0.50
# ns at the tree to 1.05 to 1.47 ns at global route, and 35 to 57 registers of each slot came 1.5 ns late
# (run record T3). So such a tree is moved into its channel, each buffer to the middle of the registers
# below it and each dummy load beside its driver, and every gate is set among the buffers that it
# drives, so that its input net takes the distance.
proc gated_tree_sinks {net move} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend points [list {*}$point [zone_of $inst]]
            continue
        }
        set out [$inst getFirstOutput]
        set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        if {$out_net eq "NULL" || [$out_net getITermCount] < 2} {
            lappend ::gated_tree_dummies $inst
            continue
        }
        set below [gated_tree_sinks $out_net $move]
        if {$move && [llength $below] > 0} {
            set x [expr {[tcl::mathop::+ {*}[lmap p $below {lindex $p 0}]] / [llength $below]}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $below {lindex $p 1}]] / [llength $below]}]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            incr ::gated_tree_moved
        }
        lappend points {*}$below
    }
    return $points
}

proc centre_on_loads {inst net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [lsearch -exact $::gated_tree_dummies [$iterm getInst]] >= 0} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
}

# Registers below a tree net, without the dummy loads
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$out getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Mean arrival at the registers of each gate, on the placement estimate
proc gate_means {} {
    estimate_parasitics -placement
    set means [dict create]
    foreach gate [[ord::get_db_block] getInsts] {
        set gclk [$gate findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
            continue
        }
        set arrivals [lmap iterm [tree_sinks [$gclk getNet]] {arrival $iterm}]
        if {[llength $arrivals] > 0} {
            dict set means [$gate getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
    }
    return $means
}

if {$::env(CTS_REBALANCE)} {
    set_propagated_clock [all_clocks]
    set means_before [gate_means]
}

set channel_trees 0
set gates_placed 0
set ::gated_tree_moved 0
if {$::env(CTS_LOCAL_GATED_TREES) && $by_channel} {
    foreach gate [$block getInsts] {
        set gclk [$gate findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
            continue
        }
        set net [$gclk getNet]
        set ::gated_tree_dummies {}
        set zones [lsort -unique [lmap p [gated_tree_sinks $net 0] {lindex $p 2}]]
        if {[llength $zones] == 1 && [lindex $zones 0] ne "outside"} {
            set ::gated_tree_dummies {}
            gated_tree_sinks $net 1
            incr channel_trees
            foreach dummy $::gated_tree_dummies {
                set driver [[[$dummy findITerm A] getNet] getFirstOutput]
                $dummy setLocation {*}[[$driver getInst] getLocation]
                $dummy setPlacementStatus PLACED
            }
        }
        set buffers_only 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                set buffers_only 0
            }
        }
        if {$buffers_only} {
            centre_on_loads $gate $net
            incr gates_placed
        }
    }
}
puts "$channel_trees gated trees moved into their channel ($::gated_tree_moved buffers), $gates_placed gates set among their buffers"

# Delay buffers that the moves made redundant
# The builder padded every other branch with delay buffers up to the latency of the slow gated trees
# (in R8 the register tree got 12 of them at its root, and most gates 7 to 17). The moved trees are
# now faster by as much as their wires lost, so each clock's target comes down by the largest gain,
# and delay buffers are taken out top down wherever every register below them can lose the stage.
# A register behind a moved gate can lose only what its own gate gained less than the largest gain.
proc gates_below {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates [$inst getName]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend gates {*}[gates_below [$out getNet]]
            }
        }
    }
    return $gates
}

proc reduction_below {net} {
    if {[dict exists $::reduction [$net getName]]} {
        return [dict get $::reduction [$net getName]]
    }
    set least $::target
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set gain [expr {[dict exists $::gains [$inst getName]] ? [dict get $::gains [$inst getName]] : 0.0}]
            set least [expr {min($least, max(0.0, $::target - $gain))}]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getITermCount] > 1} {
                set least [expr {min($least, [reduction_below [$out getNet]])}]
            }
        }
    }
    dict set ::reduction [$net getName] $least
    return $least
}

proc tree_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}
}

proc trim_load {iterm net removed} {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return
    }
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getITermCount] < 2} {
        return
    }
    set out_net [$out getNet]
    if {![string match delaybuf_* [$inst getName]]} {
        foreach load [tree_loads $out_net] {
            trim_load $load $out_net $removed
        }
        return
    }
    set stage [dict get $::stage_delays [$inst getName]]
    if {[reduction_below $out_net] - $removed < 0.5 * $stage} {
        foreach load [tree_loads $out_net] {
            trim_load $load $out_net $removed
        }
        return
    }
    set loads [tree_loads $out_net]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr ::trimmed
    foreach load $loads {
        trim_load $load $net [expr {$removed + $stage}]
    }
}

if {$::env(CTS_REBALANCE)} {
    set means_after [gate_means]
    set ::gains [dict create]
    dict for {gate before} $means_before {
        if {[dict exists $means_after $gate]} {
            dict set ::gains $gate [expr {$before - [dict get $means_after $gate]}]
        }
    }
    set ::stage_delays [dict create]
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            dict set ::stage_delays [$inst getName] [expr {[arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set root [$block findNet [get_full_name $source]]
            if {$root eq "NULL"} {
                continue
            }
            set gains_here [lmap gate [gates_below $root] {expr {[dict exists $::gains $gate] ? [dict get $::gains $gate] : 0.0}}]
            set ::target [tcl::mathfunc::max 0.0 {*}$gains_here]
            set ::reduction [dict create]
            set ::trimmed 0
            if {$::target >= 0.05} {
                foreach load [tree_loads $root] {
                    trim_load $load $root 0.0
                }
            }
            puts [format "%s: moved gated trees gained up to %.2f ns, %d delay buffers taken out" [get_name $clock] $::target $::trimmed]
        }
    }
}

# Tree nets: fanout and pin channels
# The builder holds its leaves to the cluster size but not its inner levels: each port's txdat tree
# had two buffers driving 16 buffers (runs R6 and E4), against the kit's fanout limit of 8. And a tree
# buffer whose loads lie in a pin channel and outside it, or in two channels, draws its net through a
# mouth or across a macro (E11: 114 such clock nets after the tree). Such a buffer gets copies on its
# own input net, with shares of at most eight loads, so every load keeps the same number of stages
# from the root. A buffer that drives sinks shares them out by channel and area, each copy at the
# centre of its share. A copy adds a load to the net above, so the passes repeat up the tree until
# nothing changes.
proc split_tree_net {net} {
    global fanout_limit
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } elseif {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0
    }
    # Only nets that reach sinks are shared out by channel. Inner nets keep their shares beside the
    # driver, so the branches above keep their balance.
    set zones [dict create]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend zones [expr {$leaf ? [zone_of [$iterm getInst]] : "outside"}] [list $x $y $iterm]
    }
    set count [tcl::mathop::+ {*}[lmap {zone loads} $zones {llength $loads}]]
    if {[dict size $zones] < 2 && $count <= $fanout_limit} {
        return 0
    }
    # The driver keeps a share of its own zone, or of the largest
    set own [expr {$leaf ? [zone_of $driver] : "outside"}]
    if {![dict exists $zones $own]} {
        set own [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $zones] 0]
    }
    set shares {}
    dict for {zone loads} $zones {
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {$zone eq $own && $group == 0} {
                continue
            }
            lappend shares $members
        }
    }
    set feed [[$driver findITerm A] getNet]
    set index 0
    foreach members $shares {
        set name "[$driver getName]_share[incr ::tree_shares]"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_share$::tree_shares"]
        $copy_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        if {$leaf} {
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        } else {
            $copy setLocation {*}[$driver getLocation]
        }
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $feed
        [$copy findITerm X] connect $copy_net
        incr index
    }
    return $index
}

set ::tree_shares 0
for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            incr added [split_tree_net $net]
        }
    }
    puts "tree pass $pass: $added buffer copies"
    if {$added == 0} {
        break
    }
}
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [lsearch -all -exact [lmap i [$net getITerms] {$i getIoType}] INPUT]] > $fanout_limit} {
        incr over
    }
}
puts "$::tree_shares copies of tree buffers, $over clock nets over $fanout_limit loads"
if {$::tree_shares > 0} {
    global_connect
}

# The leaf buffers of a root net's register tree: buffers, behind buffers only, that drive a flop's
# clock pin
proc register_leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set drives_flop 0
        foreach load [$out getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getSigType] eq "CLOCK" && [$master isSequential]} {
                set drives_flop 1
            }
        }
        if {$drives_flop} {
            lappend leaves $inst
        }
        lappend leaves {*}[register_leaf_buffers $out]
    }
    return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net that feeds the nearest
# leaf buffer, where that net has room under the fanout limit. The SRAM then sees the leaf's latency.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set dbu [$block getDbUnitsPerMicron]
set sram_clock_master [[ord::get_db] findMaster $clock_root_buffer]
set count 0
foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach leaf [register_leaf_buffers [$block findNet $root_name]] {
        lassign [$leaf getLocation] lx ly
        lappend candidates [list [expr {abs($lx - $px) + abs($ly - $py)}] $leaf]
    }
    set parent ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance leaf
        set feed [[$leaf findITerm A] getNet]
        # getITermCount counts the driver too
        if {[$feed getITermCount] - 1 < $fanout_limit} {
            set parent $feed
            break
        }
    }
    if {$parent eq ""} {
        error "no register-tree net of $root_name with room for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buf_$count"]
    set pin_net [odb::dbNet_create $block "sram_clock_net_$count"]
    $pin_net setSigType CLOCK
    $buffer setLocation $px [expr {$py < ([[[$iterm getInst] getBBox] yMin] + [[[$iterm getInst] getBBox] yMax]) / 2 \
        ? [[[$iterm getInst] getBBox] yMin] - [$sram_clock_master getHeight] - 2 * $dbu \
        : [[[$iterm getInst] getBBox] yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    puts [format "%s/%s: buffer on %s, beside the leaf buffer %s %.1f um from the pin" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] [$leaf getName] [expr {$distance / double($dbu)}]]
    incr count
}
if {$count > 0} {
    global_connect
    legalize
}

# Port budgets count from the tree's mean arrival, so the constraints are read again now
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Timing before repair
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)
report_clock_skew > $::env(REPORT_DIR)/cts_skew_tree.txt
write_db $::env(BUILD_DIR)/4_0_tree.odb
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only > $::env(REPORT_DIR)/cts_tree_timing_$scene.txt
    report_checks -path_delay min -scenes $scene -format slack_only >> $::env(REPORT_DIR)/cts_tree_timing_$scene.txt
}

# Setup and hold repair
# Hold is repaired even where setup fails, because the netlist still misses setup by far and the
# hold delay at the SRAM inputs must be in place whatever the logic becomes.
repair_setup_capped cts $::env(CTS_REPAIR_ENDPOINTS) $::env(CTS_REPAIR_PASSES)
repair_hold_beside_loads cts -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
legalize
check_placement

# Timing after the tree
estimate_parasitics -placement
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"]
foreach scene {slow fast} {
    set report $::env(REPORT_DIR)/cts_timing_$scene.txt
    report_checks -path_delay max -scenes $scene -format slack_only > $report
    report_checks -path_delay min -scenes $scene -format slack_only >> $report
    report_checks -path_delay min -to $sram_inputs -scenes $scene -format end -group_path_count 5 >> $report
}
report_clock_skew > $::env(REPORT_DIR)/cts_skew.txt
report_clock_latency -include_internal_latency > $::env(REPORT_DIR)/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
    > $::env(REPORT_DIR)/cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/cts_electrical.txt
report_design_area

write_db $::env(ODB_OUT)
