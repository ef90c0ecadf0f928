# ------------------------------------------------------------------
# phase_meter.common.toml     Top-level settings of every layout
# ------------------------------------------------------------------

include = "signoff/phase_meter.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/phase_meter.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/phase_meter.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name    = "beat_converter"
lef     = "views/beat_converter.lef"
gds     = "build/converter/beat_converter.gds"
netlist = "views/beat_converter.cdl"
lib     = { slow = "views/beat_converter_slow.lib", typical = "views/beat_converter_typ.lib", fast = "views/beat_converter_fast.lib" }
model   = ["tb/beat_stimulus_pkg.sv", "tb/beat_converter_model.sv"]


# ------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------
[[timing.analog_port]]
name   = ["beat_p*", "beat_n*"]
reason = "converter inputs, wired straight to the macro's analog pins"

[[crossing]]
scheme = "synchroniser"
from   = ["strobe"]
reason = "position strobe from the stage controller, asynchronous to clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "hardware reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every flip-flop takes its reset straight from the pin, so no chain holds its own reset"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_axis*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow, which also rewires each partition's scan inputs; with scan_en at 0 a partition ignores them, which its timing view cannot show"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_axis*__lockup_*"]
reason = "lockup latches where a scan chain leaves one partition for the next, open while the clock is low"
