# Insertion delay, skew and clock-pin slew of the final layout, in one mode at every corner
foreach file [list $::env(ODB_IN) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} {
        puts "clock_tree: FAIL $file is missing"
        exit 1
    }
}
source $::env(TECH_DIR)/setup.tcl
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_IN)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# Clock-path slew limits, noted as the SDC sets them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits $args
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode [file rootname [file tail $::env(SDC)]]

# Latencies are measured without the OCV derates, which would add their own spread
unset_timing_derate

# Pins of each clock tree, from the clock port through buffers, inverters and gates to the register clock pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pending [get_property $clock sources]
    set pins($name) $pending
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins($name) $load
            set cell [get_cells -of_objects $load]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend pins($name) $output
                lappend pending $output
            }
        }
    }
    set pins($name) [lsort -unique $pins($name)]
}

# Limit of each clock
# A limit on no clock in particular binds every clock.
foreach clock [all_clocks] {
    set limit([get_name $clock]) ""
}
foreach arguments $clock_path_limits {
    set value [lindex [lsearch -all -inline -regexp $arguments {^[0-9.]+$}] 0]
    set objects [lindex $arguments end]
    foreach clock [expr {[llength [get_clocks -quiet $objects]] ? [get_clocks $objects] : [all_clocks]}] {
        set limit([get_name $clock]) $value
    }
}

# Figures by clock and corner
set report [open $::env(REPORT_OUT) w]
puts $report "mode\tclock\tcorner\tinsertion_min_ns\tinsertion_max_ns\tskew_ns\ttree_pins\tworst_slew_ns\tworst_slew_pin\tlimit_ns"
set over 0
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $corners {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> first last skew]} {
            puts "clock_tree: FAIL no latency for $name at $corner in mode $mode"
            exit 1
        }
        set scene [sta::find_scenes_matching $corner]
        set worst 0
        set worst_pin ""
        foreach pin $pins($name) {
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge $scene max 0 4]
                    if {$slew > $worst} {
                        set worst $slew
                        set worst_pin [get_full_name $pin]
                    }
                    if {$limit($name) ne "" && $slew > $limit($name)} {
                        incr over
                        lappend lines "$mode $corner [get_full_name $pin] $slew ns over $limit($name) ns"
                    }
                }
            }
        }
        set count [llength $pins($name)]
        puts $report "$mode\t$name\t$corner\t$first\t$last\t$skew\t$count\t$worst\t$worst_pin\t$limit($name)"
        puts [format "%s %s %s: insertion %.3f to %.3f ns, skew %.3f ns, worst slew %.3f ns of %d tree pins, limit %s" \
            $mode $name $corner $first $last $skew $worst $count [expr {$limit($name) eq "" ? "none" : "$limit($name) ns"}]]
    }
}
close $report

foreach line [lrange $lines 0 19] {
    puts "over: $line"
}
if {$over} {
    puts "clock_tree: FAIL mode $mode, $over clock-tree pin slews over the SDC's clock-path limit"
    exit 1
}
set limits [expr {[llength $clock_path_limits] ? "every clock-tree pin within the clock-path limit" : "the SDC sets no clock-path limit"}]
puts "clock_tree: PASS mode $mode, $limits"
