# Global routing and repair on routed estimates
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/chains.tcl
set block [ord::get_db_block]

# Reset trees
# Their dont_touch marks kept the placement and tree repairs off them. The repairs on the routed
# estimate, the antenna repair and the ECO stage may size them and put buffers and diodes on them
# (OpenDB refuses a new connection to a marked net), so the marks go here.
set unmarked 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr unmarked
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr unmarked
    }
}
puts "$unmarked dont_touch marks of the reset trees taken off"

# Antenna diodes at the SRAMs
# The router's antenna check sees a macro only through its LEF, so every SRAM input and every gate
# that an SRAM output drives gets a diode beside it before routing.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend protected [list $net $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend protected [list $net $load]
                }
            }
        }
    }
}
set count 0
foreach entry $protected {
    lassign $entry net iterm
    set box [$iterm getBBox]
    set cell [odb::dbInst_create $block $diode "sram_antenna_$count"]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
}
puts "$count antenna diodes beside the SRAM pins"
global_connect
legalize
check_placement

# Routing resources
# Metal2 carries the cells' pin access, so it gives up most of its capacity to the router's estimate
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# The run goes on past overflow, so that every later stage runs and the congestion map can be read
file mkdir $::env(REPORT_DIR)
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt
write_db $::env(BUILD_DIR)/5_0_routed.odb

# Repair on routed estimates
# Routes that turn round the macro column are far longer than their placement estimate, so slew and
# capacitance are repaired again on the routed estimate, to the kit's limits, and hold can be, because
# the clock routes move the SRAM clock pins. The placement stage's tighter slew limit kept
# repair_design busy for over 15 minutes here, against one minute at the kit's. Setup repair moves many
# more cells and is capped by GRT_REPAIR_ENDPOINTS. The repairs run outside incremental routing, in
# which repair_design stalled at 100,000 nets.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/groute_electrical_before.txt
foreach scene {slow fast} {
    set report $::env(REPORT_DIR)/groute_timing_before_$scene.txt
    report_checks -path_delay max -scenes $scene -format slack_only > $report
    report_checks -path_delay min -scenes $scene -format slack_only >> $report
}
repair_design
# Chains of rebuffer cells that the placement and tree repairs strung in series go before the setup
# repair, and those that it strings go after it (flow/chains.tcl).
if {$::env(GRT_CHAIN_LENGTH) > 0} {
    remove_rebuffer_chains groute_before $::env(GRT_CHAIN_LENGTH)
}
if {$::env(GRT_REPAIR_ENDPOINTS) > 0} {
    repair_setup_capped groute $::env(GRT_REPAIR_ENDPOINTS) $::env(GRT_REPAIR_PASSES)
}
if {$::env(GRT_CHAIN_LENGTH) > 0} {
    remove_rebuffer_chains groute_after $::env(GRT_CHAIN_LENGTH)
}
# Hold repair here finished in 7 minutes on the P9 placement (run P10) but made no progress in 70
# minutes on the frozen RTL's (run R3), so it runs only when GRT_HOLD_REPAIR is 1.
if {$::env(GRT_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
}
legalize
check_placement
write_db $::env(ODB_OUT)
