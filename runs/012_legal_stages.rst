Runs 012 to 014: each stage legal on its own, and both databases judged again
============================================================================

Run 008 was signed off with a fix stage that also mended faults of earlier
stages: it deleted the 1,680 TopVia1 arrays that the grid stage drew at the
Metal5 strap crossings, renamed the 31 clock nets that the tree stage had
given its clones' own names, and buffered the ports. These runs rebuilt the
block with each fault mended in the stage that makes it.

Changes (commit 55f2777)
------------------------

- The grid stage draws the Metal5 straps without via arrays. Each strap lies
  right over a rail of its own net, so where a TopMetal1 stripe of that net
  crosses, the rail's own via stack from Metal1 to TopMetal1 joins the two.
  The stage now counts these joints and stops if a crossing has no TopVia1
  cut. It was seen to fail once, on a copy of the stage that first removed
  VDD's TopVia1 cuts in the west 100 um (800 of 840 joints, exit status 1).
- The tree stage names each clone's net ``clknet_*`` where it makes it.
- Port buffers are inserted by the placement repair, before the design
  repair, instead of by the fix stage.
- The fix stage repairs only timing, electrical rules, nets in parts and
  antennas.

.. list-table:: Grid, run 008 and run 012
   :header-rows: 1

   * - figure
     - run 008
     - run 012
   * - Metal5 straps a net
     - 20
     - 20
   * - strap crossings with TopMetal1 a net
     - 840, with a 3 x 2 TopVia1 array until the fix stage
     - 840, each on a rail's via stack (``pdn.log``)
   * - TopVia1 arrays drawn and deleted
     - 1,680
     - 0
   * - joints between core and SRAM stripes
     - 65 VDD, 67 VSS
     - 65 VDD, 67 VSS
   * - static IR drop, VSS / VDD (sign-off)
     - 0.138% / 0.040%
     - 0.136% / 0.042%

The IR figures equal within the run-to-run spread, as they should: the arrays
had already been deleted before sign-off in run 008, and the rail stacks
carried the straps' current there too.

Run 012: the clean rebuild
--------------------------

``make signoff`` ran in a fresh clone of 55f2777 with an empty build folder,
at 8 threads. The bench files of e9d36b6 (the throughput figures) were pulled
into it before its sign-off step. The stages up to detailed routing gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (run 010)
     - run 012
   * - port buffers
     - 206 in the fix stage
     - 86 inputs and 183 outputs at placement
   * - setup at the tree stage, slow
     - +0.023 ns
     - +0.017 ns
   * - setup at global route, slow
     - +0.060 ns
     - -0.168 ns (bank 7's half select to the bank mux)
   * - global route overflow
     - 0
     - 0
   * - detailed route wire length, vias
     - 5,828,223 um, 431,069
     - 5,829,823 um, 431,162
   * - router markers after routing
     - 0
     - 0
   * - setup before the first fix round
     - -0.424 ns
     - -0.856 ns
   * - setup after the fix and final stages
     - +0.058 ns
     - +0.119 ns

Sign-off of the base (``signoff run signoff/bloater_fdi.toml --record``)
passed 27 checks and failed ``electrical`` at three SRAM pins, with the
throughput goal open:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst bank[5].sram_bank.memory.macro/A_DIN[44] 1.618 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst bank[3].sram_bank.memory.macro/A_DOUT[1] 66.15 fF (at most 64), bank[5].sram_bank.memory.macro/A_DOUT[61] 65.43 fF (at most 64)

The slew came from a ``sg13g2_buf_1`` that the second fix round had inserted
on a write net: the round repairs new nets without any wire, and the net was
routed to 430 um. The read data nets had been stretched by the round's moves.
The run was stopped before the ECO.

Run 013: three fix rounds, strong buffers only (commit 22664fd)
---------------------------------------------------------------

The fix stage now leaves out ``sg13g2_buf_1`` and ``sg13g2_buf_2`` and runs a
third round. The stages up to routing were kept. The rounds found 125, 13 and
10 slew violations (30% margin) and added 155, 10 and 4 cells; setup went from
-0.856 ns to +0.086 ns. Sign-off failed at the same three pins: the write net
was now driven by a hold delay cell (hold repair runs after the design repair
in each round and had turned the buffer into ``sg13g2_dlygate4sd3_1``), and
repair_design does not buffer a net that an SRAM output drives (68.14 and
66.15 fF). The run was stopped before the ECO.

Run 014: the pins stage (commit 70ecf30)
----------------------------------------

A stage between the fix and the final stage extracts the fixed block and
mends the SRAM pins only. An SRAM output whose net is above 90% of the pin's
64 fF gets a ``sg13g2_buf_4`` at the pin, and an SRAM input above 70% of its
0.5952 ns slew limit keeps its driver for the SRAM and the loads within
50 um, while a ``sg13g2_buf_4`` beside the driver takes the others. On run
013's fixed block it buffered 5 outputs (57.6 to 68.1 fF) and 3 inputs (A_DIN,
A_BM and A_REN pins, 0.420 to 1.442 ns), and rerouted 46 nets. A trial final
stage on that database gave setup +0.087 ns, hold +0.023 ns, and no slew or
capacitance violation at the slow corner.

