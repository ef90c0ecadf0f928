# ------------------------------------------------------------------
# pins.tcl                    Top pins by interface and edge
# ------------------------------------------------------------------
# The streams leave east toward the stage controller, the strobe and
# scan west. Clock and reset enter south, west of the converter.

set block     [ord::get_db_block]
set converter [$block findInst u_converter]
set box       [$converter getBBox]
set west_end  [ord::dbu_to_microns [$box xMin]]

proc instance_box { block pattern } {
    foreach inst [$block getInsts] {
        if { [string match $pattern [$inst getName]] } {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $value
            }]
        }
    }
    utl::error FLW 981 "no instance matches $pattern"
}

# The position bus leaves above the upper capture bank and the
# configuration streams just under the partitions. With the
# position pins between the banks, the band's own wiring overflowed the
# router worse than the wires up the bank's east side do.
set halo 10.0
set upper_bank [instance_box $block u_capture.u_capture_ram1.*]
set partition  [instance_box $block u_axis0]
set bank_y1    [expr { [lindex $upper_bank 3] + $halo }]
set stream_y1  [expr { [lindex $partition 1] - $halo }]
set_io_pin_constraint -region right:$bank_y1-[expr { $stream_y1 - 250 }] -pin_names {pos_*}
set_io_pin_constraint -region right:[expr { $stream_y1 - 240 }]-$stream_y1 -pin_names {cfg_* rsp_*}
set_io_pin_constraint -region left:*  -pin_names {scan_* test_mode}
set_io_pin_constraint -region bottom:[expr { $west_end - 240 }]-[expr { $west_end - 60 }] \
    -pin_names {clk rst_n}

# Strobe on the west edge, 60 um under the partitions, where the
# synchronizer's fence is drawn around it.
place_pin -pin_name strobe -layer Metal3 -location [list 0 [expr { $stream_y1 - 50 }]] \
    -force_to_die_boundary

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
