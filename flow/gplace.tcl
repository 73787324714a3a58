# Global placement
source $::env(FLOW_DIR)/load.tcl
global_connect

set placement_options -routability_driven
if {$::env(GPL_TIMING_DRIVEN)} {
    # Timing-driven placement would keep its own repairs, which take out the SRAM hold cells as
    # buffers. Its sizing stays virtual here, and repair_design runs after placement.
    lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
global_placement -density $::env(PLACE_DENSITY) {*}$placement_options -pad_left 1 -pad_right 1

report_design_area

write_db $::env(ODB_OUT)
