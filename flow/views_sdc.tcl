# Hand-off constraints of one mode, with the port budgets resolved on the final layout
foreach file [list $::env(ODB_IN) $::env(SPEF) $::env(MODE_SDC)] {
    if {![file isfile $file]} {
        puts "views: FAIL $file is missing"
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

# The mode's own SDC, as sign-off reads it
# The budgets refer to the register whose clock arrives nearest the mean at every corner, which
# write_sdc keeps as the reference pin of each port delay.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "views: wrote [file tail $::env(SDC_OUT)]"
