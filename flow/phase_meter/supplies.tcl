# ------------------------------------------------------------------
# supplies.tcl                Converter supply straps from the south
# ------------------------------------------------------------------
# Runs after the grid is built, so that the grid does not clear them.

set block     [ord::get_db_block]
set converter [$block findInst u_converter]

# Each of the converter's VDDA and VSS pins gets a TopMetal1 strap as
# wide as the pin (40 um, above the 30 um and 0.053 x length that the
# drop limit asks for) down to a supply pin on the die edge.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDDA VSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $net_name]
    if { $bterm == "NULL" } {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    foreach iterm [$converter getITerms] {
        if { [[$iterm getMTerm] getName] != $net_name } {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set shape [$geometry getBox]
                [$converter getTransform] apply $shape
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                odb::dbSBox_create $wire $top_metal1 $x0 0 $x1 [$shape yMax] STRIPE
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_metal1 $x0 0 $x1 [$block micronsToDbu 2.0]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

# ------------------------------------------------------------------
# Ground joined in metal
# ------------------------------------------------------------------
# The digital grid stops at the ring, so the converter's VSS straps
# would stand apart from the digital VSS. A TopMetal2 strap across the
# ring's south band joins them to the nearest digital TopMetal1 VSS
# straps on both sides, with a via array at each crossing. The top's
# own TopMetal2 straps start above this band.
set core    [$block getCoreArea]
set box     [$converter getBBox]
set ring    [$block micronsToDbu 30.0]
set reach   [$block micronsToDbu 130.0]
set join_y0 [expr { [$core yMin] + [$block micronsToDbu 5.0] }]
set join_y1 [expr { $join_y0 + [$block micronsToDbu 20.0] }]
set join_x0 [expr { [$box xMin] - $ring - $reach }]
set join_x1 [expr { [$box xMax] + $ring + $reach }]

set ground [$block findNet VSS]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set via [[ord::get_db_tech] findVia TopVia2EWNS]
set crossings {}
foreach swire [$ground getSWires] {
    foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "TopMetal1" } {
            continue
        }
        set x0 [expr { max([$sbox xMin], $join_x0) }]
        set x1 [expr { min([$sbox xMax], $join_x1) }]
        set y0 [expr { max([$sbox yMin], $join_y0) }]
        set y1 [expr { min([$sbox yMax], $join_y1) }]
        if { $x1 - $x0 >= [$block micronsToDbu 2.0] && $y1 - $y0 >= [$block micronsToDbu 2.0] } {
            lappend crossings [list $x0 $y0 $x1 $y1]
        }
    }
}

set wire  [odb::dbSWire_create $ground ROUTED]
odb::dbSBox_create $wire $top_metal2 $join_x0 $join_y0 $join_x1 $join_y1 STRIPE
set pitch [$block micronsToDbu 2.0]
set edge  [$block micronsToDbu 1.0]
set vias 0
foreach crossing $crossings {
    lassign $crossing x0 y0 x1 y1
    for { set x [expr { $x0 + $edge }] } { $x <= $x1 - $edge } { incr x $pitch } {
        for { set y [expr { $y0 + $edge }] } { $y <= $y1 - $edge } { incr y $pitch } {
            odb::dbSBox_create $wire $via $x $y STRIPE
            incr vias
        }
    }
}
utl::info FLW 961 "VSS join: [llength $crossings] crossings, $vias vias"
