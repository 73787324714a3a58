# Power grid: Metal1 rails and TopMetal1 straps, Metal5 straps over the SRAMs
source $::env(TECH_DIR)/setup.tcl
read_db $::env(ODB_IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip and stays empty.
# The rails climb straight to TopMetal1. Metal5 straps along the rails would leave rows without a via
# stack (PDN-0179), so outside the SRAMs Metal5 stays free for signals.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
    -offset [expr {$::env(TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4. VDDARRAY! covers only 18.9 um at one end of each
# macro, so the strap pitch stays below that, less one strap width.
define_pdn_grid -macro -name sram -cells $macro_cells -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
    -offset [expr {$::env(MACRO_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ODB_OUT)
