Run 021: the next base, built and judged from a clean checkout
===============================================================

Run 021 built the block from a clean clone with an empty build folder, with
``make signoff`` at 8 threads, after the changes of runs 018 to 020: the
outline pinned at the one fixed at RTL freeze, the ring slave's cells in a
strip along the west edge, and clock trees sized from their loads. It is
the base proposed for release 1.1. Its first start ran into a placement
that had diverged and was stopped. The second start ran from commit 9e000b1
at 19:48 and reached the final stage at 22:05 (2 h 17 min).

The base got SIGNOFF FAIL on three checks. Two were expected, because the
committed views and recorded figures were still those of release 1.0 when
the clone was made (``rebuilt`` and ``record``), and the IR feed points in
``signoff/bloater_fdi.power.toml`` were run 015's, so ``make signoff``'s
power-sources step failed too. The views, feed points and recorded figures
were renewed from this run afterwards. The third is a real miss:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 501 s
           fail port_skew/func/slow_1p08V_125C/clk_cell: 0.66221 ns (at most 0.5),
           entry[0].map_entry.active_windows[5]$_DFF_PN0_/CLK at 4.482, mean 3.82;
           1 of 260 port registers over

First start: the placer diverged on the fixed outline
-----------------------------------------------------

The first start ran ``make signoff`` on a clean clone of commit 4c43490 with
an empty build folder. The floorplan came out at the fixed outline (die
5,987.04 x 1,515.78 um, 51.9% at the start) and the ring slave's 611 cells
went into their strip (27% full). Global placement then finished at
iteration 453, but its last 20 iterations doubled the wire length:

.. code-block:: text

      430 |   0.1548 |  3.069156e+06 |   +5.61% |  6.41e-08 |
      440 |   0.1303 |  4.400107e+06 |  +43.37% |  8.56e-08 |
      450 |   0.1117 |  6.367550e+06 |  +44.71% |  1.06e-07 |
   legalized HPWL        7097950.2 u

Run 017's placement had ended at 3.00 m and legalized at 3.48 m. From this
placement the repair step inserted 12,985 buffers (9,697 in run 017), global
route found 11.53 m of wire (7.10 m in run 017), and the tree stage gave an
insertion spread of 1.52 ns at slow with 848 far-register leaf buffers and
92 delay buffers, and missed setup by 0.474 ns on 42 endpoints. The same
tree settings had given 111 leaf buffers, 45 delay buffers and a spread of
0.87 ns on run 017's placement (run 020). The map entries' registers were
spread much further apart, which is what the tree stage's extra buffers
followed. Global route ended at -0.705 ns (a ``sg13g2_nor3_1`` driving
0.150 pF at 2.9 ns of transition on the worst path). The run was stopped in
detailed routing.

Global placement alone on the same grid database gave:

.. list-table::
   :header-rows: 1

   * - target density, target overflow
     - last iterations
     - legalized HPWL
   * - 0.55, 0.10 (first start)
     - diverged after overflow 0.155
     - 7.10 m
   * - 0.55, 0.15
     - stopped at iteration 419
     - 3.78 m
   * - 0.55, 0.12
     - converged
     - 3.48 m
   * - 0.60, 0.10
     - converged at iteration 461
     - 3.38 m

The last two gave the same figures at 4 and at 8 threads. The base takes a
target density of 0.60 (commit 9e000b1), and the second start ran from a
clean clone of that commit.

Second start
------------

Global placement converged (legalized HPWL 3.38 m), and placement ended at
-0.051 ns with 9,591 repair buffers. The tree stage made the four write
queue gate copies, resized 752 gated leaf drivers to ``sg13g2_buf_4``, gave
81 far registers leaf buffers, cloned 34 buffers for the fanout limit, and
made 21 drivers stronger. Its report:

.. code-block:: text

   clk_cell slow insertion mean 4.416  min 3.947  max 5.177 ns  (7896 registers)
   clk_cell fast insertion mean 1.946  min 1.739  max 2.260 ns  (7896 registers)
   clk_ring slow insertion mean 0.716  min 0.695  max 0.766 ns  (340 registers)
   clock pins slow worst transition 0.129 ns at bank[0].sram_bank.memory.macro/A_CLK, 0 of 8244 above 0.150 ns
   clock pins fast worst transition 0.072 ns at bank[0].sram_bank.memory.macro/A_CLK, 0 of 8244 above 0.150 ns

