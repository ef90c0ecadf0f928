# ------------------------------------------------------------------
# phase_meter.toml            Top-level sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/phase_meter.common.toml"
patience = 3

[vars]
layout = "build/phase_meter"

# The top's area makes the extra rules run for over an hour; a release
# of over 10,000 cells leaves them out as well.
[decks]
density     = true
extra_rules = false

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/final/phase_meter.def"
gds   = "$layout/final/phase_meter.gds"

# ------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------
# Release 1.0's partition, as this layout merged it. Its own sign-off
# run was release-1.0's; build/signoff/axis now judges the filled
# partition, so this configuration's levels check reads another GDS.
[[macro]]
name   = "axis"
lef    = "build/axis/handoff/axis.lef"
gds    = "build/axis/final/axis.gds"
report = "build/signoff/axis/report.json"
lib    = { slow = "build/axis/handoff/axis_slow.lib", typical = "build/axis/handoff/axis_typ.lib", fast = "build/axis/handoff/axis_fast.lib" }
