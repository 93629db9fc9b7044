Run 025: the RTL mends of three port faults on a new base
=========================================================

Commit 0147e45 mends three faults at the ports (PR1 to PR3 in the design
review): the linear write's free room for a full 32K symbol, a cleared
``PIPE_ENABLE`` bit that still held the stream, and the ring answer that a
cell reset cleared while the ring side still read it. The RTL change needs a
new layout of both databases, and this run builds it from a clean clone of
that commit with an empty build folder, at 8 threads (``make signoff``,
from 15:39).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - clk_cell setup, slow (ns)
     - hold (ns)
   * - placement (ideal clocks)
     - 15:47
     - -0.045, one endpoint (write generator to the pair offset)
     - +0.097
   * - tree stage
     - 16:18
     - +0.029
     - +0.078
   * - global route
     - 16:24
     - +0.020, no overflow
     - +0.079
   * - detailed route, extracted
     - 17:45
     - -0.824 (bank 7's half select to the bank mux, six endpoints)
     - -0.051
   * - fix stage, after rounds one and two
     - 18:58
     - -0.011, then +0.373
     - +0.015, then +0.022
   * - closing round
     - 19:12
     - +0.373, block left unchanged
     - +0.022

The tree stage's port register step moved 13 of the 18 port leaves beyond
0.150 ns and made 14 stronger. The furthest port register then lay 0.244 ns
from the mean arrival at slow (0.344 ns in run 023), and the clk_cell
insertion spread at slow was 0.837 ns (3.965 to 4.802 ns), inside the
specification's 1.0 ns target at this stage for the first time (1.086 ns in
run 023). The stage took 31 minutes, detailed routing 81 and the fix stage
73, while testbench simulations shared the machine, and the flow reached
the final stage in 3 h 33 min (15:39 to 19:12).

The committed views were still run 024's, so sign-off's ``rebuilt`` check
could only fail. ``make signoff`` was stopped by hand after the views and
the feed points (815 VDD and 815 VSS, unchanged from run 024). The LEF
abstract came out equal to run 024's, and the timing models moved with the
new netlist. The views were committed from this run, and the sign-offs and
own checks were run one by one in the same build folder.

First base: a scan input's hold
-------------------------------

``signoff run signoff/bloater_fdi.toml --record -j 8`` on this base, at
commit a7492a2 with the new testbench:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 463 s
           fail hold/func/fast_1p32V_m40C: -0.00876 ns (at least 0), scan_in[1] to
           entry[4].map_entry.active_windows[9]$_DFF_PN0_/SCD; 1 of 17683 endpoints miss
   SIGNOFF FAIL bloater_fdi (not signed off): 29 passed; failed: slack

Every other check passed, the testbench's new cases and mutants among
them. The same path missed in shift mode. The capture register is a late
map entry register behind its clock gate (1.770 ns at fast), and the input
budget counts from the register nearest the mean arrival (1.472 ns).

The closing round had seen hold +0.022 ns and left the block as it was. It
read the SDC before the extracted parasitics, so the SDC's choice of the
register nearest the mean arrival came from unloaded clock wires. Commit
4dff42e first lifted ``scan_en``'s case analysis before the round's check
(its repair had always done so). The round still read +0.022 ns, so that
start was stopped in its ECO round. Commit ae1f517 reads the SDC after the
extraction, in the closing round and the ECO round alike:

.. code-block:: text

   closing round: setup 0.373 ns, hold -0.011 ns on the extracted block
   round 1: cells added 1, resized 0, moved 0, nets to reroute 2

The own checks run on the first base all passed (targets, TopMetal2, scan
shift, four-state reset and the ECO touch count of its ECO, each with its
seen-to-fail run). Its ECO's sign-off was stopped once the base was to be
rebuilt.

Second base and its ECO
-----------------------

In the same build folder, in a clone fast-forwarded to commit ae1f517,
``make final views eco eco-views`` (20:11 to 20:46) reran the closing round,
the final stage, the views and the ECO:

.. code-block:: text

   closing round: setup 0.373 ns, hold -0.011 ns on the extracted block
   round 1: cells added 1, resized 0, moved 0, nets to reroute 2      (closing round)
   round 1: cells added 0, resized 4, moved 0, nets to reroute 12     (ECO round)

Both sets of views were committed (e9541b6 and ca6468d), and both databases
were signed off with ``--record``:

.. code-block:: text

   signoff run signoff/bloater_fdi.toml --record -j 8           (at e9541b6, 20:28 to 21:04)
   SIGNOFF PASS bloater_fdi: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/bloater_fdi_eco.toml --record -j 8       (at ca6468d, 20:46 to 21:23)
   SIGNOFF PASS bloater_fdi_eco: 31 passed; not applicable: levels, faults, record

The own checks ran one by one in the build folder, each with its
seen-to-fail run: targets, TopMetal2, scan shift, four-state reset, the ECO
touch count (and both views checks with the base's seen-to-fail run); all passed).

.. code-block:: text

   round 1: 4 cells touched (0 added, 0 removed, 4 resized of which 2 also moved, 0 moved only)
   pass: 4 cells touched in all rounds, limit 1724 (3% of 57482 standard cells at the start)

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 025
   * - setup, func, slow / fast (ns)
     - +0.042 / +4.269
     - +0.373 / +4.334
   * - hold, func, slow / fast (ns)
     - +0.061 / +0.021
     - +0.022 / +0.027
   * - ECO setup, func, slow / fast (ns)
     - +0.081 / +4.008
     - +0.072 / +4.073
   * - ECO hold, func, slow / fast (ns)
     - +0.061 / +0.021
     - +0.022 / +0.026
   * - power at the workload, 84 MHz (clock network)
     - 31.55 mW (9.05)
     - 31.63 mW (9.16)
   * - power after the ECO
     - 32.83 mW (9.42)
     - 32.91 mW (9.53)
   * - furthest port register from the mean, slow
     - 0.414 ns
     - 0.292 ns
   * - insertion spread, clk_cell, slow, extracted
     - 1.239 ns
     - 1.166 ns
   * - placed cells, utilization
     - 57,714, 55.8%
     - 57,482, 55.7%
   * - IR drop, worst rail
     - 0.048%
     - 0.066% (0.79 mV)
   * - ECO cells touched
     - 5 of 1,731
     - 4 of 1,724

Not run on run 025's databases: the ``--release`` runs, the kit's extra DRC
decks, ``make integration-report`` and a count of the clock buffers. The
integration notes keep run 024's measured figures.

