# ------------------------------------------------------------------
# fill.tcl                    Decap cells and metal fill of the partition
# ------------------------------------------------------------------
# An ECO on the final database: decap cells in the plain fillers'
# sites, and fill on Metal1 to TopMetal2. The top's VDD and VSS straps
# cross the partition on TopMetal2, so its fill there keeps to the
# lanes between them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FILL_ODB) $::env(FILL_SDC)

source flow/common/decap_fill.tcl
source flow/common/metal_fill.tcl

# ------------------------------------------------------------------
# TopMetal2 fill between the top's straps
# ------------------------------------------------------------------
# The top places every partition at y = 1,145.34 um and draws 6 um
# straps across it at a pitch of 30.24 um, from y = 49.92 um on the
# die. In the partition's frame the first strap above its south edge
# starts at y = 23.46 um, and the one below ends at y = -0.78 um. Fill
# keeps 3 um from each strap (TM2Fil.c) and 5 um inside the outline,
# so that the top's own shapes beside the partition stay clear of it.
set tm2        [[ord::get_db_tech] findLayer TopMetal2]
set strap_base 23.46
set strap_w    6.00
set pitch      30.24
set clear      3.00
set inset      5.00
set tile_w     10.00
set tile_gap   3.00
set band_h     [expr { $pitch - $strap_w - 2 * $clear }]
set tile_h     [expr { ($band_h - $tile_gap) / 2 }]

set die    [$block getDieArea]
set die_w  [ord::dbu_to_microns [$die xMax]]
set die_h  [ord::dbu_to_microns [$die yMax]]
set tm2_fill 0
for { set band_y [expr { $strap_base - $pitch + $strap_w + $clear }] } { $band_y < $die_h } \
    { set band_y [expr { $band_y + $pitch }] } {
    foreach y0 [list $band_y [expr { $band_y + $tile_h + $tile_gap }]] {
        set y1 [expr { $y0 + $tile_h }]
        if { $y0 < $inset || $y1 > $die_h - $inset } {
            continue
        }
        for { set x0 $inset } { $x0 + $tile_w <= $die_w - $inset } { set x0 [expr { $x0 + $tile_w + $tile_gap }] } {
            odb::dbFill_create $block 0 0 $tm2 \
                [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
                [$block micronsToDbu [expr { $x0 + $tile_w }]] [$block micronsToDbu $y1]
            incr tm2_fill
        }
    }
}
puts "FIGURE fill_shapes_TopMetal2 $tm2_fill"

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
