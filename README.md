# Bloater-FDI

Bloater-FDI is the frequency and cell deinterleaver of a single-channel layered
broadcast demodulator in IHP SG13G2. It takes equalized data cells from the
equalizer, undoes the frequency interleaving of each 8K, 16K or 32K OFDM symbol
in eight 2048x64 single-port SRAMs (32,768 cells), and sends each cell to up to
four physical-layer pipes by a pipe map written over a register ring. It is one
flat block, to be signed off at 84 MHz and then taken to 87.5 MHz by a timing ECO on
the frozen database.

![Floorplan of the routed block](doc/images/routed.png)

The picture shows the placed cells of run 015 (the same layout as run 017)
coloured by unit. The eight SRAMs stand in facing pairs along the north edge,
with their read registers in the channels between the pairs, and the logic
sits in the band below. The pins are drawn as ticks on their edges
(`make doc-picture`).

## Release 1.1 (candidate signed off, not yet declared)

Release 1.1 is the next base: the RTL with three faults at the ports mended
(PR1 to PR3 in the design review, commit 0147e45), on a clock network that
costs much less power than release 1.0's, built the way the next stepping's
database would be. The RTL mends are:

- A 32K symbol of 32,768 cells no longer hangs the block. The linear write's
  free room is judged for the address that is current in the next cycle.
- Clearing a pipe's `PIPE_ENABLE` bit frees the stream at once, also when
  that pipe's sink has stopped. The interface gives from which cell a write
  takes effect.
- A ring read whose answer passes the node as a cell reset begins keeps its
  status and data, since the answer registers have no reset.

The fourth fault found at the ports, the input stall after a 32K pair when a
smaller pair's odd symbol is larger than its even one, can't be mended
within 32,768 cells. It is derived in the specification (A smaller pair
after a 32K pair), listed in `signoff/pending` and open below.

