# Bloater-FDI

Bloater-FDI is the frequency and cell deinterleaver of a single-channel layered
broadcast demodulator in IHP SG13G2. It takes equalized data cells from the
equalizer, undoes the frequency interleaving of each 8K, 16K or 32K OFDM symbol
in eight 2048x64 single-port SRAMs (32,768 cells), and sends each cell to up to
four physical-layer pipes by a pipe map written over a register ring. It is one
flat block, to be signed off at 84 MHz and then taken to 87.5 MHz by a timing ECO on
the frozen database.

![Floorplan of the routed block](doc/images/routed.png)

The picture shows the placed cells of run 014 coloured by unit. The eight
SRAMs stand in facing pairs along the north edge, with their read registers
in the channels between the pairs, and the logic sits in the band below. The
pins are drawn as ticks on their edges (`make doc-picture`).

## Targets and measured results

The block is **not signed off**. A clean `make signoff` (runs 012 to 014)
rebuilt the 84 MHz block and its 87.5 MHz ECO with every flow stage legal on
its own. Both sign-off runs end in SIGNOFF OPEN: every check passes except the
specification's output throughput goal, which stands in `signoff/pending`
(2.0067 cycles a cell against 2.0). Its cause is known and needs an RTL change
in the memory controller (see Open below). The figures come from run 014,
the flow at commit 70ecf30 (`runs/012_legal_stages.rst`,
`runs/signoff.csv`).

