# Setup slack at the slow corner of one stage's database, for the margin table
source $::env(TECH_DIR)/setup.tcl
define_corners slow
foreach lib $liberty(slow) {
    read_liberty -corner slow $lib
}
read_db $::env(ODB_IN)

# Parasitics go in ahead of the SDC, whose port budgets read the mean clock arrival
set stage $::env(STAGE)
if {$stage eq "route"} {
    read_spef $::env(SPEF)
} elseif {$stage eq "groute"} {
    source $::env(TECH_DIR)/layer_rc.tcl
    estimate_parasitics -global_routing
} else {
    source $::env(TECH_DIR)/layer_rc.tcl
    estimate_parasitics -placement
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Routed: the worst endpoints with their clocks
set out [open $::env(SLACK_OUT) w]
if {$stage eq "route"} {
    set count $::env(ENDPOINTS)
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set clock [$path_end target_clk]
        set period [expr {$clock eq "NULL" ? "" : [get_property $clock period]}]
        set kind [expr {[[$path_end pin] is_top_level_port] ? "port" : "pin"}]
        lappend ends [list [get_property $path_end slack] [get_full_name [$path_end pin]] $kind $period]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        lassign $end slack name kind period
        puts $out "$name\t$kind\t$slack\t$period"
    }
} else {

    # Earlier stages: the slack at each routed endpoint
    # Pin properties need a timed graph, which the first report builds.
    report_worst_slack -max
    set names [open $::env(ENDPOINT_LIST)]
    while {[gets $names line] >= 0} {
        lassign [split $line "\t"] name kind
        set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        set slack [expr {[llength $object] == 1 ? [get_property $object slack_max] : "missing"}]
        puts $out "$name\t$kind\t$slack"
    }
    close $names
}
close $out