The candidate is run 025 (`runs/025_port_faults.rst`). It was built from a
clean clone of commit 0147e45 with an empty build folder (`make signoff`
at 8 threads, stopped after the views and feed points, since the committed
views were run 024's), and finished in that build folder at commit ae1f517,
whose ECO and closing rounds read the constraints on the extracted block.
The first base's sign-off failed hold by 9 ps on one scan input path, which
the closing round had not seen; with the change the closing round added one
hold buffer.

- 84 MHz base: SIGNOFF PASS, 30 checks (`signoff run signoff/bloater_fdi.toml
  --record`, run 025, at commit e9541b6).
- 87.5 MHz ECO: SIGNOFF PASS, 31 checks (`signoff run
  signoff/bloater_fdi_eco.toml --record`, run 025, at commit ca6468d). The
  ECO touched 4 cells (4 resized, 2 of them also moved), against a limit of
  1,724.
- The project's own checks on run 025's databases: targets, TopMetal2, scan
  shift, four-state reset, both views checks and the ECO touch count, each
  with its seen-to-fail run where it has one, all passed (run one by one, not
  in one `make signoff`).

Release 1.1 is not declared. Its last steps are still open: one clean
`make signoff` in one piece at the release commit, both `--release` runs on
that run's databases, and the kit's extra DRC decks on its ECO GDS. Release
1.0 stays the signed-off release until then.

What changed from 1.0, and why:
- The clock trees are sized from their loads (`sg13g2_buf_8` tree levels,
  `sg13g2_buf_4` leaves) instead of `sg13g2_buf_16` everywhere, following the
  power breakdown of run 019 and the tree-stage tries of run 020. The tree
  stage now meets the clock-pin transition on its own, and the fix stage
  buffered no clock pin.
- Each clock gate whose registers lie in groups far apart gets a copy for
  each group (the write queue's four words, run 018).
- The tree stage takes balancing buffers off clock gates whose registers
  are all late, and moves the leaves of port registers far from the mean
  arrival to earlier nodes of their own tree (runs 022 and 023). Run 021's
  base had missed sign-off's port skew limit with a map entry's register
  0.662 ns from the mean at slow; run 025's furthest port register lies
  0.292 ns from it.
- A closing round at 84 MHz repairs what the routed block still misses
  after the fix stage, with the clock tree held (run 024). Neither it nor
  the ECO round runs electrical repair any more, since that put a delay
  cell on an SRAM data input in run 024's first start. Both rounds read the
  constraints on the extracted block (run 025), so that the port budgets
  count from the register that sign-off takes as nearest the mean arrival.
- The ring slave's cells sit in a strip along the west edge beside the ring
  pins, so the `clk_ring` tree stays there (0.033 ns of skew at its port
  registers at slow, 0.139 ns in release 1.0).
- The floorplan stage pins the outline fixed at RTL freeze, and the
  floorplan check fails on any other. Placement runs at a target density of
  0.60, since 0.55 diverged on that outline (run 021, first start).
- The views stage writes its models in a fixed order, and the views check
  reads each hand-off SDC alone and holds it to sign-off's port slack.
- The IR feed points (815 VDD and 815 VSS, unchanged since run 021) and the
  committed views come from run 025's databases, and `runs/signoff.csv` from
  its sign-offs.
- The sign-off configurations carry the release's power goals (35.0 mW at
  84 MHz, 36.5 mW after the ECO).

| figure | release 1.0 (run 017) | run 024 | run 025 |
|---|---|---|---|
| power at the workload, 84 MHz | 40.0 mW | 31.6 mW | 31.6 mW (goal 35.0) |
| of which the clock network | 17.26 mW | 9.05 mW | 9.16 mW |
| power after the 87.5 MHz ECO | 41.6 mW | 32.8 mW, clock 9.42 mW | 32.9 mW, clock 9.53 mW (goal 36.5) |
| clock buffers, `clk_cell` | 1,957 `sg13g2_buf_16`, 140 `sg13g2_buf_4` from the fix stage, 4 `sg13g2_buf_8` | 1,358 `sg13g2_buf_4`, 601 `sg13g2_buf_8` (56 balancing), 26 `sg13g2_buf_16`, none from the fix stage | not counted |
| clock buffers, `clk_ring` | 78 `sg13g2_buf_16` | 42 `sg13g2_buf_4`, 10 `sg13g2_buf_8` | not counted |
| insertion spread, `clk_cell`, slow | 1.505 ns | 1.239 ns | 1.166 ns extracted, 0.837 ns at the tree stage (target 1.0) |
| worst clock-pin transition, typical | 113.2 ps | 85.8 ps | 87.1 ps |
| furthest port register from the mean, slow | 0.281 ns | 0.414 ns | 0.292 ns (limit 0.5) |
| setup, func, slow / fast | +0.098 / +4.297 ns | +0.042 / +4.269 ns | +0.373 / +4.334 ns |
| hold, func, slow / fast | +0.143 / +0.022 ns | +0.061 / +0.021 ns | +0.022 / +0.027 ns |
| setup, shift, slow / fast | +10.820 / +15.916 ns | +12.987 / +16.724 ns | +12.960 / +16.675 ns |
| ECO at 87.5 MHz, setup slow / fast, hold slow / fast | +0.059 / +4.036, +0.143 / +0.022 ns | +0.081 / +4.008, +0.061 / +0.021 ns | +0.072 / +4.073, +0.022 / +0.026 ns |
| ECO cells touched | 11 of 1,742 | 5 of 1,731 (5 resized, 3 of them also moved) | 4 of 1,724 (4 resized, 2 of them also moved) |
| placed cells, utilization | 58,073, 56.4% | 57,714, 55.8% | 57,482, 55.7% |
| die | 9,074,308 um2 | 9,075,035 um2 (the outline at RTL freeze) | 9,075,035 um2 |
| IR drop, worst rail | 0.061% (0.74 mV) | 0.048% (0.57 mV) | 0.066% (0.79 mV), at the 815 and 815 feed points |

Run 025's figures come from its sign-off reports (`--record`, at commit
e9541b6 for the base and ca6468d for the ECO, recorded in `runs/signoff.csv`)
and, for the tree stage, from its log. Its clock buffers were not counted.

Records: `runs/019_power_breakdown.rst`, `runs/020_tree_design.rst`,
`runs/021_new_base.rst`, `runs/022_gate_balance.rst`,
`runs/023_port_registers.rst`, `runs/024_closing_round.rst`,
`runs/025_port_faults.rst`. The specification's floorplan, grid and clock
sections and the integration notes describe run 024's build, and their
figures were not yet renewed from run 025.