| target (the specification's) | limit | measured | how it is measured | run |
|---|---|---|---|---|
| clk_cell period, base | 11.904 ns (84 MHz) | met: setup +0.087 ns (slow), hold +0.023 ns (fast) | worst slack of `func` mode, extracted, 5% OCV, 3% and 50 ps uncertainty | `signoff` slack, 014 |
| setup and hold, both modes, slow and fast | not negative | func: setup +0.087 / +4.346 ns, hold +0.141 / +0.023 ns; shift: setup +10.692 / +15.857 ns, hold +0.141 / +0.023 ns (slow / fast) | worst slack of each mode and corner | `signoff` slack, 014 |
| clk_ring period | 40 ns (25 MHz) | func: setup +8.632 / +10.706 ns, hold +0.333 / +0.094 ns; shift: setup +10.692 / +15.857 ns, hold +0.333 / +0.094 ns (slow / fast) | worst slack of the endpoints that clk_ring captures | `make clock-slack`, 014 |
| clk_cell period, after ECO | 11.428 ns (87.5 MHz) | met: setup +0.140 ns (slow), hold +0.023 ns (fast); func setup +4.084 ns at fast; shift as at 84 MHz | as the base, with the ECO's constraints | `signoff` slack, 014 ECO |
| input rate, sustained workload | at most 2.0 cycles a cell | 2.000; in_valid never low, no input stall | cycles from the first to the last input transfer over transfers less one, with the ring accesses running beside the cells | bench `workload`, 014 |
| output rate, sustained workload | at most 2.0 cycles a cell | **2.0067, missed** (pending) | cycles from the first departure to the last cell before the last symbol over departures less one; a cell departs when its last copy is taken | bench `workload`, 014 |
| read issue to pipe port | at most 5 cycles | 4 on every path | cycles through the final netlist, and an RTL assertion in every bench run | `make check-targets`, bench, 014 |
| cells | 62,000 planned ceiling (estimate 31,000) | 38,313 logic cells; 48,808 with ABC's buffers at synthesis; 58,101 placed without fill | cell counts | `signoff` size and placement, 014 |
| outline | about 4:1, long edges north and south, from 52% starting utilization | core 5,966.88 x 1,493.10 um (4.00:1); 51.9% at start, 56.4% final | outline and utilization | `make check-targets`, `signoff` placement, 014 |
| die area | at most 9,075,036 um2 (fixed at RTL freeze) | 9,075,035 um2 (5,987.04 x 1,515.78 um) | die outline | `signoff` goals, 014 |
| pins | in_* north west third, pipe* south east third, rest west, none east | as required, 272 ports | pin positions | `make check-targets`, 014 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required; no TopMetal2 shape in the GDS, TM2.bR not broken | wire length by layer, GDS layers | `signoff` routing, `make check-topmetal2`, 014 |
| static IR drop | 3% per rail (1.5% the block's share) | 0.135% (1.62 mV) on VSS, 0.042% (0.50 mV) on VDD; ECO 0.141% and 0.044% | static, fed at the chip's 815 TopMetal2 crossings a rail | `signoff` ir, 014 |
| power at the workload | none | 40.8 mW at 84 MHz (clock 17.2 mW, SRAMs 4.7 mW); 42.5 mW at 87.5 MHz (clock 17.9 mW, SRAMs 4.9 mW) | typical corner, activity of the sustained workload | `signoff` power, 014 |
| clock-pin slew | at most 150 ps at typical | 113.9 ps | every clock pin of the tree | `signoff` clocks, 014 |
| slew, capacitance, fanout | the libraries' and the SDC's limits | met; worst SRAM pins 0.432 ns (limit 0.595) and 59.3 fF (limit 64) at slow | every pin at every corner | `signoff` electrical, 014 |
| parasitics | every loaded net extracted whole | all 56,154 nets | extraction | `signoff` parasitics, 014 |
| routing, antennas, LVS | clean | 0 router markers, no open or short, no antenna violation; LVS over 355,653 instances | router, antenna and LVS checks | `signoff` routing, antenna, lvs, 014 |
| DRC | clean, no waiver | 0 markers from the kit's main decks; the extra decks are left out of sign-off (run 011) | KLayout decks of the kit | `signoff` drc, 014 |
| equivalence, crossings, gate-level simulation | pass | pass | formal equivalence RTL to netlist, crossing structure, bench on the netlist | `signoff` equiv, crossings, gatesim, 014 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0% | mutants killed by the bench | `signoff` mutants, 014 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | bench coverage of the RTL | `signoff` coverage, 014 |
| scan | full scan, every chain shifts | 8,235 flops in chains of 1,128 (six), 1,127 and 340, each shifted | shift simulation of the final netlist | `make scan-shift`, 014 |
| control outputs after reset | never unknown | none unknown, synthesized and final netlist | four-state simulation | `make reset-x`, 014 |
| ECO touch count | at most 3% of cells | 8 in one round (1 added, 7 resized; limit 1,743); logic, clock tree, pins, outline, TopMetal1 and TopVia1 unchanged | DEF compare of each round against the frozen database | `make eco-touched`, `signoff` frozen, 014 ECO |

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
  scan, placement, clock tree, global and detailed routing, three timing fix
  rounds on the extracted block, the SRAM pin repair and the final GDS
  (`make final`), the hand-off views (`make views`) and `make signoff`.
- Each stage draws a legal database (runs 012 to 014). The grid stage joins
  the Metal5 straps through the rails' via stacks and checks every joint, the
  tree stage names its clone nets, the placement repair buffers the ports,
  and the fix stage repairs only timing, electrical rules, nets in parts and
  antennas.
- The outline is held by the specification's die-area goal, and the ECO's
  sign-off compares the grid's own layers (TopMetal1, TopVia1) with the
  signed-off database.
- Honest throughput figures: the sustained workload writes the map over the
  ring while the cells flow, with `in_valid` never low, and the output figure
  counts every cell once over a window defined in the specification.
- A clean `make signoff` (runs 012 to 014) rebuilt every stage, the ECO
  included, and both sign-off runs passed every check but the output rate
  goal.
- The 8K and 16K deinterleaving follows the requirements' pair structure,
  which differs from the reference standard at those sizes. The
  specification notes it.

Open:
- **Output rate, 2.0067 cycles a cell against 2.0** (`signoff/pending`, both
  configurations). A write wins every bank conflict, so a linear read beside
  linear writes keeps step with them at one cell every two cycles. After the
  workload's fall from its 32K pair to 8K the output lags the input by up to
  26,400 cycles, and the lag drains only while odd symbols arrive; 1,340
  cycles of it are left when the window closes. The schedule model gives the
  same figure. In the model, letting a write step aside for one cycle when it
  meets a read in its bank brings the figure to 1.9752 with no input stall
  above its bound (the 32K-to-8K fall then stalls 0 cycles instead of 221).
  This is an RTL change after freeze in the memory controller's arbitration,
  to be followed by its review entry, the bench, and closure of both
  databases again.
- The kit's extra DRC decks: five of six finished clean on run 008's GDS and
  again on run 013's (the front-end extra deck in about 2 h 10 min); LU.c
  has not finished on any run, and run 014's layout, which adds 8 buffers to
  run 013's, has not had the extra decks (`runs/011_extra_decks.rst`).
- The LEF abstract marks only the core grid's TopMetal1 stripes as supply
  pins; the stripes over the SRAM row are obstruction there, although the IR
  analysis feeds them too (integration notes, Supplies).
- Release 1.0 is not declared. The `--release` runs on run 014's databases
  did not finish in this work, and cannot pass while the goal is open.

Known limits and weaknesses:
- A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out (16,177 cycles for 27,000 cells, against the derived
  bound of 21,232); one 32K symbol of storage allows no other schedule.
- A fall from a complete 32K pair to 8K stalls the input 221 cycles (bound
  464), because reads yield to writes on a bank conflict.
- A profile change right after a subframe of one lone symbol needs the
  source to wait for the ring writes, because that subframe's commit point
  comes after its last cell. The sustained workload therefore ends on its
  lone symbol, and the `early_close_32k` run covers the boundary after one.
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
- The fix rounds repair each round's new nets without any wire, so the last
  round's changes are judged only by the pins stage's own extraction, which
  mends SRAM pins alone, and by sign-off. The pins stage and the fix stage
  repeat the same reroute steps, as does the ECO round.
- DRC runs the kit's main decks. The density rules are not checked, since
  the block draws no metal fill.
- Hold slack at the fast corner is small in both databases (+0.023 ns at
  84 MHz), on register-to-register paths inside the pipe FIFOs. It rests on
  the flow's hold margin of 0.02 ns.
- The timing models' clock pins read up to 49 ps late at the slow corner,
  since the model sees the `clk_cell` port net as one load (integration
  notes, Hand-off views).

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
| `make signoff` | rebuilds every stage that is out of date up to the GDS and the hand-off views, then runs `signoff run` and the project's own checks (targets, TopMetal2, scan shift, four-state reset, the view check, each with its seen-to-fail run), then the ECO, its hand-off views and their check, its `signoff run` and its touch count with its seen-to-fail run; ends with `N passed, N failed`. From a clean checkout it takes about 3.5 hours at 8 threads (runs 012 to 014) |
| `make synth floorplan pdn place cts grt route fix pins final` | one flow stage each, rerun only when the content of its inputs changes |
| `make views` | LEF abstract, netlist, SPEF, Liberty models at the slow and fast corners, SDC for each mode and corner with the port budgets as numbers, GDS and a manifest in `build/handoff/` |
| `make check-views`, `make check-eco-views` | reads each view set back in fresh sessions and holds the models' port timing to the block's own; `make check-views-fails` shows it failing on spoiled views |
| `make views-commit` | copies the LEF and Liberty of both databases into `views/`, which sign-off holds to the rebuilt ones |
| `make eco` | the 87.5 MHz ECO round on the final database and its final database and GDS in `build/eco/` |
| `make eco-views` | the same views of the ECO's database at 87.5 MHz in `build/handoff_eco/` |
| `make eco-touched` | the count of cells that the ECO touched, against 3% of the frozen database's cells |
| `make clock-slack` | worst setup and hold slack of each clock in each mode at the slow and fast corners, for both databases |
| `make integration-report` | the figures of the integration notes (insertion delays, pin capacitance, supply pins, sign-off figures) for both databases |
| `make drc-extra` | the kit's extra DRC decks on the final GDS, through `signoff/bloater_fdi_drc_extra.toml` (hours) |
| `make doc-picture` | the README's picture, from the final DEF |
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
| `views/` | the LEF abstract and Liberty models of both databases, generated by `make views-commit` and held to the rebuilt ones by sign-off |
