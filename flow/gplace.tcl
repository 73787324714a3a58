# Global placement
source $::env(FLOW_DIR)/load.tcl
global_connect

# Partial blockages at the mouths of the strips beside the column
# Nets that leave the strips for the logic above the column turn at the strips' top ends, and the global
# router overflowed most in the gcells there. A blockage of MOUTH_DENSITY percent over MOUTH_HEIGHT um
# above each strip, MOUTH_REACH um wider than the strip on each side, leaves the placer fewer cells there.
if {$::env(MOUTH_HEIGHT) > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip [expr {round($::env(COLUMN_SIDE_STRIP) * $dbu)}]
    set reach [expr {round($::env(MOUTH_REACH) * $dbu)}]
    set height [expr {round($::env(MOUTH_HEIGHT) * $dbu)}]
    set mouths 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] != [$core yMin] || [$box xMax] - [$box xMin] != $strip} {
            continue
        }
        set x0 [expr {max([$core xMin], [$box xMin] - $reach) / double($dbu)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $reach) / double($dbu)}]
        set y0 [expr {[$box yMax] / double($dbu)}]
        set y1 [expr {min([$core yMax], [$box yMax] + $height) / double($dbu)}]
        create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(MOUTH_DENSITY)
        puts "mouth blockage $x0 $y0 $x1 $y1 at $::env(MOUTH_DENSITY)%"
        incr mouths
    }
    if {$mouths == 0} {
        puts "gplace: FAIL no strip beside the column for the mouth blockages"
        exit 1
    }
}

set placement_options -routability_driven
if {$::env(GPL_TIMING_DRIVEN)} {
    # Timing-driven placement would keep its own repairs, which take out the SRAM hold cells as
    # buffers. Its sizing stays virtual here, and repair_design runs after placement.
    lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
global_placement -density $::env(PLACE_DENSITY) {*}$placement_options -pad_left 1 -pad_right 1

report_design_area

write_db $::env(ODB_OUT)