## Release 1.0

Release 1.0 is commit c49f5fb. A clean checkout of it passed `make signoff`
in one piece (run 017, `17 passed, 0 failed`, 2 h 54 min at 8 threads), with
SIGNOFF PASS for both databases, and both passed `signoff run` with
`--release` on the databases that it built. Its final DEFs equal those of
run 015, first built at commit 6fd9872. The kit's extra DRC decks passed on
the release GDS with no marker (run 011, fourth start).

A second clean `make signoff`, on a clone of c0aae35 (the same design and
flow), ended `16 passed, 1 failed` in 176 minutes. Every figure equalled
run 017's and the base got SIGNOFF PASS, but the ECO's sign-off failed its
`rebuilt` check: the rebuilt ECO models held the two timing groups of
`rst_cell_n` (related to `clk_ring` and to `clk_cell`, same values) in the
other order. The timing model writer's group order is not fixed from one run
to the next, so a clean run of c49f5fb passes or fails that check by chance.
Commit 1479459 makes the views stage sort each pin's timing groups
(`flow/scripts/liberty_order.py`), and commit fd18236 renews the
committed models of release 1.0 in that order. To rebuild release 1.0, check
out c49f5fb and take `flow/scripts/liberty_order.py`, the `write_views`
recipe of the Makefile and `views/` from fd18236, or accept that the
ECO's `rebuilt` check may fail on group order alone.

| database | built by | signed off by | verdict |
|---|---|---|---|
| 84 MHz block, GDS and views in `build/flow`, `build/handoff` | `make final views` | `signoff run signoff/bloater_fdi.toml` in `make signoff`, and with `--release` (run 017) | SIGNOFF PASS, 31 checks; release SIGNOFF PASS, 31 checks |
| 87.5 MHz ECO, GDS and views in `build/eco`, `build/handoff_eco` | `make eco eco-views` | `signoff run signoff/bloater_fdi_eco.toml` in `make signoff`, and with `--release` (run 017) | SIGNOFF PASS, 32 checks; release SIGNOFF PASS, 32 checks |

What is delivered: both databases with their GDS, and for each the LEF
abstract, netlist, SPEF at nominal, slow and fast, Liberty models at slow and
fast, SDC for each mode and corner and a manifest (`make views`,
`make eco-views`); the abstracts and models are also committed in `views/`.
The integration notes (`doc/integration.rst`) give what the chip must
provide. The known limits are listed below.

## Targets and measured results

These are the figures of release 1.0, whose two databases are signed off;
release 1.1's are in its section above. The figures come from run 017, a clean
`make signoff` at commit c49f5fb (`runs/017_clean_signoff.rst`), which
rebuilt the layouts of run 015 exactly; `runs/signoff.csv` holds the figures
that sign-off recorded in run 015, and run 017's record check found each of
its figures within 2% of them (most equal).

