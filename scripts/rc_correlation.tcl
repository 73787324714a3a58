# Layer RC and net delay of the final layout against the flow's pre-route estimates
foreach file [list $::env(ODB_IN) $::env(SDC) $::env(LAYER_RC)] {
    if {![file isfile $file]} {
        puts "rc_correlation: FAIL $file is missing"
        exit 1
    }
}
source $::env(TECH_DIR)/setup.tcl
define_corners slow
foreach lib $liberty(slow) {
    read_liberty -corner slow $lib
}
read_db $::env(ODB_IN)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
set failures {}

# Extraction
# Segments stay unmerged and via resistance stays apart from the wires, so that each resistor lies on one layer.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -no_merge_via_res -max_res 0
# The timer sees the extraction only through a SPEF
write_spef $out_dir/layout.spef
read_spef $out_dir/layout.spef

# Extracted resistance and capacitance by layer, and the routed length of each net
# A resistor's capacitance is that of its far node, ground and coupling. Extraction gives ohms and fF.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set routed 0
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getBottomLayer] getUpperLayer]
            set length 1
        } else {
            set layer [$shape getTechLayer]
            set length [expr {double([$shape getLength]) / $dbu}]
            set routed [expr {$routed + $length}]
        }
        set name [$layer getName]
        if {![info exists sum($name)]} {
            set sum($name) {0 0 0}
        }
        lassign $sum($name) total_length total_resistance total_capacitance
        set sum($name) [list [expr {$total_length + $length}] [expr {$total_resistance + [$segment getResistance]}] \
            [expr {$total_capacitance + [$segment getCapacitance 0 1.0]}]]
    }
    set routed_length([$net getName]) $routed
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate

# Pre-route values
# Resistance in kohm/um (kohm a cut for vias) and capacitance in pF/um, as set_layer_rc takes them
set table [open $::env(LAYER_RC)]
gets $table
set layers {}
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] layer resistance capacitance
    set planned($layer) [list $resistance $capacitance]
    lappend layers $layer
}
close $table

# Longest signal nets with one driver, by routed length
set candidates {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || ![info exists routed_length([$db_net getName])]} {
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend drivers [sta::get_port_pin $port]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [sta::get_port_pin $port]
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
        continue
    }
    lappend candidates [list $routed_length([$db_net getName]) [get_full_name $net] $drivers $loads]
}

# Worst wire delay from the driver to any load of a net, in ns
proc wire_delay {entry} {
    lassign $entry length name driver loads
    set worst ""
    foreach edge {rise fall} {
        set start [get_property $driver arrival_max_$edge]
        foreach load $loads {
            set end [get_property $load arrival_max_$edge]
            if {[string is double -strict $start] && [string is double -strict $end] && abs($end) < 1e6} {
                set delay [expr {$end - $start}]
                if {$worst eq "" || $delay > $worst} {
                    set worst $delay
                }
            }
        }
    }
    return $worst
}

# Extracted delays of the longest nets that carry timing
# Tie nets are among the longest but hold a constant, so they are passed over.
# Pin properties need a timed graph, which the first report builds.
report_worst_slack -max
set count $::env(NETS)
set longest {}
set extracted {}
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set delay [wire_delay $entry]
    if {$delay ne "" && $delay > 0} {
        lappend longest $entry
        lappend extracted $delay
    }
    if {[llength $longest] == $count} {
        break
    }
}
if {[llength $longest] < $count} {
    puts "rc_correlation: FAIL only [llength $longest] timed signal nets"
    exit 1
}

# The same nets on the placement and global-route estimates
source $::env(TECH_DIR)/layer_rc.tcl
estimate_parasitics -placement
set placement [lmap entry $longest {wire_delay $entry}]
estimate_parasitics -global_routing
set global_route [lmap entry $longest {wire_delay $entry}]

# Layer table
set layer_rows {}
set report [open $out_dir/layer_rc.tsv w]
puts $report "layer\twire_um_or_vias\tplanned_r\textracted_r\tr_error_pct\tplanned_c\textracted_c\tc_error_pct"
foreach layer $layers {
    lassign $planned($layer) planned_r planned_c
    if {![info exists sum($layer)]} {
        puts $report "$layer\t0\t$planned_r\t-\t-\t$planned_c\t-\t-"
        lappend layer_figures "$layer no signal wire"
        set shown_c $planned_c
        if {$shown_c eq ""} {
            set shown_c -
        }
        lappend layer_rows [list $layer 0 $planned_r - - $shown_c - - "no signal wire"]
        continue
    }
    lassign $sum($layer) length resistance capacitance
    set extracted_r [expr {$resistance / $length / 1000}]
    set r_error [expr {100 * ($planned_r - $extracted_r) / $extracted_r}]
    set line "$layer\t[format %.1f $length]\t$planned_r\t[format %.4e $extracted_r]\t[format %.1f $r_error]"
    set figure "$layer R [format %+.1f $r_error]%"
    set row [list $layer [format %.0f $length] $planned_r [format %.4e $extracted_r] [format %+.1f $r_error]]
    set held [expr {abs($r_error) <= 5}]
    if {abs($r_error) > 5} {
        lappend failures "$layer resistance [format %.4e $planned_r] is [format %+.1f $r_error]% off the extracted [format %.4e $extracted_r]"
    }
    if {$planned_c ne ""} {
        set extracted_c [expr {$capacitance / $length / 1000}]
        set c_error [expr {100 * ($planned_c - $extracted_c) / $extracted_c}]
        append line "\t$planned_c\t[format %.4e $extracted_c]\t[format %.1f $c_error]"
        append figure " C [format %+.1f $c_error]%"
        lappend row $planned_c [format %.4e $extracted_c] [format %+.1f $c_error]
        set held [expr {$held && abs($c_error) <= 5}]
        if {abs($c_error) > 5} {
            lappend failures "$layer capacitance [format %.4e $planned_c] is [format %+.1f $c_error]% off the extracted [format %.4e $extracted_c]"
        }
    } else {
        append line "\t-\t-\t-"
        lappend row - - -
    }
    puts $report $line
    lappend layer_figures $figure
    lappend layer_rows [lappend row [expr {$held ? "held" : "missed"}]]
}
close $report