Global route had no overflow (6.85 m of wire) and +0.027 ns of setup. The
fix stage started from -1.028 ns on three endpoints after detailed routing
(weak gates on long detours), reached -0.047 ns after its first round and
+0.174 ns after its second, and buffered no register clock pin in any of its
three rounds (run 017: 140). Stage times were synthesis 0:50, floorplan and
grid 0:38, placement 4:57, tree 5:44, global route 6:55, detailed route
38:22, fix 62:53, pins 16:07 and final 0:21 (min:s).

Why the port skew misses
------------------------

The late register sits behind the active copy's gate of map entry 0. The
tree builder balances the clock gates' own clock pins against the
registers, not the registers behind them, and to do so it put up to eleven
balancing buffers on the gate tree ahead of some gates. Measured directly
after the builder, before the stage's own steps, the free registers arrive
at 4.227 ns on average at slow, the FIFO words at about 4.5 ns and the map
entries' copies at 4.72 to 4.88 ns, because each map entry spreads its 90
registers over about a millimetre and its subtree takes two more levels
and its gate 0.3 ns. The stage's own steps add 0.05 to 0.15 ns to those
branches. In run 017 the same subtrees were built from ``sg13g2_buf_16`` and
were faster, and its furthest port register lay 0.281 ns from the mean.
``-delay_buffer_derate`` 0.5 and 0.0 were each tried at the tree stage on
this placement and left the 67 balancing buffers as they were, so they do
not come from the builder's macro balancing. Every other register lies
within the limit at every corner (0.414 ns at typical, 0.273 ns at fast),
and the limit is 1.2 ns in ``shift``.

The fix belongs in the tree stage: balance each gate's registers, not its
pin, against the free registers, for example by taking balancing buffers
off the gate tree paths of late gates, or by sizing the long gated subtrees
for their wire. It changes the clock tree, so it needs another base.

Results against release 1.0
---------------------------