| target (the specification's) | limit | measured | how it is measured | run |
|---|---|---|---|---|
| clk_cell period, base | 11.904 ns (84 MHz) | met: setup +0.098 ns (slow), hold +0.022 ns (fast) | worst slack of `func` mode, extracted, 5% OCV, 3% and 50 ps uncertainty | `signoff` slack, 017 |
| setup and hold, both modes, slow and fast | not negative | func: setup +0.098 / +4.297 ns, hold +0.143 / +0.022 ns; shift: setup +10.820 / +15.916 ns, hold +0.143 / +0.022 ns (slow / fast) | worst slack of each mode and corner | `signoff` slack, 017 |
| clk_ring period | 40 ns (25 MHz) | func: setup +8.868 / +10.812 ns, hold +0.391 / +0.100 ns; shift: setup +10.820 / +15.916 ns, hold +0.391 / +0.100 ns (slow / fast); at 87.5 MHz func setup +8.392 / +10.336 ns | worst slack of the endpoints that clk_ring captures | `make clock-slack`, 017 |
| clk_cell period, after ECO | 11.428 ns (87.5 MHz) | met: setup +0.059 ns (slow), hold +0.022 ns (fast); func setup +4.036 ns at fast; shift as at 84 MHz | as the base, with the ECO's constraints | `signoff` slack, 017 ECO |
| input rate, sustained workload | at most 2.0 cycles a cell | 2.000; in_valid never low, no input stall. The rate holds through every subframe boundary except two, both listed in `signoff/pending`: after a 32K subframe that ends on a lone symbol the input stalls about 15,550 cycles for 27,000 cells (15,536 in the `early_close_32k` run), within the bound of 2 N_lone - 32,768 = 21,232, and after a 32K pair of N_O1 cells a smaller pair whose odd symbol is larger than its even one stalls it about N_O1 + N_o - N_e - 32,768 cycles | cycles from the first to the last input transfer over transfers less one, with the ring accesses running beside the cells | bench `workload`, 017 |
| output rate, sustained workload | at most 2.0 cycles a cell | 1.9752 | cycles from the first departure to the last cell before the last symbol over departures less one; a cell departs when its last copy is taken | bench `workload`, 017 |
| read issue to pipe port | at most 5 cycles | 4 on every path | cycles through the final netlist, and an RTL assertion in every bench run | `make check-targets`, bench, 017 |
| cells | 62,000 planned ceiling (estimate 31,000) | 38,153 logic cells; 48,766 with ABC's buffers at synthesis; 58,073 placed without fill | cell counts | `signoff` size and placement, 017 |
| outline | about 4:1, long edges north and south, from 52% starting utilization | core 5,966.40 x 1,493.10 um (4.00:1); 51.9% at start, 56.4% final | outline and utilization | `make check-targets`, `signoff` placement, 017 |
| die area | at most 9,075,036 um2 (the outline at RTL freeze) | 9,074,308 um2 (5,986.56 x 1,515.78 um), one site narrower than at freeze | die outline | `signoff` goals, 017 |
| pins | in_* north west third, pipe* south east third, rest west, none east | as required, 272 ports | pin positions | `make check-targets`, 017 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required; no TopMetal2 shape in the GDS, TM2.bR not broken | wire length by layer, GDS layers | `signoff` routing, `make check-topmetal2`, 017 |
| static IR drop | 3% per rail (1.5% the block's share) | 0.061% (0.74 mV) on VSS, 0.046% (0.55 mV) on VDD; ECO 0.064% and 0.048% | static, fed at the chip's TopMetal2 crossings (805 VDD, 808 VSS) | `signoff` ir, 017 |
| power at the workload | none | 40.0 mW at 84 MHz (clock 17.3 mW, SRAMs 4.7 mW); 41.6 mW (clock 18.0 mW, SRAMs 4.9 mW) at 87.5 MHz | typical corner, activity of the sustained workload | `signoff` power, 017 |
| clock-pin slew | at most 150 ps at typical | 113.2 ps | every register and SRAM clock pin | `signoff` clocks, 017 |
| slew, capacitance, fanout | the libraries' and the SDC's limits | met; worst SRAM pins 0.566 ns (limit 0.595) and 58.6 fF (limit 64) at slow | every pin at every corner | `signoff` electrical, 017 |
| parasitics | every loaded net extracted whole | all 56,176 nets | extraction | `signoff` parasitics, 017 |
| routing, antennas, LVS | clean | 0 router markers, no open or short, no antenna violation; LVS over 355,288 instances | router, antenna and LVS checks | `signoff` routing, antenna, lvs, 017 |
| DRC | clean, no waiver | 0 markers from the kit's main decks (590 rules) in sign-off; 0 from all 862 rules with the extra decks on the release GDS | KLayout decks of the kit | `signoff` drc, 017; `signoff run signoff/bloater_fdi_drc_extra.toml --only drc`, 011 |
| equivalence, crossings, gate-level simulation | pass | pass | formal equivalence RTL to netlist, crossing structure, bench on the netlist | `signoff` equiv, crossings, gatesim, 017 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0% | mutants killed by the bench | `signoff` mutants, 017 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | bench coverage of the RTL | `signoff` coverage, 017 |
| scan | full scan, every chain shifts | 8,236 flops in seven chains of 1,128 and one of 340, each shifted | shift simulation of the final netlist | `make scan-shift`, 017 |
| control outputs after reset | never unknown | none unknown, synthesized and final netlist | four-state simulation | `make reset-x`, 017 |
| ECO touch count | at most 3% of cells | 11 in one round (3 added, 8 resized of which 4 also moved; limit 1,742); logic, clock tree, pins, outline, TopMetal1 and TopVia1 unchanged | DEF compare of each round against the frozen database | `make eco-touched`, `signoff` frozen, 017 ECO |

The block is flat, so there is no flat timing across levels to run.

## State of the work

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Reference model and generated cases; RTL of every unit at full size with
  `MAP_ENTRIES` = 16; the self-checking bench (twelve runs, all passing) with
  mutants and coverage at the sign-off bars, both in CI.
- **RTL freeze** was declared at commit ff52ab1. Two changes followed: the
  bank arbitration of commit 8a92201 (DR10 in the design review), whose
  reason is the output rate goal that the honest throughput figure missed,
  and the mends of three faults at the ports in commit 0147e45 (PR1 to PR3),
  each with a failing testbench case. Any further RTL change needs a reason
  from a report, a review or a failing test, written in its commit.
- The four faults found at the ports: a full 32K symbol that hung the block,
  a cleared `PIPE_ENABLE` bit that still stalled the stream, and a ring read
  across a cell reset answered OK with 0 are mended, each with a testbench
  case that fails on the RTL before commit 0147e45 and passes after it
  (`early_close_32k`, `sink_stop`, `reset_cell`). The stall after a 32K pair
  is derived and measured (`fall_32k_8k`, 4,093 cycles against the bound
  of 4,095) and stays open, below.
- The interface states what a host needs to space and order its accesses:
  the spacing that never gets BUSY (12 `clk_ring` cycles), when sticky status
  bits and `COMMIT_PENDING` change, from which cell a `PIPE_ENABLE` write
  takes effect, what a ring access across a cell reset gets, and which words
  the first `clk_ring` cycles after a reset release can drop, each derived
  in the specification.
- Constraints by mode; the flow through synthesis, floorplan, power grid,
  scan, placement, clock tree, global and detailed routing, three timing fix
  rounds on the extracted block, the SRAM pin repair, a closing round at
  84 MHz on the routed block and the final GDS
  (`make final`), the hand-off views (`make views`) and `make signoff`.
- Each stage draws a legal database (runs 012 to 014), the outline is held by
  the specification's die-area goal, and the ECO's sign-off compares the
  grid's own layers (TopMetal1, TopVia1) with the signed-off database.
- Honest throughput figures: the sustained workload writes the map over the
  ring while the cells flow, with `in_valid` never low, and the output figure
  counts every cell once over a window defined in the specification. With
  the new bank rule the output rate is 1.9752 cycles a cell.
- Hand-off views of both databases: LEF abstract (with every supply strap
  as a pin), netlist, SPEF, Liberty at slow and fast, SDC for each mode and
  corner, GDS and a manifest; the abstracts and models are committed under
  `views/` and held to the rebuilt ones by sign-off, and the views check
  holds the models' port timing and the feed points to the block.
- The 8K and 16K deinterleaving follows the requirements' pair structure,
  which differs from the reference standard at those sizes. The
  specification notes it.
- A clean `make signoff` in one piece for both databases (run 017,
  `17 passed, 0 failed`), both `--release` runs on its databases, and the
  kit's extra DRC decks on the release GDS, LU.c included, with no marker
  (run 011).
- The ECO touch count and sign-off's frozen check agree: the 4 cells that
  sign-off counts as moved are 4 of the 8 resized ones.
- The views stage writes every timing model in a fixed order, so a clean
  rebuild can no longer fail `rebuilt` on the order of two timing groups,
  and the committed models of release 1.0 were renewed in that order (see
  Release 1.0).
- Run 019 broke release 1.0's power down by group, and the clock structure
  was redesigned from its loads, written into the specification and reviewed
  (CR1 to CR7 in the design review).
- The hand-off SDC of each mode and database is read alone in the views
  check and held to sign-off's port slack, seen to fail on an SDC whose
  budgets count from the ideal clock.
- The outline is pinned in the floorplan stage, the ring slave is held in
  the west end, and the write queue's gates are copied per register group,
  all in the base of run 021.
- The port skew miss of run 021 is mended at the tree stage (runs 022 and
  023): every port register lies within 0.414 ns of the mean arrival at
  slow in run 024, against sign-off's 0.5 ns, and the pending rows are gone.
- The fix stage's last reroute can undo its last repair (run 023). A
  closing round at 84 MHz on the routed block repairs the rest (run 024).
- The input stall after a lone 32K symbol stands in `signoff/pending` as the
  project's own row.

Open:
- Release 1.1's declaration. Its candidate (run 025) has the RTL mends of
  the port faults and new views, IR feed points and recorded figures, so it
  needs a clean `make signoff` in one piece at the release commit, both
  `--release` runs on that run's databases and the kit's extra DRC decks on
  its ECO GDS. Run 025 was started clean but was finished step by step.
- The input stall after a 32K pair whose next, smaller pair has an odd
  symbol larger than its even one (about N_O1 + N_o - N_e - 32,768 cycles,
  4,093 in the `fall_32k_8k` run) leaves the requirement of one cell every
  two cycles through subframe boundaries unmet in that case. It stands in
  `signoff/pending`.
- Statements in the documents that the RTL does not bear out, seen while the
  interface was corrected and not yet changed: the specification's read
  pipeline table puts the mask pop and the credit decrement at t-1, where
  the RTL makes them at t+1; the interface calls the sticky status bits 7:0
  where bits 5:0 exist; a comment in `tests/gen_cases.py` gives the old
  reason for the workload's commit point; the lone 32K row in
  `signoff/pending` names only the stall's first form; the specification's
  32K early close calls its bound the interface's; and the 35 MHz floor of
  `clk_cell` is a margin over about 31.5 MHz.
- The testbench exercises `MAP_ENTRIES` = 16 only; the new cases were not
  run at 36. With `clk_cell` at 25 MHz every ring access is answered BUSY,
  as the interface allows below 35 MHz, so the read across a cell reset is
  checked at that clock for its data word and the next access only.
- The twelve runs took 43 s together in one sign-off run on a loaded
  machine (32 to 38 s alone), against the bench's budget of 40 s.
- The clock structure's target of 1.0 ns of insertion spread at slow is met
  at the tree stage (0.837 ns) but missed on the extracted block (1.166 ns
  in sign-off, run 025).
- The gated nets are not clustered into leaves. The builder's H-trees keep
  them, with each end driving about 5 registers from a `sg13g2_buf_4`;
  clustering them before the builder ran made it add 161 balancing buffers
  (run 020).
- The tree stage's port-register step adds about 15 minutes to the stage
  (21 minutes in all in run 023), since each trial estimates the whole
  block's parasitics again.

Known limits and weaknesses:
- A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out (about 15,550 cycles for 27,000 cells, 15,536 in the
  `early_close_32k` run of release 1.0, within the bound of
  2 N_lone - 32,768 = 21,232); one 32K symbol of storage allows no other
  schedule.
- After a 32K subframe that ends on a complete pair, a pair of a smaller FFT
  size whose odd symbol is larger than its even one stalls the input about
  N_O1 + N_o - N_e - 32,768 cycles, because the 32K odd symbol is still being
  read and the new odd symbol can't go in place. The permutation is generated
  only forward, so no schedule in 32,768 cells avoids it (specification, A
  smaller pair after a 32K pair); the block stalls at most delta cycles
  longer than the least possible.
- The workload's output figure lies under 2.0 because its last-but-one
  symbol is read at one cell a cycle beside the lone symbol's writes, not
  because the block can sustain more than one cell every two cycles.
- In release 1.0 the write queue's clock branch is poor: an H-tree with no
  leaf buffers across two register groups 1.4 mm apart, whose 136 clock
  pins the fix stage buffered, up to 4.602 ns of insertion at slow against a
  mean of 3.388 ns (run 018). The base of run 021 copies each word's gate
  per group and needs no such buffer.
- Release 1.0's outline is one site narrower than the one fixed at RTL
  freeze, because its floorplan stage sized the core from the netlist (805
  VDD and 808 VSS feed points instead of 815). The base of run 021 pins the
  outline.
- A profile change right after a subframe of one lone symbol needs the
  source to wait for the ring writes when the symbols before the lone one
  take longer to be read than it takes to arrive, because that subframe's
  commit point then comes after its last input cell. The sustained workload
  ends on its lone symbol, and the `early_close_32k` run covers the boundary
  after one.
- The first synthesis gave about 1,070 cells a map entry, twice the estimate,
  so 16 entries (the accepted minimum) come nearest the planned size and the
  block is about 38,000 cells rather than 31,000.
- Three mutants of the sign-off draw survive, one of the 30 and two of the
  20 in control logic (run 025), and each is equivalent at the ports for
  every input that the interface allows. The write generator's end-of-stream clear without its `next` term
  leaves `valid` high after a symbol's last write, but the next staged cell
  is always a new symbol's first, and the placement restarts the generator.
  The descriptor write enable stuck on rewrites only the free slot, which
  nothing uses before its placement. Stage 1 of the ring pipeline without
  reset loads the cleared stage 0 at the first `clk_ring` edge of any reset,
  and only a ring reset shorter than one `clk_ring` period with `test_mode`
  set would show it. No mutant of the draw falls in the new arbitration
  lines, which the bench's assertions and the model's tests cover.
- The memory controller's same-edge bypass is reached only in the `gaps`
  run, where a measured delay makes a placement meet the last read; no port
  shows whether a later timing change moves it off that edge.
- The four-state check covers idle time after reset and three ring frames,
  not traffic, since `in_ready` stays low until a profile is committed.
- The scan shift simulation has no delays and is two-state; shift timing is
  left to the timing checks in shift mode.
- The fix rounds repair each round's new nets without any wire, so the last
  round's changes are judged only by later extractions. In run 023 the
  routed block missed setup by 0.090 ns after the third round had met it on
  its own extraction. The closing round now repairs what the pins stage's
  block misses on a fresh extraction, but its own few changes are judged
  only by the final stage's extraction and by sign-off.
- Sign-off's DRC runs the kit's main decks; the extra decks ran once, on
  the release GDS (run 011). The density rules are not checked, since the
  block draws no metal fill.
- Hold slack at the fast corner is small in both databases, on
  register-to-register paths. It rests on the flow's hold margin of 0.02 ns.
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
| `make signoff` | rebuilds every stage that is out of date up to the GDS and the hand-off views, then runs `signoff run` and the project's own checks (targets, TopMetal2, scan shift, four-state reset, the view check, each with its seen-to-fail run), then the ECO, its hand-off views and their check, its `signoff run` and its touch count with its seen-to-fail run; ends with `N passed, N failed`. From a clean checkout it took 2 h 55 min at 8 threads with the machine to itself in run 017 (1 h 50 min of flow and views), and 3 h 41 min in run 021 beside other runs (2 h 17 min of flow to the final stage, the fix stage alone 63 min) |
| `make synth floorplan pdn place cts grt route fix pins final` | one flow stage each, rerun only when the content of its inputs changes |
| `make views` | LEF abstract, netlist, SPEF, Liberty models at the slow and fast corners, SDC for each mode and corner with the port budgets as numbers, GDS and a manifest in `build/handoff/` |
| `make check-views`, `make check-eco-views` | reads each view set back in fresh sessions and holds the models' port timing to the block's own; `make check-views-fails` shows it failing on spoiled views |
| `make views-commit` | copies the LEF and Liberty of both databases into `views/`, which sign-off holds to the rebuilt ones |
| `make eco` | the 87.5 MHz ECO round on the final database and its final database and GDS in `build/eco/` |
| `make eco-views` | the same views of the ECO's database at 87.5 MHz in `build/handoff_eco/` |
| `make eco-touched` | the count of cells that the ECO touched, against 3% of the frozen database's cells |
| `make clock-slack` | worst setup and hold slack of each clock in each mode at the slow and fast corners, for both databases |
| `make integration-report` | the figures of the integration notes (insertion delays, pin capacitance, supply pins, sign-off figures) for both databases |
| `make drc-extra` | the kit's extra DRC decks on the 84 MHz GDS, through `signoff/bloater_fdi_drc_extra.toml` (about 2 hours at 3 threads) |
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
