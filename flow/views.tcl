# Hand-off views of one corner: parasitics, Liberty timing model, and the abstract LEF
# Each corner's model is written in a session that loads only that corner's libraries, because with
# several corners loaded the fast model takes the slow corner's delays and hides hold at the top.
if {![file isfile $::env(ODB_IN)]} {
    puts "views: FAIL $::env(ODB_IN) is missing"
    exit 1
}
source $::env(TECH_DIR)/setup.tcl
set corner $::env(CORNER)
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_db $::env(ODB_IN)
file mkdir $::env(VIEW_DIR)

# Parasitics of the corner
# The kit's extraction rules are nominal. Sign-off times the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times, so the views are scaled the same way.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set spef $::env(VIEW_DIR)/$::env(DESIGN)_$corner.spef
write_spef $spef
read_spef $spef

# Constraints without drivers
# write_timing_model counts a port's driving cell into every arc of the model, so the clock ports'
# sg13g2_buf_8 would be added twice at the top. The chip's own drivers take their place.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
}
puts "views: wrote the $corner model, scale $scale on the extracted capacitance"
