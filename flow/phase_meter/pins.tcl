# ------------------------------------------------------------------
# pins.tcl                    Top pins by interface and edge
# ------------------------------------------------------------------
# The streams leave east toward the stage controller, the strobe and
# scan west. Clock and reset enter south, west of the converter.

set block     [ord::get_db_block]
set converter [$block findInst u_converter]
set box       [$converter getBBox]
set west_end  [ord::dbu_to_microns [$box xMin]]

set_io_pin_constraint -region right:* -pin_names {cfg_* rsp_* pos_*}
set_io_pin_constraint -region left:*  -pin_names {strobe scan_* test_mode}
set_io_pin_constraint -region bottom:[expr { $west_end - 240 }]-[expr { $west_end - 60 }] \
    -pin_names {clk rst_n}

# Beat inputs straight below the converter's own pins, so that each
# wire drops on one Metal2 track through the keep-out ring.
foreach iterm [$converter getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![string match beat_* $name] } {
        continue
    }
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
}
