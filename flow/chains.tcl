# Chains of rebuffer cells
# repair_timing -setup can string dozens of buffers in series into one input of a gate, each driving
# the next alone, and then fail on the path that it lengthened. In run R10's final layout 32 chains of
# three or more such buffers held 293 cells. One of 30 and one of 24 sg13g2_buf_1, a few um apart,
# lay in series ahead of u_databuf.read_stage_whole and took 6.4 ns of its path at slow (slack -2.50
# ns on nominal extraction), and 276 of the 561 failing endpoints had such a chain on their worst path
# (run record R11). Three buffers in series that each drive only the next do not drive a long wire,
# which repair_design buffers under its own names, so in every such chain of rebuffer cells all but
# the last buffer go, and the repair that follows sees the gate again. The last one stays, since it
# can be a strong buffer that drives a whole fanout tree: removing it too put 1 ns on about 100
# endpoints of R10's routed database.

# The chains of at least min_length rebuffer cells, each a list of instance names from its driver side;
# every cell but the last drives the next alone
proc rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set next [dict create]
    set is_rebuffer [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match rebuffer* $name] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![$inst isDoNotTouch]} {
            dict set is_rebuffer $name 1
        }
    }
    foreach name [dict keys $is_rebuffer] {
        set inst [$block findInst $name]
        set out "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {$out eq "NULL" || [llength [$out getBTerms]] > 0 || [$out isDoNotTouch]} {
            continue
        }
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength $loads] == 1 && [dict exists $is_rebuffer [lindex $loads 0]]} {
            dict set next $name [lindex $loads 0]
        }
    }
    set followers [dict create]
    dict for {name load} $next {
        dict set followers $load 1
    }
    set chains {}
    dict for {name load} $next {
        if {[dict exists $followers $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend chains $chain
        }
    }
    return $chains
}

# Removes every chain of at least min_length rebuffer cells and writes what it did to
# REPORT_DIR/<stage>_chains.txt, with the chains that remove_buffers left, since it skips some cells.
# remove_buffers with no argument would strip every buffer, the clock trees too, so it is called only
# with names that exist.
proc remove_rebuffer_chains {stage min_length} {
    set block [ord::get_db_block]
    set before [setup_figures]
    set chains [rebuffer_chains $min_length]
    set names [concat {*}[lmap chain $chains {lrange $chain 0 end-1}]]
    set lengths [lsort -integer -decreasing [lmap chain $chains {llength $chain}]]
    if {[llength $names] > 0} {
        set insts [lmap name $names {$block findInst $name}]
        if {"NULL" in $insts} {
            error "chains: an instance of a chain is missing"
        }
        remove_buffers {*}$names
    }
    set left [rebuffer_chains $min_length]
    set after [setup_figures]
    file mkdir $::env(REPORT_DIR)
    set report [open $::env(REPORT_DIR)/${stage}_chains.txt w]
    puts $report [format "%-8s chains of at least %d rebuffer cells: %d with %d cells, longest %s" \
        $stage $min_length [llength $chains] [llength $names] [join [lrange $lengths 0 9] ", "]]
    puts $report [format "%-8s setup WNS %.3f ns, TNS %.1f ns before; %.3f ns, %.1f ns after; chains left %d" \
        $stage {*}$before {*}$after [llength $left]]
    close $report
    set report [open $::env(REPORT_DIR)/${stage}_chains.txt]
    puts [read $report]
    close $report
}
