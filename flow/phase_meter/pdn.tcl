# ------------------------------------------------------------------
# pdn.tcl                     Top power grid and analog supply
# ------------------------------------------------------------------
# Metal1 rails drop from vertical TopMetal1 straps, crossed by
# horizontal TopMetal2 straps. Each partition's TopMetal1 supply pins
# are joined from TopMetal2, and the capture banks' Metal4 pins from
# Metal5 straps, as in the partition. The digital grid stops at the
# converter's keep-out ring, where the floorplan's obstructions hold it
# off. The first TopMetal2 straps lie above the band where the
# converter's ground is joined to the digital VSS.

add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VDD  -pin_pattern {^VDD!$}
add_global_connection -net VDD  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VSS  -pin_pattern {^VSS!$}
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.40 -offset 12.60
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 60.48 -offset 45.36
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Partitions and capture banks
# ------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells {axis} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
