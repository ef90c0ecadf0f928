# ------------------------------------------------------------------
# axis_bad.sdc                Partition constraints naming a lost port
# ------------------------------------------------------------------

source flow/axis/flow.sdc

set_output_delay 4.0 -clock clk [get_ports word_stale]
