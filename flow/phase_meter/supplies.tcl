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
