# ------------------------------------------------------------------
# pins.tcl                    Top pins by interface and edge
# ------------------------------------------------------------------
# The streams leave east toward the stage controller, the strobe and
# scan west. Clock and reset enter south, west of the converter, and
# the beat inputs south, below the converter's analog pins.

set converter [[ord::get_db_block] findInst u_converter]
set box       [$converter getBBox]
set west_end  [ord::dbu_to_microns [$box xMin]]
set east_end  [ord::dbu_to_microns [$box xMax]]

set_io_pin_constraint -region right:*  -pin_names {cfg_* rsp_* pos_*}
set_io_pin_constraint -region left:*   -pin_names {strobe scan_* test_mode}
set_io_pin_constraint -region bottom:[expr { $west_end - 200 }]-[expr { $west_end - 40 }] \
    -pin_names {clk rst_n}
set_io_pin_constraint -region bottom:[expr { $west_end + 40 }]-[expr { $east_end - 40 }] \
    -pin_names {beat_p* beat_n*}
