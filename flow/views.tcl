# Hand-off views of the final layout: abstract LEF, and the Liberty timing model of one corner
# Each corner's model is written in a session that loads only that corner's libraries, because with
# several corners loaded the fast model takes the slow corner's delays and hides hold at the top.
foreach file [list $::env(ODB_IN) $::env(SPEF)] {
    if {![file isfile $file]} {
        puts "views: FAIL $file is missing"
        exit 1
    }
}
source $::env(TECH_DIR)/setup.tcl
set corner $::env(CORNER)
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
}
puts "views: wrote the $corner model"
