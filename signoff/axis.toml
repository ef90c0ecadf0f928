# ------------------------------------------------------------------
# axis.toml                   Partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/axis.limits.toml"
design  = "designs/axis.json"

[vars]
layout = "build/axis"

[files]
synth = "$layout/synth/axis.v"
def   = "$layout/filled/axis.def"
gds   = "$layout/filled/axis.gds"

[decks]
density = true

# ------------------------------------------------------------------
# Decap cells and fill on the final layout
# ------------------------------------------------------------------
# Fill is added to Metal1 through TopMetal2, so those layers may
# differ, and the goals below hold every wire. The vias, the logic
# cells and every pin stay as the final layout holds them.
#
# The rows' free sites change from plain filler cells to decap cells,
# which is not a metal-only change: the kit's Activ density (AFil.g,
# 35%) can't be met with the plain fillers, whose Activ is about 21%.
# Both kinds are physical cells named FILLER_*, without a signal pin,
# so they are left out of the comparison, and the Activ, GatPoly,
# Cont and Metal1 that they draw differ on their sites alone.
[frozen]
start  = "$layout/final/axis.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order",
          "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
except = ["FILLER_*"]
reason = "the plain filler cells are replaced by decap cells in the same free sites to meet the kit's Activ density"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The figure counts the fill shapes as one net of their own, so 1 means
# that no net of the design was rerouted.
[[goal]]
figure = "nets_rerouted"
max    = 1

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/axis.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/axis.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's memory and converter, needed by the top's bench, in which
# the partition is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name    = "beat_converter"
lef     = "views/beat_converter.lef"
gds     = "build/converter/beat_converter.gds"
netlist = "views/beat_converter.cdl"
lib     = { slow = "views/beat_converter_slow.lib", typical = "views/beat_converter_typ.lib", fast = "views/beat_converter_fast.lib" }
model   = ["tb/beat_stimulus_pkg.sv", "tb/beat_converter_model.sv"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Each partition port has 4.0 ns outside and 2.5 ns inside the
# 7.5 ns period, leaving 1.0 ns for setup, uncertainty and skew
# between the levels.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_write_data[24]", "reg_write_data[25]", "reg_write_data[26]", "reg_write_data[27]",
          "reg_write_data[28]", "reg_write_data[29]", "reg_write_data[30]", "reg_write_data[31]"]
reason = "the register port carries the configuration stream's 32-bit word, and no axis register or gain half is wider than 24 bits"
