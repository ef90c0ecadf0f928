# ------------------------------------------------------------------
# straps.tcl                  Supply straps extended to the die edge
# ------------------------------------------------------------------
# A metal-only ECO on the final database. Every TopMetal2 strap of
# VDD and VSS, and its pin shape, is drawn out from the core edge to
# the die edge, so that the chip's grid can meet it end-on. Strap ends
# at the converter's keep-out ring stay where they are.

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

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
