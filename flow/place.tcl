# Repair and legal placement
source $::env(FLOW_DIR)/load.tcl

# Legal placement before the repairs, so that they see each channel's cells spread in their channel
if {[llength [[ord::get_db_block] getRegions]] > 0} {
    legalize
}

# Buffering for a slew limit well below the kit's 2.5 ns
# repair_design buffers only to the limits it is given, and at the kit's own it left sg13g2_buf_1 trees
# driving 0.2 pF with 1.3 ns edges on the worst paths (run P5). The flow's own limit makes it size
# and split those nets, and sign-off still judges the kit's.
set_max_transition $::env(PLACE_MAX_SLEW) [current_design]
estimate_parasitics -placement
repair_design

# Setup repair
# The slow corner binds setup, so the repair against the worst of both corners is one at slow.
estimate_parasitics -placement
repair_setup_capped place $::env(PLACE_REPAIR_ENDPOINTS) $::env(PLACE_REPAIR_PASSES)

legalize

# Second repair on the legal placement
# Legalising after the first repair cost the worst path 0.6 ns (run P7). A repair of every failing
# endpoint on the legal cells, then a second legalisation, took P7 from -2.93 to -2.30 ns.
estimate_parasitics -placement
repair_setup_capped place_legal 100 $::env(PLACE_REPAIR_PASSES)
legalize

# Rebuffer chains
# The setup repair can string dozens of rebuffer cells along one side path and then fail on it. A
# chain of 55 was the worst path of one placement, at -1.49 ns. Every chain longer than
# PLACE_CHAIN_LIMIT is taken out and the failing endpoints are repaired once more, which took that
# placement to -0.41 ns (run record P11).
set block [ord::get_db_block]
set rebuffer_driver [dict create]
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set driver ""
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
    }
    dict set rebuffer_driver [$inst getName] $driver
}
set chained {}
dict for {name driver} $rebuffer_driver {
    set chain [list $name]
    while {[dict exists $rebuffer_driver $driver]} {
        lappend chain $driver
        set driver [dict get $rebuffer_driver $driver]
    }
    if {[llength $chain] > $::env(PLACE_CHAIN_LIMIT)} {
        lappend chained {*}$chain
    }
}
set chained [lsort -unique $chained]
puts "[llength $chained] of [dict size $rebuffer_driver] rebuffer cells in chains longer than $::env(PLACE_CHAIN_LIMIT)"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_setup_capped place_chains 100 $::env(PLACE_REPAIR_PASSES)
    legalize
}

# Last repair, with the last gasp
# The repairs above skip repair_timing's last gasp, which is slow on a netlist far from closure. Once
# few endpoints fail, one repair of all of them with it and ten passes took the first placement of the
# frozen RTL from -0.40 to -0.11 ns in under a minute (run record P11).
estimate_parasitics -placement
repair_setup_capped place_final 100 10 1
legalize
optimize_mirroring
check_placement -verbose

# Timing at placement
# SRAM inputs must keep hold at both corners with their delay cells
estimate_parasitics -placement
report_design_area
report_tns
report_wns
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"]
foreach scene {slow fast} {
    set report $::env(REPORT_DIR)/place_timing_$scene.txt
    report_checks -path_delay max -scenes $scene -format slack_only > $report
    report_checks -path_delay min -scenes $scene -format slack_only >> $report
    report_checks -path_delay min -to $sram_inputs -scenes $scene -format end -group_path_count 5 >> $report
}

report_checks -path_delay max -scenes slow -format end -group_path_count 40 > $::env(REPORT_DIR)/place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
    > $::env(REPORT_DIR)/place_setup_paths.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 40 > $::env(REPORT_DIR)/place_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/place_electrical.txt

write_db $::env(ODB_OUT)
