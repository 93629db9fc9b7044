Run 017: one clean ``make signoff`` for both databases, and the release runs
==========================================================================

Run 015 signed off both databases, but its ``make signoff`` ended
``16 passed, 1 failed`` because the first ECO round broke the slew limit at
two SRAM write pins, and the ECO steps were run again by hand after the
round was mended. This run is the whole ``make signoff`` in one piece, in a
fresh clone of commit c49f5fb with an empty build folder, at 8 threads. The
commits after run 015's (6fd9872) change only the touch count's report line,
the integration report's feed point count and documents, so the flow and
the ECO read the same inputs.

``make signoff`` started at 10:43 and ended at 13:37 (2 h 53 min 52 s) with
``17 passed, 0 failed``. Both final DEFs (the 84 MHz block and the ECO)
equal run 015's byte for byte, and the LEF abstracts and Liberty models
written from them equal the ones committed in ``views/``, as the rebuilt
check of both sign-off runs also found. Every figure of both sign-off runs
equals run 015's, apart from the simulators' run times.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis
     - 33 s
     - 48,766 cells with ABC's buffers
   * - floorplan and grid
     - 27 s
     - die 5,986.56 x 1,515.78 um
   * - global placement, placement repair
     - 3 min 32 s
     -
   * - clock tree
     - 3 min 42 s
     -
   * - global route and its repair
     - 20 min 35 s
     -
   * - detailed route and antennas
     - 33 min 39 s
     -
   * - fix, three rounds
     - 37 min 25 s
     -
   * - pins, final
     - 6 min 36 s
     -
   * - views
     - 3 min 13 s
     -
   * - base sign-off
     - 20 min 17 s
     - SIGNOFF PASS, 31 checks passed, frozen, levels and faults not applicable
   * - own checks and the views check
     - 5 min 11 s
     - targets, TopMetal2, scan shift, four-state reset and views, each with
       its seen-to-fail run
   * - ECO round and its final stage, ECO views and their check
     - 13 min 8 s
     - 11 cells touched
   * - ECO sign-off
     - 25 min 9 s
     - SIGNOFF PASS, 32 checks passed, levels and faults not applicable
   * - touch count and its seen-to-fail run
     - 12 s
     - 11 cells in one round against 1,742

The flow up to the GDS took 1 h 47 min, against 2 h 25 min in run 015, which
shared the machine with other runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 84 MHz block
     - 87.5 MHz ECO
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func, slow / fast
     - +0.098 / +4.297 ns
     - +0.059 / +4.036 ns
   * - hold, func, slow / fast
     - +0.143 / +0.022 ns
     - +0.143 / +0.022 ns
   * - setup, shift, slow / fast
     - +10.820 / +15.916 ns
     - +10.820 / +15.916 ns
   * - ``clk_ring``, func setup slow / fast (``make clock-slack``)
     - +8.868 / +10.812 ns
     - +8.392 / +10.336 ns
   * - ``clk_ring``, func hold slow / fast
     - +0.391 / +0.100 ns
     - +0.391 / +0.100 ns
   * - input, sustained workload
     - 2.000 cycles a cell
     - 2.000 cycles a cell
   * - output, sustained workload
     - 1.9752 cycles a cell
     - 1.9752 cycles a cell
   * - IR drop, VSS / VDD
     - 0.061% (0.74 mV) / 0.046% (0.55 mV)
     - 0.064% (0.77 mV) / 0.048% (0.57 mV)
   * - die area
     - 9,074,308 um2
     - 9,074,308 um2
   * - power at the workload
     - 40.0 mW
     - 41.6 mW
   * - cells touched by the ECO
     -
     - 11 (3 added, 8 resized, 4 of these also moved); frozen logic, clock
       tree, pins, outline, TopMetal1 and TopVia1 unchanged

The touch count now names the resized cells that also moved. Sign-off's
frozen check counts those 4 both as resized and as moved, which is why it
reported 4 moved cells where the touch count reported none before.
``make integration-report`` now counts the feed points on the abstract's
supply pins too (805 of 805 VDD and 808 of 808 VSS, with 460 and 388 on the
database's own pins).

Release runs
------------

Both ``--release`` runs read the databases, GDS and views that this
``make signoff`` built, from the same checkout:

.. code-block:: text

   signoff run signoff/bloater_fdi.toml --release -j 4 --out build/signoff/release
   signoff run signoff/bloater_fdi_eco.toml --release -j 8 --out build/signoff/release_eco

The base run started once the base sign-off had ended, beside the ECO part
of ``make signoff``, and took 35 min 25 s: SIGNOFF PASS, 31 passed, with
frozen, levels and faults not applicable. The ECO run started when ``make signoff`` ended,
alone on the machine, and took 23 min 52 s: SIGNOFF PASS, 32 passed, with
levels and faults not applicable. Both runs' figures equal those of the
sign-off runs above. Nothing failed in either.

Not checked
-----------

- The kit's extra DRC decks are left out of both sign-off runs, as sign-off
  does above 10,000 cells. They ran on run 015's ECO GDS, which this run
  reproduced exactly, and every deck passed with no marker in 1 h 55 min
  (run 011, fourth start).
- Density rules, since the block draws no metal fill.
- The SRAMs' inside, which DRC and LVS take as black boxes.
