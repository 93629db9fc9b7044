Run 019: where the power of release 1.0 goes
============================================

Release 1.0 (commit c49f5fb, built and signed off in run 017) draws 40.0 mW
at the sustained workload at 84 MHz, of which sign-off's
``clock_power_mw`` is 17.26 mW. Before the clock trees are redesigned we
split that figure by the part of the tree that spends it.

``scripts/power_groups.tcl`` reads a final database with its typical SPEF
and sign-off's per-instance power table (internal, switching and leakage at
the typical corner with the workload's activity), walks both clock trees
from their ports and sums the table by group. It computes no power itself.
It was run on run 017's ``final.odb`` and ``final.spef`` (the same
parasitics as sign-off's typical extraction, only the date line differs)
with sign-off's ``power/instances.tsv``, at 4 threads, in 23 s and 1.2 GB.
It was run the same way on the ECO database and its sign-off table.

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 POWER_DB=build/flow/final.odb \
   POWER_SPEF=build/flow/final.spef POWER_TABLE=build/signoff/full/power/instances.tsv \
   openroad -threads 4 -exit scripts/power_groups.tcl

Groups
------

Every leaf instance of the table falls into exactly one group, and the groups
add up to the table's 39.996 mW. The clock groups (tree buffers, clock-pin
buffers, SRAM branch buffers and clock gates, 2,255 cells) add up to
17.260 mW, which is sign-off's ``clock_power_mw``. A buffer's level counts
the buffers from the port, and "free" and "gated" say whether a clock gate
lies above it. The tree levels are summed here over a few ranges, and the
script prints each level.