# Net delay table and its statistics
set report [open $out_dir/net_delay.tsv w]
puts $report "net\trouted_um\textracted_ns\tplacement_ns\tglobal_route_ns"
set errors(placement) {}
set errors(global_route) {}
set delay_rows {}
set untimed 0
foreach entry $longest ext $extracted place $placement route $global_route {
    lassign $entry length name
    puts $report "$name\t[format %.1f $length]\t$ext\t$place\t$route"
    if {$place eq "" || $route eq ""} {
        incr untimed
        continue
    }
    lappend errors(placement) [expr {100 * abs($place - $ext) / $ext}]
    lappend errors(global_route) [expr {100 * abs($route - $ext) / $ext}]
}
close $report
if {$untimed} {
    lappend failures "$untimed of the $count nets have no wire delay in an estimate"
}
foreach estimate {placement global_route} {
    if {![llength $errors($estimate)]} {
        lappend failures "no net has a wire delay for the $estimate estimate"
        continue
    }
    set sorted [lsort -real $errors($estimate)]
    set total 0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $sorted]}]
    set percentile [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
    set within 0
    foreach value $sorted {
        if {$value <= 10} {
            incr within
        }
    }
    set share [expr {100.0 * $within / [llength $sorted]}]
    lappend delay_figures [format "%s mean %.1f%%, %.1f%% of the nets within 10%%" $estimate $mean $share]
    lappend delay_rows [list [dict get {placement Placement global_route "Global route"} $estimate] \
        [llength $sorted] [format %.1f $mean] [format %.1f $share] \
        [format %.1f $percentile] [expr {$mean <= 5 && $share >= 95 ? "held" : "missed"}]]
    if {$mean > 5} {
        lappend failures [format "%s estimate of net delay is %.1f%% off on average" $estimate $mean]
    }
    if {$share < 95} {
        lappend failures [format "%s estimate of net delay is within 10%% on %.1f%% of the nets, fewer than 95%%" \
            $estimate $share]
    }
}

set figures "layers: [join $layer_figures {, }]; $count longest nets: [join $delay_figures {, }]"
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# Committed form of the report
# reStructuredText simple table from a header and rows of equal length
proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [list $header {} {*}$rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "not named"}]
set form_file [expr {[info exists ::env(FORM_OUT)] ? $::env(FORM_OUT) : "$out_dir/layer_rc_correlation.rst"}]
file mkdir [file dirname $form_file]
set form [open $form_file w]
puts $form "Layer RC correlation"
puts $form "===================="
puts $form ""
puts $form "Generated by scripts/rc_correlation.tcl (make rc-correlation) from run $run, database"
puts $form "$::env(ODB_IN), with the layer RC table flow/tech/layer_rc.tsv. Regenerate it with"
puts $form "make reports RUN=NAME rather than edit it."
puts $form ""
puts $form "Every estimate before routing takes its wire resistance and capacitance per um from the"
puts $form "layer RC table. The routed layout is extracted with the kit's nominal rules, segment by"
puts $form "segment, and each layer's totals over its signal and clock wires give the extracted"
puts $form "figures per um (per cut for vias). A layer holds when the table is within 5% of both."
puts $form ""
puts $form [rst_table {Layer "Wire (um) or cuts" "R table (kohm/um)" "R extracted" "R error (%)" \
    "C table (pF/um)" "C extracted" "C error (%)" Result} $layer_rows]
puts $form ""
puts $form "The $count longest signal nets with one driver, by routed length, are timed at the slow"
puts $form "corner on the extracted parasitics, and again on the placement and the global-route"
puts $form "estimates of the same database. The error of a net is the distance of its estimated"
puts $form "worst wire delay, from driver to any load, from the extracted one, relative to the"
puts $form "extracted one. An estimate holds when the mean error is at most 5% and 95% of the nets"
puts $form "are within 10%."
puts $form ""
puts $form [rst_table {Estimate Nets "Mean error (%)" "Within 10% (%)" "95th percentile (%)" Result} $delay_rows]
puts $form ""
puts $form "Result: $verdict."
close $form

foreach failure $failures {
    puts "miss: $failure"
}
if {[llength $failures]} {
    puts "rc_correlation: FAIL $figures"
    exit 1
}
puts "rc_correlation: PASS $figures"
