# ------------------------------------------------------------------
# pdn.tcl                     Partition power grid
# ------------------------------------------------------------------
# Metal1 rails drop straight from vertical TopMetal1 straps. Over
# each SRAM, horizontal Metal5 straps hang from the same TopMetal1
# straps and cross the macro's upright Metal4 supply pins. TopMetal1
# carries the partition's supply pins, which the top joins from
# TopMetal2.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.40 -offset 12.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
