# ------------------------------------------------------------------
# rows.tcl                    Rows cut a keep-out width from macros
# ------------------------------------------------------------------
# Rows end 30.24 um (eight rows, 63 sites) from the converter and the
# partitions, so the keep-out ring and the channels between partitions
# carry neither cells nor Metal1 rails. The capture banks are left out
# of that cut, because their read outputs may drive only 60 fF and
# their registers must stand close to the pins.

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
        lappend banks [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus UNPLACED
    }
}
cut_rows -halo_width_x 30.24 -halo_width_y 30.24

foreach bank $banks {
    lassign $bank inst status
    $inst setPlacementStatus $status
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