The clean ``make signoff`` then went on from the pins stage in the same
folder, at commit 70ecf30, and built the final stage, the views, both
sign-off runs with ``--record``, the ECO and the own checks.

.. list-table:: Base sign-off, ``signoff run signoff/bloater_fdi.toml``
   :header-rows: 1

   * - figure
     - run 008
     - run 014
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks pass, the output rate goal pending
   * - setup, func, slow / fast
     - +0.058 / +4.011 ns
     - +0.087 / +4.346 ns
   * - hold, func, slow / fast
     - +0.141 / +0.022 ns
     - +0.141 / +0.023 ns
   * - setup, shift, slow / fast
     - +11.724 / +16.248 ns
     - +10.692 / +15.857 ns
   * - worst SRAM pin slew and load, slow
     - not recorded
     - 0.432 ns (limit 0.595), 59.3 fF (limit 64)
   * - clock-pin slew at typical
     - 114.4 ps
     - 113.9 ps
   * - placed cells, utilization
     - 58,101, 56.4%
     - 58,101, 56.4%
   * - wire length, vias
     - 5,830,591 um
     - 5,834,862 um, 432,926
   * - power at the workload
     - 40.9 mW
     - 40.8 mW
   * - IR drop, VSS / VDD
     - 0.138% / 0.040%
     - 0.135% / 0.042%
   * - die area (goal at most 9,075,036 um2)
     - 9,075,035 um2
     - 9,075,035 um2
   * - bench_in_cycles_per_cell
     - 2 (held gaps only)
     - 2.000 (whole run, in_valid never low)
   * - bench_out_cycles_per_cell
     - 0.9259 (pipe transfers)
     - 2.0067 (cells, defined window), pending

The own checks passed on the same layout: targets, TopMetal2, scan shift,
four-state reset, each with its seen-to-fail run.

The ECO round (``make eco``) on run 014's base found -0.389 ns at 11.428 ns
before repair, resized 7 cells and added 1 buffer (8 touched, limit 1,743).
Its sign-off (``signoff run signoff/bloater_fdi_eco.toml --record``) ended in
SIGNOFF OPEN with 29 checks passing and the same goal pending: setup +0.140
ns (slow), +4.084 ns (fast), hold +0.023 ns (fast), power 42.5 mW, IR drop
0.141% on VSS and 0.044% on VDD. The frozen check found no change in logic,
clock tree, pins, outline, TopMetal1 or TopVia1. ``make signoff`` ended
``14 passed, 0 failed`` after 86 minutes from the pins stage on.

Afterwards, at the commit that records these runs, ``make views-commit``
wrote the abstracts and models of both databases into ``views/``, and
``signoff run ... --only rebuilt`` held them to the rebuilt ones (3 of 3
items for each configuration). ``make check-views`` and
``make check-eco-views`` passed on both view sets and
``make check-views-fails`` failed as it must on a spoiled copy. These view
checks are part of ``make signoff`` from that commit on, but were not part
of run 014's. The kit's extra DRC decks ran on run 013's GDS in the
background (``runs/011_extra_decks.rst``).

``signoff run signoff/bloater_fdi.toml --release`` and its ECO twin were
started on run 014's databases at 04:03, with ``-j 3`` each, and had not
finished when the work closed after 34 minutes. Every check that had
finished passed (on the base: lock, rebuilt, design through lvs, sdc and
power; on the ECO up to routing). Neither can end in SIGNOFF PASS while the
output rate goal is open, since a release allows nothing open.
