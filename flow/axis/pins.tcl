# ------------------------------------------------------------------
# pins.tcl                    Partition pins on the south edge
# ------------------------------------------------------------------
# Every pin faces the top's logic to the south. The pin placer then
# orders them along the edge by the placed logic.

set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
