# ------------------------------------------------------------------
# phase_meter_drc.toml        Top's DRC with the kit's extra rules
# ------------------------------------------------------------------
# Run alone, with --only drc and an output folder of its own, on the
# layout that the top hands off. The extra rules take hours on the
# top's area, hence the patience.

include  = "signoff/phase_meter.common.toml"
patience = 30

[vars]
layout = "build/phase_meter"

[decks]
density     = true
extra_rules = true

[files]
synth = "$layout/synth/phase_meter.v"
def   = "$layout/straps/phase_meter.def"
gds   = "$layout/straps/phase_meter.gds"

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
