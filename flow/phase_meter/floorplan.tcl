# ------------------------------------------------------------------
# floorplan.tcl               Top partitions, converter and buffers
# ------------------------------------------------------------------
# The four partitions stand in a row along the north edge, u_axis0
# in the west, with their pins facing the top logic to the south.
# The converter is centered on the south edge inside a keep-out ring.
# The capture buffers lie in the south-east beside the east pins,
# their pins facing the capture logic north of them.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc macro_size { inst } {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc blockage { block x0 y0 x1 y1 } {
    odb::dbBlockage_create $block [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
        [$block micronsToDbu $x1] [$block micronsToDbu $y1]
}

set halo    10.0
set channel 30.24
set keepout 30.0

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "axis" } {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if { [llength $partitions] != 4 } {
    utl::error FLW 931 "expected four axis partitions, found [llength $partitions]"
}

lassign [macro_size [lindex $partitions 0]] part_w part_h
set row_w  [expr { 4 * $part_w + 3 * $channel }]
set x      [expr { $core_x0 + floor(($core_x1 - $core_x0 - $row_w) / 2 / 0.48) * 0.48 }]
set part_y [expr { $core_y1 - $part_h }]
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0
    set x [expr { $x + $part_w + $channel }]
}

# Channels between partitions hold no cells
foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
    set a [$left getBBox]
    set b [$right getBBox]
    odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$core yMax]
}
blockage $block $core_x0 [expr { $part_y - $halo }] $core_x1 $part_y

# ------------------------------------------------------------------
# Converter
# ------------------------------------------------------------------
# Centered on the south edge, on the 0.48 um track grid so that each
# of its Metal2 pins lies on a track, and one ring width above the core
# edge so that the keep-out ring lies inside the core.
set converter [$block findInst u_converter]
lassign [macro_size $converter] conv_w conv_h
set conv_x [expr { round(($core_x0 + $core_x1 - $conv_w) / 2 / 0.48) * 0.48 }]
set conv_y [expr { $core_y0 + 30.24 }]
place_macro -macro_name u_converter -location [list $conv_x $conv_y] -orientation R0

# The ring takes no cells, and no other net is routed over the ring or
# the converter. Metal2 stays open over the converter and across the
# north and south bands, where its own nets drop straight onto its pins
# from above and from the beat pins on the die edge below. Since Metal3
# is closed around it, no other net can reach that Metal2.
set ring_x0 [expr { $conv_x - $keepout }]
set ring_x1 [expr { $conv_x + $conv_w + $keepout }]
set ring_y1 [expr { $conv_y + $conv_h + $keepout }]
blockage $block $ring_x0 $core_y0 $ring_x1 $ring_y1

proc obstruct { block layer x0 y0 x1 y1 } {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
        [$block micronsToDbu $x1] [$block micronsToDbu $y1]
}
foreach layer {Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    obstruct $block $layer $ring_x0 0 $ring_x1 $ring_y1
}

# The beat inputs are analog and wired straight from pin to pin, so
# repair must not buffer them.
set_dont_touch [get_nets {beat_p* beat_n*}]
foreach layer {Metal1 Metal2} {
    obstruct $block $layer $ring_x0 0 $conv_x $ring_y1
    obstruct $block $layer [expr { $conv_x + $conv_w }] 0 $ring_x1 $ring_y1
}

# ------------------------------------------------------------------
# Capture buffers
# ------------------------------------------------------------------
# The banks sit near the east edge, east of the keep-out ring, one
# above the other with a band of capture logic between them. The
# lower bank is mirrored so that both face that band.
#
# A routing channel of 40.32 um is left between the banks and the east
# edge, inside their blockage. The band's read data climbs to the
# position pins above the upper bank, and with the banks against the
# edge it had only the 11 um strip beside them and one TopMetal1 track
# per column over the bank, where route-top-10 overflowed.
set banks {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if { [llength $banks] != 2 } {
    utl::error FLW 932 "expected two capture banks, found [llength $banks]"
}
set capture_band   120.96
set capture_channel 40.32
set bank_y $core_y0
foreach inst $banks orient {MX R0} {
    lassign [macro_size $inst] bank_w bank_h
    set bank_x [expr { floor(($core_x1 - $bank_w) / 0.48) * 0.48 - 1.92 - $capture_channel }]
    place_macro -macro_name [$inst getName] -location [list $bank_x $bank_y] -orientation $orient
    blockage $block [expr { $bank_x - $halo }] [expr { max($core_y0, $bank_y - $halo) }] \
        $core_x1 [expr { $bank_y + $bank_h + $halo }]
    set bank_y [expr { $bank_y + $bank_h + $capture_band }]
}

source flow/common/scan_replace.tcl
