# ------------------------------------------------------------------
# phase_meter_straps.toml     Top after the supply-strap ECO
# ------------------------------------------------------------------

include  = "signoff/phase_meter.common.toml"
patience = 3

[vars]
layout = "build/phase_meter"

# The top's area makes the extra rules run for over an hour; a release
# of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/straps/phase_meter.def"
gds   = "$layout/straps/phase_meter.gds"

# ------------------------------------------------------------------
# ECO on the final layout
# ------------------------------------------------------------------
# Only the TopMetal2 supply straps and their pin shapes are drawn out to
# the die edge, so every other layer is compared. Cells, fill, the
# signal pins and the outline stay as the final layout holds them.
[frozen]
start  = "$layout/final/phase_meter.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order",
          "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2"]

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

# The figure counts the supply nets too: VDD and VSS are the two that the
# ECO redraws, and every layer that a signal net of the top uses is
# compared above.
[[goal]]
figure = "nets_rerouted"
max    = 2
