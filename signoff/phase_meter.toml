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
extra_rules = false

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/final/phase_meter.def"
gds   = "$layout/final/phase_meter.gds"
