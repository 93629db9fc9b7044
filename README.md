# Bloater-FDI

Bloater-FDI is the frequency and cell deinterleaver of a single-channel layered
broadcast demodulator in IHP SG13G2. It takes equalized data cells from the
equalizer, undoes the frequency interleaving of each 8K, 16K or 32K OFDM symbol
in eight 2048x64 single-port SRAMs (32,768 cells), and sends each cell to up to
four physical-layer pipes by a pipe map written over a register ring. It is one
flat block, to be signed off at 84 MHz and then taken to 87.5 MHz by a timing
ECO on the frozen database.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run 008 (signal layers Metal2 to
Metal5): the eight SRAMs stand in facing pairs along the north edge, with
their read registers in the channels between the pairs, and the logic sits in
the band below.

## Targets and measured results

The 84 MHz block is **signed off**: run 008, the flow at commit a9fd7c4
built to the GDS and judged by `signoff run signoff/bloater_fdi.toml`, ended
in SIGNOFF PASS with an empty pending list (`runs/008_signoff_pass.rst`,
`runs/signoff.csv`). The 87.5 MHz ECO (run 009) touched 10 cells in one round on
that database, and `signoff run signoff/bloater_fdi_eco.toml` on its result
ended in SIGNOFF PASS at 11.428 ns (`runs/009_eco_87p5.rst`).

