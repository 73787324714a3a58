# Netlist into the database
source $::env(TECH_DIR)/setup.tcl

foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)

# Synthesis buffers go now, and repair_design buffers again once the cells have places
remove_buffers

write_db $::env(BUILD_DIR)/1_0_netlist.odb
