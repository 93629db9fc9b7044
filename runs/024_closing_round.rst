Run 024: closing round at 84 MHz, ECO and sign-off on run 023's build
=====================================================================

Run 023 built the block from a clean checkout of commit 1a43dee and missed
setup by 0.090 ns at slow on two endpoints after the fix stage's last
reroute. This run adds the closing round and carries the block through the
final stage, the ECO, the hand-off views and sign-off.

First start: electrical repair in the closing round
---------------------------------------------------

Commit 7931c95 adds a closing round at 84 MHz between the pins stage and
the final stage (the ECO's round script without the stepping's
constraints; a block that meets timing is left as it is). Run 024 ran it in
a copy of run 023's build folder, in a clone of that commit, where only the
closing round and the final stage reran (``make final``, 03:33 to 03:45):

.. code-block:: text

   closing round: setup -0.090 ns, hold 0.021 ns on the extracted block
   round 1: cells added 1, resized 1, moved 0, nets to reroute 4

The final stage then read setup +0.063 ns and hold +0.021 ns over both
corners on its own extraction. The round took 10 minutes, most of it in the
detailed router's passes.

The ECO round then ran on this base (``make views eco eco-views``, 03:47 to
04:02; round 1 added 1 cell and resized 5), and both sign-offs were started
with ``--record`` at commit d79d8ac, beside each other. The base's sign-off
failed electrical on one SRAM pin in both modes and all three corners:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 422 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           bank[5].sram_bank.memory.macro/A_DIN[43] 1.247 ns (at most 0.5952)

The closing round's ``repair_design`` had found one fanout miss, on the net
of that pin, where the antenna diodes count among the loads, and buffered it
with an ``sg13g2_dlygate4sd3_1`` (the round bars ``sg13g2_buf_1`` and
``sg13g2_buf_2``; why the repair took a delay cell was not traced). Routed, the delay cell drives the SRAM pin and a
``sg13g2_buf_4`` 1.25 ns slowly. Run 023's base, without the round, passed
electrical. Every other check of the base that finished passed (slack and
clocks among them, with 16 of 16 clock items). The ECO's sign-off passed
every check that finished, electrical included, since the ECO round's own
``repair_design`` mended the pin, but its process ended with status 137 at
04:29 after gate-level simulation and routing, while the machine also ran
run 024's second start and the extra decks. Both sign-offs and the extra
decks on this ECO's GDS were stopped at 04:35, since the databases were to
be built again.

Second start: the closing round repairs timing only
---------------------------------------------------

Commit 6b798cf leaves electrical repair out of the closing round (the ECO
round keeps it). The second start ran in a new copy of run 023's build
folder, in a clone of that commit (``make final views eco eco-views`` from
04:16):

.. code-block:: text

   closing round: setup -0.090 ns, hold 0.021 ns on the extracted block
   round 1: cells added 0, resized 1, moved 0, nets to reroute 2

The final stage read setup +0.042 ns and hold +0.021 ns on its own
extraction.

The base's sign-off ran with ``--record`` at commit 2a3086b, whose
committed base views came from this start (``signoff run
signoff/bloater_fdi.toml --record -j 6``, 04:37 to 05:07):

.. code-block:: text

   SIGNOFF PASS bloater_fdi: 30 passed; not applicable: frozen, levels, faults, record

The ECO round on this base made the same repair as the first start's
closing round: its ``repair_design`` put an ``sg13g2_dlygate4sd3_1`` on
bank 5's ``A_DIN[43]`` net, and the ECO's sign-off failed electrical with
the same 1.247 ns. That sign-off was stopped, and commit 8a7d6eb takes
``repair_design`` out of the ECO round too. The ECO was then made again on
the same base (``make eco eco-views``, with the base's closing round and
final stage held by ``make -o``, since their behaviour did not change):

.. code-block:: text

   round 1: cells added 0, resized 5, moved 0, nets to reroute 11

The ECO's sign-off ran with ``--record`` at commit a8aa94e, whose
committed ECO views came from this ECO (``signoff run
signoff/bloater_fdi_eco.toml --record -j 10``, 05:14 to 05:42):

.. code-block:: text

   SIGNOFF PASS bloater_fdi_eco: 31 passed; not applicable: levels, faults, record

While it ran, a ``make eco-touched`` in the same build folder, at the
commit that changed the round script, rebuilt the closing round, the final
stage and the ECO from 05:14 to 05:37, since the round script is an input
of both. The rebuilt GDS of each database equals the one that its sign-off
read, record for record apart from the GDS header dates, and the closing
round repeated its log line. The touch count on the rebuilt ECO:

.. code-block:: text

   round 1: 5 cells touched (0 added, 0 removed, 5 resized of which 3 also moved, 0 moved only)
   pass: 5 cells touched in all rounds, limit 1731 (3% of 57714 standard cells at the start)

.. list-table:: Run 024 against run 021, sign-off figures
   :header-rows: 1

   * - figure
     - run 021
     - run 024
   * - setup, func, slow / fast
     - +0.174 / +4.431 ns
     - +0.042 / +4.269 ns
   * - hold, func, slow / fast
     - +0.057 / +0.020 ns
     - +0.061 / +0.021 ns
   * - setup, shift, slow / fast
     - +13.168 / +16.782 ns
     - +12.987 / +16.724 ns
   * - port skew, ``clk_cell``, slow / typical / fast
     - 0.662 / 0.414 / 0.273 ns
     - 0.414 / 0.194 / 0.139 ns
   * - insertion spread, ``clk_cell`` registers, slow
     - 1.353 ns
     - 1.239 ns
   * - worst clock-pin transition, typical
     - 84.6 ps
     - 85.8 ps
   * - power at the workload, 84 MHz (clock)
     - 31.618 mW (9.116)
     - 31.552 mW (9.052)
   * - IR drop, worst rail
     - 0.050% (0.605 mV)
     - 0.048% (0.572 mV)
   * - placed cells, utilization
     - 57,905, 55.8%
     - 57,714, 55.8%
   * - balancing (delay) buffers, hold buffers (delay cells)
     - 67, 1,704
     - 56, 1,528
   * - ECO at 87.5 MHz: setup slow / fast, hold slow / fast
     - +0.139 / +4.169, +0.057 / +0.020 ns
     - +0.081 / +4.008, +0.061 / +0.021 ns
   * - ECO power (clock), cells touched
     - 32.902 mW (9.49), 8
     - 32.833 mW (9.423), 5

The project's own checks ran on this start's databases one by one, outside
``make signoff``: the targets, TopMetal2, scan shift and four-state reset
checks and the views check, each with its seen-to-fail run, all passed; the
ECO touch count and its seen-to-fail run passed on the rebuilt ECO, and the ECO views check passed on its sign-off report. No ``make signoff``
ran in one piece on these databases, and neither the ``--release`` runs nor
the kit's extra DRC decks ran on them.