| target (the specification's) | limit | measured, run 008 (base) and run 009 (ECO) | source |
|---|---|---|---|
| clk_cell period, base | 11.904 ns (84 MHz), slow corner with OCV, hold also at fast | setup +0.058 ns (func, slow), hold +0.022 ns (func, fast); worst hold at slow +0.141 ns | `signoff` slack, run 008 |
| setup and hold, every mode and corner | not negative | func: setup +0.058 / +2.718 / +4.011 ns, hold +0.141 / +0.091 / +0.022 ns; shift: setup +11.724 / +14.626 / +16.248 ns, hold +0.141 / +0.091 / +0.022 ns (slow / typical / fast) | `signoff` slack, run 008 |
| clk_cell period, after ECO | 11.428 ns (87.5 MHz) | setup +0.106 ns (func, slow), hold +0.017 ns (func, fast); shift as at 84 MHz | `signoff` slack and goals, run 009 |
| clk_ring period | 40 ns | met in both modes | `signoff` slack |
| input rate, sustained workload | at most 2.0 cycles a cell | 2.000, no input stall | bench `workload` |
| output rate, sustained workload | at most 2.0 cycles a cell | 0.926 over all pipe transfers (2.032 on pipe 0, which takes every cell) | bench `workload` |
| read issue to pipe port | at most 5 cycles | 4 on every path of the final netlist, and the RTL assertion in every bench run | `make check-targets`, bench |
| cells (ceiling) | 62,000 (estimate 31,000) | 38,313 logic cells, 48,808 with ABC's buffers at synthesis; 58,101 placed without fill | `signoff` size, placement |
| starting and final utilization | 52% at start | 51.9% at start, 56.4% final | `make check-targets`, `signoff` placement |
| outline | about 4:1, long edges north and south | core 5,966.88 x 1,493.10 um (4.00:1), die 5,987.04 x 1,515.78 um | `make check-targets` |
| pins | in_* north west third, pipe* south east third, rest west, none east | as required, all 272 ports | `make check-targets` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required; no TopMetal2 shape in the GDS, TM2.bR not broken | `signoff` routing, `make check-targets check-topmetal2` |
| static IR drop | 3% per rail (1.5% the block's share) | 0.14% (1.65 mV) on VSS, 0.04% on VDD, fed at the chip's TopMetal2 crossings | `signoff` ir |
| power at the workload | | 40.9 mW (clock 17.1 mW, SRAMs 4.8 mW) at 84 MHz; 42.6 mW (clock 17.8 mW) at 87.5 MHz | `signoff` power, runs 008 and 009 |
| clock-pin slew at typical | at most 150 ps | 114.5 ps | `signoff` clocks, run 008 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst capacitance 63.1 fF on an SRAM output (limit 64) | `signoff` electrical, run 008 |
| parasitics | every loaded net extracted | all 56,180 nets whole | `signoff` parasitics, run 008 |
| routing, antennas, LVS | clean | 0 router markers, no open or short, no antenna violation, LVS clean over 355,815 instances | `signoff` routing, antenna, lvs |
| DRC | clean (no waiver) | 0 markers from the kit's main decks (590 rules); the extra rule decks are left out above 10,000 cells, as at a release | `signoff` drc, run 008 |
| equivalence, crossings, gate-level simulation | pass | pass | `signoff` equiv, rtl, crossings, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | `signoff` coverage |
| scan | full scan, every chain shifts | 8,235 flops in chains of 1,128 (six), 1,127 and 340, each shifted | `make scan-shift` |
| control outputs after reset | never unknown | none unknown, synthesized and final netlist | `make reset-x` |
| ECO touch count | at most 3% of cells (1,743 of 58,101) | 10 in one round (2 added, 8 resized); logic, clock tree, pins and outline unchanged | `make eco-touched`, `signoff` frozen, run 009 |

The block is flat, so there is no flat timing across levels to run.

## State of the work

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Reference model and generated cases; RTL of every unit at full size with
  `MAP_ENTRIES` = 16; the self-checking bench (twelve runs, all passing) with
  mutants and coverage at the sign-off bars, both in CI.
- **RTL freeze** is declared at commit ff52ab1, the last change to `rtl/`.
  After it, an RTL change needs a reason from a report, a review or a
  failing test, written in its commit.
- Constraints by mode; the flow through synthesis, floorplan, power grid,
  scan, placement, clock tree, global and detailed routing, a timing fix on
  the extracted block and the final GDS (`make final`), the hand-off views
  (`make views`) and `make signoff`.
- The 84 MHz block, signed off: a whole `signoff run` in both modes at the
  slow, typical and fast corners ended in SIGNOFF PASS (run 008), and the
  project's own checks pass on the same layout.
- The 87.5 MHz timing ECO: one round of sizing and buffering on the
  signed-off database (`make eco`), its touch count (`make eco-touched`)
  and its own sign-off configuration (run 009).
- `make signoff` from a clean checkout (run 010) rebuilt every stage from
  synthesis, the ECO included, reproduced the final DEF of run 008 and the
  ECO's of run 009 exactly, and ended `13 passed, 0 failed` with SIGNOFF
  PASS for both configurations.

Open:
- The 8K and 16K deinterleaving follows the requirements' pair structure, which
  the standard uses only at 32K; at 8K and 16K the standard has a second
  odd-symbol permutation. The requirements must settle this (see the
  specification).

Known limits and weaknesses:
- A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out (16,177 cycles for 27,000 cells, against the derived
  bound of 21,232); one 32K symbol of storage allows no other schedule.
- A fall from a complete 32K pair to 8K stalls the input 221 cycles (bound
  464), because reads yield to writes on a bank conflict.
- The first synthesis gave about 1,070 cells a map entry, twice the estimate,
  so 16 entries (the accepted minimum) come nearest the planned size and the
  block is about 38,000 cells rather than 31,000.
- Four mutants of the sign-off draw survive, two of the 30 and two of the 20
  in control logic, and each is equivalent at the ports for every input that
  the interface allows. A map entry's `window_last` without reset is read
  only while the entry is live, and the restart that makes it live loads it
  first. The write generator's end-of-stream clear without its `next` term
  leaves `valid` high after a symbol's last write, but the next staged cell
  is always a new symbol's first, and the placement restarts the generator.
  The descriptor write enable stuck on rewrites only the free slot, which
  nothing uses before its placement. Stage 1 of the ring pipeline without
  reset loads the cleared stage 0 at the first `clk_ring` edge of any reset,
  and only a ring reset shorter than one `clk_ring` period with `test_mode`
  set would show it.
- The memory controller's same-edge bypass is reached only in the `gaps`
  run, where a measured delay makes a placement meet the last read; no port
  shows whether a later timing change moves it off that edge.
- The four-state check covers idle time after reset and three ring frames,
  not traffic, since `in_ready` stays low until a profile is committed.
- The scan shift simulation has no delays and is two-state; shift timing is
  left to the timing checks in shift mode.
- The fix stage repairs two faults of earlier stages on the database (the
  clock clones' net names and the grid's TopVia1 arrays at the Metal5 strap
  crossings, run 006). The tree and grid scripts still make them, and a
  clean rebuild passes through the same repair.
- DRC runs the kit's main decks. Its extra rule decks are left out, as the
  command allows above 10,000 cells and as a release run does, because two
  of them ran for over 2.5 hours on this outline without finishing (runs
  006 and 007; the other four finished clean on run 007). The density
  rules are not checked, since the block draws no metal fill.
- Hold slack at the fast corner is small in both databases (+0.022 ns at
  84 MHz), on register-to-register paths inside the pipe FIFOs. It rests on
  the flow's hold margin of 0.02 ns.

## Building and testing

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command, `signoff help`), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with pytest, and the IHP SG13G2 PDK
in `$PDK_ROOT`. The `build/` folder holds every product and is never
committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and its seen-to-fail run, and the four-state reset check on the synthesized netlist and its seen-to-fail run; ends with `N passed, N failed` |
| `make signoff` | rebuilds every stage that is out of date up to the GDS and the hand-off views, then runs `signoff run` and the project's own checks (targets, TopMetal2, scan shift, four-state reset, each with its seen-to-fail run), then the ECO, its hand-off views, its `signoff run` and its touch count with its seen-to-fail run; ends with `N passed, N failed` |
| `make synth floorplan pdn place cts grt route fix final` | one flow stage each, rerun only when the content of its inputs changes |
| `make views` | LEF abstract, netlist, SPEF and Liberty at the slow and fast corners, SDC and GDS in `build/handoff/` |
| `make eco` | the 87.5 MHz ECO round on the final database and its final database and GDS in `build/eco/` |
| `make eco-views` | the same views of the ECO's database at 87.5 MHz in `build/handoff_eco/` |
| `make eco-touched` | the count of cells that the ECO touched, against 3% of the frozen database's cells |
| `python3 tests/gen_cases.py` | writes the bench's cases in `tests/cases/` from the model |

CI runs `.ci/run`, which installs pytest (and Icarus Verilog if it is
missing) and calls `make ci`. A clean run takes about 12 minutes.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: deinterleaver, memory schedule and its bounds, map, pipeline, clocks, resets, floorplan, grid, clock structure, budgets, figures at RTL freeze |
| `doc/interface.rst` | ports, ring frames, registers and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pins, supplies and the chip's straps that the IR analysis assumes, clocks, port budgets, rules for the neighbours |
| `doc/design_review.rst` | the review cases, their fixes and the runs that cover them |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
