include = [
    "signoff/bloater_fdi.limits.toml",
    "signoff/bloater_fdi.power.toml",
    "signoff/bloater_fdi.common.toml",
]
design = "design.json"

# The kit's DRC decks take hours on this outline with its fill.
patience = 4

# The flow's build folder, the layout under judgement and its hand-off
# views; -D layout=build/flow/grt reads an earlier stage
[vars]
flow = "build/flow"
layout = "build/flow/final"
handoff = "build/handoff"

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

# Release 1.1 goal: power at the sustained workload (release 1.0: 40.0 mW)
[[goal]]
figure = "power_mw"
max = 35.0

# The kit's extra rule decks are left out, as a release run leaves them out
# above 10,000 cells. They run once on the release GDS through
# signoff/bloater_fdi_drc_extra.toml.
[decks]
extra_rules = false

# The committed abstract and timing models (make views-commit) equal the ones
# just built in $handoff.
[[rebuilt]]
committed = "views/base/bloater_fdi.lef"
built = "$handoff/bloater_fdi.lef"

[[rebuilt]]
committed = "views/base/bloater_fdi_slow.lib"
built = "$handoff/bloater_fdi_slow.lib"

[[rebuilt]]
committed = "views/base/bloater_fdi_fast.lib"
built = "$handoff/bloater_fdi_fast.lib"
