include = [
    "signoff/bloater_fdi.limits.toml",
    "signoff/bloater_fdi.power.toml",
    "signoff/bloater_fdi.common.toml",
]
name = "bloater_fdi_eco"
design = "design.json"
patience = 4

# The ECO's layout, the signed-off 84 MHz layout that it starts from, and
# the ECO's hand-off views
[vars]
flow = "build/flow"
layout = "build/eco/final"
base = "build/flow/final"
handoff = "build/handoff_eco"

[files]
synth = "$flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/bloater_fdi_func.sdc", "constraints/bloater_fdi_eco.sdc"]
vars = { CELL_PERIOD = "11.428" }

[[mode]]
name = "shift"
sdc = ["constraints/bloater_fdi_shift.sdc"]

# The workload runs at the stepping's period.
[power]
mode = "func"
workload = "test=workload +period_ns=11.428"

# Function, SRAM placement, pins, power grid and clock tree stay as signed off
# at 84 MHz. Cells may be resized, buffered and moved.
[frozen]
start = "$base.odb"
keep = ["logic", "clock_tree", "pins", "outline"]
# The grid's own layers, which no signal uses. The SRAM placement is held by
# the touch count (make eco-touched), which fails on a moved macro.
layers = ["TopMetal1", "TopVia1"]
reason = "the 87.5 MHz stepping may only resize, buffer and move cells on the signed-off database"

[[goal]]
figure = "period_ns"
max = 11.428

# Release 1.1 goal: power at the sustained workload (release 1.0: 41.6 mW)
[[goal]]
figure = "power_mw"
max = 36.5

# The kit's extra rule decks are left out, as a release run leaves them out
# above 10,000 cells. They run once on the release GDS through
# signoff/bloater_fdi_drc_extra.toml.
[decks]
extra_rules = false

# The committed abstract and timing models (make views-commit) equal the ones
# just built in $handoff.
[[rebuilt]]
committed = "views/eco/bloater_fdi.lef"
built = "$handoff/bloater_fdi.lef"

[[rebuilt]]
committed = "views/eco/bloater_fdi_slow.lib"
built = "$handoff/bloater_fdi_slow.lib"

[[rebuilt]]
committed = "views/eco/bloater_fdi_fast.lib"
built = "$handoff/bloater_fdi_fast.lib"
