# ------------------------------------------------------------------
# phase_meter_drc.toml        Top's DRC with the kit's extra rules
# ------------------------------------------------------------------
# Run alone, with --only drc and an output folder of its own, on the
# layout that the top hands off. The extra rules take hours on the
# top's area, hence the patience.

include  = "signoff/phase_meter.common.toml"
patience = 12

[vars]
layout = "build/phase_meter"

[decks]
extra_rules = true

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/straps/phase_meter.def"
gds   = "$layout/straps/phase_meter.gds"
