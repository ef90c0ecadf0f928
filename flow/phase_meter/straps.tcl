# ------------------------------------------------------------------
# straps.tcl                  Supply straps extended to the die edge
# ------------------------------------------------------------------
# An ECO on the final database. Every TopMetal2 strap of VDD and VSS,
# and its pin shape, is drawn out from the core edge to the die edge,
# so that the chip's grid can meet it end-on. Strap ends at the
# converter's keep-out ring stay where they are. The converter's
# TopMetal1 supply straps are split in two, and decap cells and metal
# fill come last.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STRAPS_ODB) $::env(STRAPS_SDC)

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# New x span of a horizontal shape, or an empty list if it stays
proc extended_span { box } {
    global die core
    set x1 [$box xMin]
    set x2 [$box xMax]
    if { [$box getDX] <= [$box getDY] } {
        return {}
    }
    set new1 [expr { $x1 == [$core xMin] ? [$die xMin] : $x1 }]
    set new2 [expr { $x2 == [$core xMax] ? [$die xMax] : $x2 }]
    if { $new1 == $x1 && $new2 == $x2 } {
        return {}
    }
    return [list $new1 $new2]
}

# Straps
set straps 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" } {
                continue
            }
            set span [extended_span $box]
            if { $span == {} } {
                continue
            }
            set y1    [$box yMin]
            set y2    [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer [lindex $span 0] $y1 [lindex $span 1] $y2 $shape
            incr straps
        }
    }
}

# Pin shapes
set pins 0
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set span [extended_span $box]
            if { $span == {} } {
                continue
            }
            set box_layer [$box getTechLayer]
            set y1        [$box yMin]
            set y2        [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $box_layer [lindex $span 0] $y1 [lindex $span 1] $y2
            incr pins
        }
    }
}

puts "FIGURE straps_extended $straps"
puts "FIGURE strap_pins_extended $pins"

# ------------------------------------------------------------------
# Converter supply straps split in two
# ------------------------------------------------------------------
# Release 1.0 feeds each of the converter's VDDA and VSS pins by one
# TopMetal1 strap as wide as the pin (40 um) from the south die edge.
# The kit wants slits in TopMetal1 that is over 30 um wide in both
# directions, so each strap, and its pin shape on the die edge, becomes
# two legs of leg_width at the strap's outer edges. The legs end on the
# converter's pin, which is 10 um high, so no shape of the joined metal
# is over 30 um wide in both directions.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set leg_width  [$block micronsToDbu 18.0]
set pin_width  [$block micronsToDbu 40.0]

# The two legs' x spans of a 40 um shape that starts on the die's south
# edge, or an empty list for any other shape
proc split_span { box } {
    global die leg_width pin_width
    if { [$box yMin] != [$die yMin] || [$box getDX] != $pin_width } {
        return {}
    }
    set x1 [$box xMin]
    set x2 [$box xMax]
    return [list [list $x1 [expr { $x1 + $leg_width }]] [list [expr { $x2 - $leg_width }] $x2]]
}

set split 0
set gaps  {}
foreach name {VDDA VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if { [$box isVia] || [$box getTechLayer] != $top_metal1 } {
                continue
            }
            set legs [split_span $box]
            if { $legs == {} } {
                continue
            }
            set y1    [$box yMin]
            set y2    [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            foreach leg $legs {
                odb::dbSBox_create $swire $top_metal1 [lindex $leg 0] $y1 [lindex $leg 1] $y2 $shape
            }
            lappend gaps [list $name [lindex [lindex $legs 0] 1] $y1 [lindex [lindex $legs 1] 0] $y2]
            incr split
        }
    }
}

# Vias in the gaps
# The VSS join across the converter's ring lands on the VSS straps with
# an array of TopVia2 at a 2 um pitch, whose TopMetal1 pads stand 0.1 um
# apart. Those that fell in the gap between two legs would be left as a
# row of pads there, so they are removed; the rest still join each leg.
set gap_vias 0
foreach gap $gaps {
    lassign $gap name gap_x1 gap_y1 gap_x2 gap_y2
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if { ![$box isVia] } {
                continue
            }
            if { [$box xMax] > $gap_x1 && [$box xMin] < $gap_x2 && [$box yMax] > $gap_y1 && [$box yMin] < $gap_y2 } {
                odb::dbSBox_destroy $box
                incr gap_vias
            }
        }
    }
}

