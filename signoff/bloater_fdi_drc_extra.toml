# The kit's extra rule decks on the 84 MHz layout, run once on a release GDS
# with `make drc-extra` (signoff run ... --only drc). The main configuration
# leaves them out, as a release run does above 10,000 cells; two of them ran
# for hours on this outline, hence the patience.
include = [
    "signoff/bloater_fdi.limits.toml",
    "signoff/bloater_fdi.power.toml",
    "signoff/bloater_fdi.common.toml",
]
name = "bloater_fdi_drc_extra"
design = "design.json"
patience = 24

[vars]
flow = "build/flow"
layout = "build/flow/final"

[files]
synth = "$flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/bloater_fdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bloater_fdi_shift.sdc"]

[power]
mode = "func"

[decks]
extra_rules = true
