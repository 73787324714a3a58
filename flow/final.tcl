# Fill, supplies and hand-off views
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/final_power.v
write_sdc -no_timestamp $::env(BUILD_DIR)/final.sdc
