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