set split_pins 0
foreach name {VDDA VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if { [$box getTechLayer] != $top_metal1 } {
                continue
            }
            set legs [split_span $box]
            if { $legs == {} } {
                continue
            }
            set y1 [$box yMin]
            set y2 [$box yMax]
            set status [$bpin getPlacementStatus]
            odb::dbBox_destroy $box
            # Each leg keeps a pin of its own, so that the chip sees two
            # shapes where it saw one.
            odb::dbBox_create $bpin $top_metal1 [lindex [lindex $legs 0] 0] $y1 [lindex [lindex $legs 0] 1] $y2
            set second [odb::dbBPin_create $bterm]
            odb::dbBox_create $second $top_metal1 [lindex [lindex $legs 1] 0] $y1 [lindex [lindex $legs 1] 1] $y2
            $second setPlacementStatus $status
            incr split_pins
        }
    }
}

puts "FIGURE converter_straps_split $split"
puts "FIGURE converter_gap_vias_removed $gap_vias"
puts "FIGURE converter_strap_pins_split $split_pins"

# ------------------------------------------------------------------
# Decap cells and metal fill
# ------------------------------------------------------------------
# Fill goes on every layer outside the macros, in the converter's
# keep-out ring too, which bars only cells and signal wires. The
# converter's own outline gets none, with 3 um kept clear for the
# delivered macro's edge metal. The partitions bring their own
# TopMetal2 fill between the straps, so the top's is taken off them.
source flow/common/decap_fill.tcl
source flow/common/metal_fill.tcl

# Dense fill in the ring
# The converter's stub draws no metal, and it covers over a third of
# the 800 um window above it, so the ring is filled again on Metal1 to
# Metal5 with 5 um squares to bring that window to the kit's 25%.
set converter [[$block findInst u_converter] getBBox]
set ring      [$block micronsToDbu 30.0]
set ring_x0   [expr { [$converter xMin] - $ring }]
set ring_y0   [expr { max([$converter yMin] - $ring, [[$block getCoreArea] yMin]) }]
set ring_x1   [expr { [$converter xMax] + $ring }]
set ring_y1   [expr { [$converter yMax] + $ring }]
set lower_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend lower_layers [[ord::get_db_tech] findLayer $name]
}
set ring_cleared 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if { [$fill getTechLayer] in $lower_layers && [$rect xMin] >= $ring_x0 && [$rect xMax] <= $ring_x1 \
             && [$rect yMin] >= $ring_y0 && [$rect yMax] <= $ring_y1 } {
        odb::dbFill_destroy $fill
        incr ring_cleared
    }
}
density_fill -rules flow/phase_meter/fill_ring.json -area [list \
    [ord::dbu_to_microns $ring_x0] [ord::dbu_to_microns $ring_y0] \
    [ord::dbu_to_microns $ring_x1] [ord::dbu_to_microns $ring_y1]]
set ring_at_clock 0
foreach fill [$block getFills] {
    set rect  [$fill getRect]
    set layer [$fill getTechLayer]
    if { [$rect xMin] >= $ring_x0 && [$rect xMax] <= $ring_x1 && [$rect yMin] >= $ring_y0 && [$rect yMax] <= $ring_y1
             && [in_keep_out [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] } {
        odb::dbFill_destroy $fill
        incr ring_at_clock
    }
}
puts "FIGURE fill_ring_cleared $ring_cleared"
puts "FIGURE fill_ring_removed_at_clock $ring_at_clock"

set tm2_layer [[ord::get_db_tech] findLayer TopMetal2]
set margin    [$block micronsToDbu 3.0]
set quiet_x0  [expr { [$converter xMin] - $margin }]
set quiet_y0  [expr { [$converter yMin] - $margin }]
set quiet_x1  [expr { [$converter xMax] + $margin }]
set quiet_y1  [expr { [$converter yMax] + $margin }]
set partitions {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "axis" } {
        set box [$inst getBBox]
        lappend partitions [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
                                 [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
}
set quiet 0
set over_partitions 0
set kept  {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if { [$rect xMin] < $quiet_x1 && [$rect xMax] > $quiet_x0 && [$rect yMin] < $quiet_y1 && [$rect yMax] > $quiet_y0 } {
        odb::dbFill_destroy $fill
        incr quiet
        continue
    }
    if { [$fill getTechLayer] == $tm2_layer } {
        set covered 0
        foreach box $partitions {
            lassign $box x0 y0 x1 y1
            if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
                set covered 1
                break
            }
        }
        if { $covered } {
            odb::dbFill_destroy $fill
            incr over_partitions
            continue
        }
    }
    dict incr kept [[$fill getTechLayer] getName]
}
puts "FIGURE fill_removed_over_partitions $over_partitions"
puts "FIGURE fill_removed_at_converter $quiet"
dict for {layer count} $kept {
    puts "FIGURE fill_shapes_kept_$layer $count"
}

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