.. list-table:: Run 017 at 84 MHz, typical corner (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - trunk (port to first branching)
     - 1
     - 0.013
     - 0.037
     - 0.000
     - 0.050
   * - tree levels 2 to 9
     - 17
     - 0.080
     - 0.122
     - 0.000
     - 0.203
   * - tree levels 10 to 17
     - 165
     - 0.479
     - 0.583
     - 0.000
     - 1.059
   * - tree level 18
     - 86
     - 0.400
     - 0.516
     - 0.000
     - 0.916
   * - tree level 19
     - 136
     - 1.257
     - 1.695
     - 0.000
     - 2.951
   * - tree levels 20 and 21
     - 16
     - 0.006
     - 0.013
     - 0.000
     - 0.019
   * - leaf drivers, free
     - 558
     - 6.787
     - 3.077
     - 0.001
     - 9.865
   * - leaf drivers, gated
     - 908
     - 0.210
     - 0.077
     - 0.001
     - 0.289
   * - delay buffers (``delaybuf_*``)
     - 70
     - 0.854
     - 0.352
     - 0.000
     - 1.206
   * - clock-pin buffers of the fix stage
     - 140
     - 0.057
     - 0.012
     - 0.000
     - 0.069
   * - SRAM clock branch buffers
     - 4
     - 0.025
     - 0.046
     - 0.000
     - 0.072
   * - clock gates (``sg13g2_slgcp_1``)
     - 76
     - 0.109
     - 0.010
     - 0.000
     - 0.120
   * - ``clk_ring`` tree
     - 78
     - 0.283
     - 0.156
     - 0.000
     - 0.439
   * - **clock groups**
     - **2,255**
     - **10.561**
     - **6.695**
     - **0.003**
     - **17.260**
   * - registers on free ``clk_cell`` branches
     - 3,184
     - 10.888
     - 0.129
     - 0.002
     - 11.019
   * - registers behind clock gates
     - 4,712
     - 1.023
     - 0.044
     - 0.003
     - 1.070
   * - ``clk_ring`` registers
     - 340
     - 0.508
     - 0.041
     - 0.000
     - 0.549
   * - data buffers of the repair steps
     - 11,244
     - 1.306
     - 3.148
     - 0.004
     - 4.457
   * - other combinational cells
     - 29,841
     - 0.234
     - 0.561
     - 0.004
     - 0.799
   * - hold buffers (``hold*`` and 5 other delay cells)
     - 1,654
     - 0.076
     - 0.018
     - 0.001
     - 0.095
   * - SRAM macros
     - 8
     - 4.723
     - 0.012
     - 0.013
     - 4.748
   * - fillers, ties and antenna diodes
     - 302,050
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **sum (table total 39.996)**
     - **355,288**
     - **29.318**
     - **10.648**
     - **0.029**
     - **39.996**

By master, the builder's 1,957 ``clk_cell`` buffers are all
``sg13g2_buf_16`` (16.560 mW), as are the 78 of ``clk_ring``. The other
masters on the tree are the 140 clock-pin buffers (``sg13g2_buf_4``) and
the four SRAM branch buffers (``sg13g2_buf_8``). Leakage is 0.029 mW in all.

A driver's switching power covers its net's wire and every load pin, so each
clock net's share was split in proportion to the wire capacitance of the
SPEF and the typical Liberty's pin capacitances.

.. list-table:: Clock net switching by load (mW, total capacitance in pF)
   :header-rows: 1

   * - load
     - ``clk_cell``
     - ``clk_ring``
   * - wire
     - 3.566 (70.31)
     - 0.072 (1.99)
   * - buffer inputs
     - 1.740 (34.48)
     - 0.048 (1.34)
   * - register clock pins
     - 1.180 (23.52)
     - 0.036 (1.01)
   * - clock gate inputs
     - 0.046 (0.38)
     - 
   * - SRAM clock pins
     - 0.004 (0.03)
     - 
   * - antenna diodes
     - 0.003 (0.07)
     - 

Tree shape
----------

The ``clk_cell`` tree is up to 22 buffers deep. Its trunk is a single buffer,
``wire13191``, placed by the repair step 1.6 mm from the pin, and the tree
branches right after it into the register tree and a chain of delay
buffers. The 1,466 leaf drivers carry 5.3 sinks on average, and only 231
have the full cluster of 8. The ``clk_ring`` tree has four levels (1, 4, 16
and 57 buffers) for 340 registers.

.. list-table:: Leaf drivers by their number of sinks (register, gate and SRAM clock pins)
   :header-rows: 1

   * - sinks
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``clk_cell``
     - 19
     - 51
     - 36
     - 392
     - 300
     - 383
     - 54
     - 231
   * - ``clk_ring``
     - 6
     - 8
     - 10
     - 6
     - 4
     - 4
     - 4
     - 24

Where to cut
------------

The free-running leaf drivers take 9.9 mW, more than half of the clock
figure, and most of it is the internal power of ``sg13g2_buf_16`` driving
about five registers each. Smaller leaf buffers in full clusters of 8 would
cut that and also the 34.5 pF of buffer input pins on the level above, which
is more than all the register clock pins together (23.5 pF). The next
targets are the clock wire (3.6 mW) and the delay buffers (1.2 mW). The
3,184 registers on free branches take another 11.0 mW, 10.9 mW of it
internal. That is mostly the clock's, since the 1,084 of them whose output
never toggles in the workload draw 3.6 uW each against 3.4 uW on average
(counted from sign-off's activity file, outside the script). No tree change
reaches it, and only more gating would.

The ECO database at 87.5 MHz gives 41.619 mW in all and 17.961 mW in its
clock groups, again equal to its sign-off figure. Every ``clk_cell`` group
grows by about the clock ratio (4%), and the tree is the same.

Estimates and what was not run
------------------------------

- Every figure is sign-off's typical-corner power at the workload's
  activity, and the SRAM macros rest on the kit's typical model only, so
  they are estimates.
- The split of clock net switching by load is ours. The timer sums the larger
  of the rise and fall pin capacitances over a net, so the Liberty pin
  capacitances were scaled to its sum on each net.
- The port net from the ``clk_cell`` pin to ``wire13191`` (0.16 pF) has no
  driving cell, so its switching is in no group and not in the table.
- Five delay cells in the hold group are named like the repair's data
  buffers (``fanout15270``, ``fanout15271``, ``fanout15295``,
  ``fanout15297`` and ``wire15262``). They are counted there by their master.
- No sign-off command and no power analysis of our own was run.
