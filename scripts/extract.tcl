# Parasitics of the final layout, extracted with the platform's rules at their nominal values
if {![file isfile $::env(ODB_IN)]} {
    puts "extract: FAIL $::env(ODB_IN) is missing"
    exit 1
}
source $::env(TECH_DIR)/setup.tcl
foreach lib $liberty(typ) {
    read_liberty $lib
}
read_db $::env(ODB_IN)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
