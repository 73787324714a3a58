# Libraries, the stage's database, constraints and parasitic estimates
source $::env(TECH_DIR)/setup.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(ODB_IN)

# The flow times the scan paths between flops in functional mode too, so that they get hold repair
set ::time_scan_paths 1
read_sdc $::env(SDC_FILE)

source $::env(TECH_DIR)/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
