Run 008: second fix round and the first SIGNOFF PASS
=====================================================

Run 007 left three one-pin misses and no DRC verdict. This run kept the
routed database of run 007 (stages up to detailed routing unchanged) and
rebuilt the fix and final stages with three changes to ``fix.tcl``:

- The fix now runs in two rounds, each on its own extraction. In run 007
  the buffer ``fanout15192`` had been inserted by the fix's design repair
  on an estimate and then routed to 358.1 fF (limit 300). The second round
  repairs such nets on their real routes.
- Registers whose clock pin is slower than 150 ps at the slow corner get a
  clock buffer beside them. Two registers (``mem_ctrl.stage_cell[28]`` and
  ``mem_ctrl.mem_rd_enable[6]``) hung on level-7 nets of the ``clk_cell``
  tree, about 800 um from their driver, and saw 203 ps at slow and 168.7 ps
  at typical (limit 150 at typical).
- Nets that the extraction finds in parts are routed again. The flow's own
  extraction of run 007's route showed the one net that sign-off found,
  ``net8452``: its route ended on one antenna diode's pin and started again
  from it, and the extractor does not join wires through a pin.

The DRC configuration now leaves out the kit's extra rule decks, which the
command allows above 10,000 cells and which a ``--release`` run leaves out
too (``decks.extra_rules = false``, printed as a note on every run). On run
007 four of the six extra decks had finished clean, and the front-end extra
deck and LU.c had not finished after 1 h 37 min (over 2.5 hours on run 006).
A DRC-only run on run 007's GDS with the main decks found no marker in 983 s.

Fix rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - before (slow setup, flow's extraction)
     - what it did
   * - first
     - -0.424 ns, 9 endpoints
     - 206 port buffers; 10 clock pins buffered (2 on trunk nets, 8 behind
       map-entry clock gates); 128 repair buffers for 109 slew, 18
       capacitance and 9 fanout violations; 3 resized and 5 pin swaps for
       setup; 41 hold buffers; ``net8452`` routed again; 385 cells added and
       1,016 nets rerouted, clean after two antenna rounds (20 diodes)
   * - second
     - +0.058 ns
     - 1 clock pin buffered; 4 buffers and 1 resize for 16 slew and 9
       capacitance violations; 1 hold buffer; 6 cells added and 32 nets
       rerouted, 0 router markers, 0 antenna violations; no net in parts

The flow's final report gave +0.058 ns setup at slow and +0.022 ns hold, and
sign-off +0.058 and +0.022.

Sign-off
--------

``signoff run signoff/bloater_fdi.toml -j 8 --record`` on the final
database and GDS of this run, with an empty pending list, ended in
**SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - check
     - run 007
     - run 008
   * - electrical
     - fail: ``fanout15192/X`` 358.1 fF (limit 300)
     - pass: worst capacitance an SRAM output at 63.1 fF (limit 64)
   * - clocks
     - fail: 168.7 ps at 2 of 8,235 pins at typical
     - pass: worst 114.5 ps at typical
   * - parasitics
     - fail: ``net8452`` in two parts
     - pass: 0 of 56,180 nets partial
   * - drc
     - no verdict (two extra decks unfinished)
     - pass: 590 rules of the main decks, 0 markers, in 1,208 s
   * - all others
     - pass
     - pass, with the figures below

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.058
     - +2.718
     - +4.011
     - +0.141
     - +0.091
     - +0.022
   * - shift
     - +11.724
     - +14.626
     - +16.248
     - +0.141
     - +0.091
     - +0.022

Other figures: 58,101 cells without fill, final utilization 56.4%, power
40.9 mW at the workload, IR drop 0.14% (1.65 mV) on VSS and 0.04% on VDD,
clock pins at most 114.5 ps at typical, register skew on port paths
0.434 ns at slow (limit 0.5), mutants 93.3% and 90.0%, coverage 99.7% of
lines and 99.1% of branches, LVS clean over 355,815 instances.

What was not checked: the kit's extra rule decks (left out as above), the
density rules (no metal fill is drawn in the block), and the inside of the
SRAMs, which the decks take as the kit's black boxes.

Own checks on the same layout
-----------------------------

All pass, each with its seen-to-fail run: ``make check-targets`` (starting
utilization 51.9%, final 56.4%, core 5,966.88 x 1,493.10 um at 4.00:1, die
5,987.04 x 1,515.78 um, all 272 ports on their edges, nothing on
TopMetal2, read latency 4 cycles on every path), ``make check-topmetal2``,
``make scan-shift`` (chains of 1,128 six times, 1,127 and 340) and ``make
reset-x``.

Rebuild from a clean checkout (run 010)
---------------------------------------

``make signoff`` then ran in a fresh clone of commit a9fd7c4 with an empty
``build/``. Every stage ran again from synthesis at 8 threads. The routed
database extracted exactly as run 007's (the SPEF equal line for line but
its date), the fix rounds repeated run 008's, and the final DEF and netlist
equalled those of run 008. The base sign-off run ended in SIGNOFF PASS with
the same figures (setup +0.058 ns, hold +0.022 ns, 40.9 mW), the own checks
and their seen-to-fail runs passed, and the ECO round reproduced run 009's
final DEF, its sign-off run ended in SIGNOFF PASS and its touch count gave
10 cells. The target ended ``13 passed, 0 failed``. The checkout was moved
to commit 4e84fae (documents and the ECO's view recipe) during the run, and
``make eco-views``, which the older target did not call, was run there
afterwards. The lock check was not applicable in the clone's folder, and
passed in runs 008 and 009.
