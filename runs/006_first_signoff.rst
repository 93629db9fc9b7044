Run 006: first sign-off run on the routed block
===============================================

Run 005's databases (commit 2e039ed) were routed to the end, with three
antenna rounds, and written out as the final database, netlist and GDS. The
whole ``signoff run signoff/bloater_fdi.toml`` then ran on them, with the
crossing, scan and power-feed entries that land with this record.

What passed
-----------

Lock, design, bench (12 runs), coverage (99.7% of lines, 99.1% of
branches), mutants (28 of 30, control draw 18 of 20), gate-level simulation
of the synthesized and the final netlist, equivalence of the two netlists,
the final netlist against the RTL, structure, crossings, placement, macros,
grid, routing (0 router markers, no opens or shorts), power, static IR drop
at the chip's TopMetal2 crossings, LVS, corners, parasitics, SDC,
constrained and exceptions all passed.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - worst item
   * - slack
     - setup -2.233 ns at slow, ``bank[7].sram_bank.half_select`` to
       ``bank_mux.cell_data[24]``, 97 endpoints; hold -0.090 ns at fast,
       ``scan_in[3]`` to the first flop of chain 3
   * - electrical
     - 381 pins over their slew limit at slow (9.1 ns at a write-queue clock
       gate's enable), 73 over capacitance (717 fF on a read register of
       bank 1), 28 clock buffers with a fanout of 16
   * - clocks
     - clock-pin slew 834 ps at typical on five read registers of bank 1
   * - antenna
     - one clock net of bank 0's read registers, ratio 296.6 on Metal2
       (limit 200)

The flow had reported +0.053 ns of setup at global routing (run 005), so the
estimates were far from the extraction.

Cause
-----

We fitted the extracted capacitance and resistance of every routed net
against its length on each layer. The extraction with the kit's rules gives
about 0.16 to 0.19 fF/um on Metal2 to Metal5, and sign-off takes 1.12 times
that at the slow corner. The platform's figures that the flow used put
Metal5 at 0.086 fF/um, half of the extraction, and a via at 2 ohms against
the 20 ohms that sign-off uses, with one set of figures for both corners. A
long net that global routing put on Metal5 therefore passed repair at about
half of its load. ``o21ai_1`` and ``nand4_1`` gates on the bank-mux path drove
146 and 161 fF at 2.2 and 2.9 ns of slew.

Two further faults sat on top. The legalizer step after each repair moved
any cell that overlapped an SRAM down below the macro row, up to 780 um away.
Repair puts a fanout buffer for the SRAM's mask and data pins at the centre of
its loads, which lies on the SRAM's pin edge, so the buffer ended far below
its pins with a long wire back up. And the tree builder hung 16 leaf buffers
on the root buffer below 28 clock gates, twice the libraries' fanout limit
of 8, which no repair step touches.

Fixes for the next run
----------------------

* A flow file of its own with the fitted figures for each corner
  (capacitance times 1.12 and 0.88, 20 ohms a via), in place of the
  platform's.
* ``set_max_fanout 8`` in both SDCs, so that repair holds data nets to the
  libraries' limit.
* Each clock buffer over the fanout limit gets clones on its input net after
  the tree is built, with its loads shared among them by position.
* Design repair again on the global routes, before timing repair.
* The legalizer step moves a cell that overlaps an SRAM near its pin edge
  sideways into the channel, and keeps cells that lie in a channel.
* The channel fences come off before the repairs at global routing.
* Up to five antenna rounds after detailed routing, in place of three.
* The antenna violation that three rounds left on a clock net of bank 0's
  read registers is covered by the two extra rounds.

DRC
---

The kit's decks ran on the GDS in the same run. The front-end, well and
four of the six extra decks found nothing. The back-end deck found 43,760
markers, all TopVia1 (40,400 TV1.b and 3,360 TV1.a): at each crossing of a
Metal5 strap with a TopMetal1 strap the grid stage's own 3 x 2 TopVia1
array lies half a pitch off the rail's via stack, and the cuts merge. The
front-end extra deck and the latch-up deck were still running after two and
a half hours when the run was stopped to free the machine, so DRC has no
verdict for this layout. The fix stage now removes those arrays.
