# ------------------------------------------------------------------
# phase_meter_straps.toml     Top after the supply-strap ECO
# ------------------------------------------------------------------

include  = "signoff/phase_meter.common.toml"
patience = 3

[vars]
layout = "build/phase_meter"

# The top's area makes the extra rules run for hours; a release of over
# 10,000 cells leaves them out as well. signoff/phase_meter_drc.toml
# runs them alone.
[decks]
density     = true
extra_rules = false

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/straps/phase_meter.def"
gds   = "$layout/straps/phase_meter.gds"

# ------------------------------------------------------------------
# ECO on the final layout
# ------------------------------------------------------------------
# The ECO draws the TopMetal2 supply straps and their pin shapes out to
# the die edge, splits the converter's TopMetal1 supply straps and
# their pins in two, and adds metal fill on Metal1 through TopMetal2.
# Every metal layer may therefore differ, and so may TopVia2, which
# loses the VSS join's vias that fell in the gaps between the legs. The
# goals below hold the wires: only VDD, VSS and VDDA may be redrawn. The
# other vias, the logic cells, the signal pins and the outline stay as
# the final layout holds them.
#
# The rows' free sites change from plain filler cells to decap cells,
# which is not a metal-only change: the kit's Activ density (AFil.g,
# 35% of the die, and AFil.g2, 25% of every 800 um window) can't be met
# with the plain fillers, whose Activ is about 21%. Both kinds are
# physical cells named FILLER_*, without a signal pin, so they are left
# out of the comparison, and the Activ, GatPoly, Cont and Metal1 that
# they draw differ on their sites alone. The Activ fill in the
# converter's keep-out ring is drawn in the GDS alone, outside every
# cell, and the database holds none.
[frozen]
start  = "$layout/final/phase_meter.def"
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

# The figure counts each redrawn supply net and the fill shapes as one
# net of their own: VDD, VSS, VDDA and the fill make four. No signal net
# may change.
[[goal]]
figure = "nets_rerouted"
max    = 4

# ------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------
# The filled partition's GDS is the very file that its own sign-off run
# judged, and that run's report shows its DRC and LVS.
[[macro]]
name   = "axis"
lef    = "build/axis/filled/handoff/axis.lef"
gds    = "build/axis/filled/axis.gds"
report = "build/signoff/axis/report.json"
lib    = { slow = "build/axis/filled/handoff/axis_slow.lib", typical = "build/axis/filled/handoff/axis_typ.lib", fast = "build/axis/filled/handoff/axis_fast.lib" }