Figures at 84 MHz from sign-off, typical corner for power and slow and fast
for timing. Clock buffers and their power by group are from
``scripts/power_groups.tcl`` on each run's final database and sign-off's
instance table.

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (release 1.0)
     - run 021
   * - power at the workload
     - 40.0 mW
     - 31.6 mW
   * - clock network (sign-off's ``clock_power_mw``)
     - 17.26 mW
     - 9.12 mW
   * - free leaf drivers, power
     - 9.87 mW (558)
     - 4.55 mW (559)
   * - clock buffers, ``clk_cell``
     - 1,957 ``sg13g2_buf_16``, 140 ``sg13g2_buf_4`` (fix stage), 4 ``sg13g2_buf_8``
     - 1,368 ``sg13g2_buf_4``, 602 ``sg13g2_buf_8``, 26 ``sg13g2_buf_16``
   * - clock buffers, ``clk_ring``
     - 78 ``sg13g2_buf_16``
     - 42 ``sg13g2_buf_4``, 10 ``sg13g2_buf_8``
   * - balancing delay buffers
     - 70
     - 67
   * - hold buffers
     - 1,654
     - 1,704
   * - clock-pin buffers of the fix stage
     - 140
     - 0
   * - insertion spread, ``clk_cell``, slow
     - 1.505 ns
     - 1.353 ns
   * - worst clock-pin transition, typical (sign-off)
     - 113.2 ps
     - 84.6 ps
   * - furthest port register from the mean, slow
     - 0.281 ns
     - 0.662 ns (limit 0.5)
   * - setup, func, slow / fast
     - +0.098 / +4.297 ns
     - +0.174 / +4.431 ns
   * - hold, func, slow / fast
     - +0.143 / +0.022 ns
     - +0.057 / +0.020 ns
   * - setup, shift, slow / fast
     - +10.820 / +15.916 ns
     - +13.168 / +16.782 ns
   * - placed cells without fill
     - 58,073
     - 57,905
   * - utilization, final
     - 56.4%
     - 55.8%
   * - signal wire
     - 5.91 m
     - 5.68 m
   * - die
     - 9,074,308 um2 (5,986.56 x 1,515.78 um)
     - 9,075,035 um2 (5,987.04 x 1,515.78 um)
   * - IR drop, worst rail
     - 0.061% (0.74 mV)
     - 0.050% (0.61 mV), at run 015's 805 and 808 feed points
   * - feed points on the SRAM grids' stripes
     - 805 VDD, 808 VSS
     - 815 VDD, 815 VSS

The power saved is in the clock network (8.1 mW, of which the free leaf
drivers give 5.3 mW) and the ring tree (0.3 mW). The registers on free
branches still take 10.9 mW, almost all of it the internal power of their
own clock pins, which only more gating would reduce.

Everything else in the base's sign-off passed: bench, coverage, mutants,
equivalence, crossings, gate-level simulation, electrical, parasitics,
slack, corners, SDC, placement, routing, antennas, grid, IR drop, power
goal (31.6 mW against 35.0), DRC (main decks) and LVS. The project's own
checks passed with their seen-to-fail runs: targets, TopMetal2, scan shift
through all eight chains, four-state reset and the views check.

The 87.5 MHz ECO on this base
-----------------------------

The ECO round of ``make signoff`` resized 7 cells and added 1 buffer, 8
cells in all against a limit of 1,737 (3% of 57,905), 2 of the resized
ones also moved. Its final DEF equals that of the same round run on a copy
of the base database beside this run, whose touch count gave:

.. code-block:: text

   round 1: 8 cells touched (1 added, 0 removed, 7 resized of which 2 also moved, 0 moved only)
   pass: 8 cells touched in all rounds, limit 1737 (3% of 57905 standard cells at the start)

Its sign-off passed the frozen check (logic, clock tree, pins, outline,
TopMetal1 and TopVia1 unchanged), slack, electrical, IR drop, DRC, LVS and
the goals, among them 32.9 mW against 36.5 mW. It failed the same port skew
item as the base, since the ECO keeps the base's tree, and, like the base,
``rebuilt`` and ``record``.

.. list-table:: 87.5 MHz ECO
   :header-rows: 1

   * - figure
     - run 017 ECO (release 1.0)
     - run 021 ECO
   * - setup, func, slow / fast
     - +0.059 / +4.036 ns
     - +0.139 / +4.169 ns
   * - hold, func, slow / fast
     - +0.143 / +0.022 ns
     - +0.057 / +0.020 ns
   * - power at the workload, clock
     - 41.6 mW, 17.96 mW
     - 32.9 mW, 9.49 mW
   * - IR drop, worst rail
     - 0.064%
     - 0.053% (0.63 mV)
   * - cells touched
     - 11 (3 added, 8 resized)
     - 8 (1 added, 7 resized)

Record of the figures
---------------------

After this run the committed views and feed points were renewed from its
databases (commits 8e73b8b and 8541a51), and ``signoff run --record`` was run
on its base database from a checkout of 8e73b8b, which gave the same figures
as the run's own sign-off (the same slacks, 31.618 mW, and 0.050% of IR
drop at the renewed 815 and 815 feed points). Its only failure was the port
skew item. The same was then done for the ECO's database, whose record run
also failed only on the port skew item and gave the ECO's sign-off figures
again (32.9 mW, +0.139 ns of setup at slow).

Checks of this run's new rules
------------------------------

The floorplan check was run on run 017's placed database, which has the
old outline and no ring slave strip, and failed as it should:

.. code-block:: text

   FAIL: die 5986.56 x 1515.78 um, core 5966.40 x 1493.10 um (fixed outline 5987.04 x 1515.78 um)
   FAIL: ring slave strip exists

With one ring slave register moved to x = 1,000 um on the new placement it
fails with ``clk_ring registers in the west end, x up to 310.1 um (1 of 340
outside, 338 in the ring slave strip)``. On the new placement it passes. In
the final database one ring slave register lies in the row just south of
the strip, still in the west end, and the final database no longer holds
the strip's region, which the stages after the tree stage dropped. This was
seen, not traced.

