# ------------------------------------------------------------------
# floorplan.tcl               Partition macros, halos and scan swap
# ------------------------------------------------------------------
# The SRAMs take the north part of the core and the logic the south,
# near the pins. The timestamp buffer lies along the north edge. The
# gain table lies below it across a channel, with its pins facing the
# filter logic to the south. Both are flush with the west edge, so the
# timestamp buffer's wires reach the logic through the channel and
# down past the east end of the gain table.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMax]]

proc find_macro { block master } {
    set found {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] == $master } {
            lappend found $inst
        }
    }
    if { [llength $found] != 1 } {
        utl::error FLW 921 "expected one $master, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size { inst } {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Halo and channel
set halo    10.0
set channel 40.32

# ------------------------------------------------------------------
# Timestamp buffer
# ------------------------------------------------------------------
set timestamp [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist]
lassign [macro_size $timestamp] timestamp_w timestamp_h
set timestamp_y [expr { $core_y - $timestamp_h }]
place_macro -macro_name [$timestamp getName] -location [list $core_x $timestamp_y] -orientation R0

# ------------------------------------------------------------------
# Gain table
# ------------------------------------------------------------------
set gain [find_macro $block RM_IHPSG13_1P_256x48_c2_bm_bist]
lassign [macro_size $gain] gain_w gain_h
set gain_y [expr { $timestamp_y - $channel - $gain_h }]
place_macro -macro_name [$gain getName] -location [list $core_x $gain_y] -orientation R0

# ------------------------------------------------------------------
# Placement blockages
# ------------------------------------------------------------------
# Hard halos keep cells off the macro edges. Between the halos the
# channel keeps about 20 um of rows, where the timestamp buffer's read
# and write registers sit right at its pins: its read outputs may
# drive only 60 fF, which a wire past the gain table exceeds.
foreach inst [list $timestamp $gain] {
    set box [$inst getBBox]
    set grow [$block micronsToDbu $halo]
    odb::dbBlockage_create $block \
        [expr { max([$box xMin] - $grow, [$core xMin]) }] \
        [expr { max([$box yMin] - $grow, [$core yMin]) }] \
        [expr { min([$box xMax] + $grow, [$core xMax]) }] \
        [expr { min([$box yMax] + $grow, [$core yMax]) }]
}

source flow/common/scan_replace.tcl
