# ------------------------------------------------------------------
# axis_drc.toml               Partition's DRC with the kit's extra rules
# ------------------------------------------------------------------
# Run alone, with --only drc and an output folder of its own, on the
# filled partition that is handed off. The top's run takes the
# partition as a black box, so the extra rules reach the partition's
# contents only here.

include = "signoff/axis.toml"

[decks]
extra_rules = true
