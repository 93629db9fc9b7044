Run 009: timing ECO to 87.5 MHz
================================

The ECO started from the signed-off database of run 008 and ran one round of
``eco/round.tcl`` (``make eco``, commit a9fd7c4): extraction, the functional
constraints at 11.428 ns with the ECO's own constraint file, clock nets and
clock buffers held, then repair by sizing and buffering only, legalization
of the touched cells with every other cell locked, and routing of their
nets.

At 11.428 ns the base database missed setup by 0.418 ns on 24 endpoints
(flow's extraction, slow corner). The worst path ran from
``mem_ctrl.stage_valid`` through the read-base decode to
``mem_ctrl.read_base[7]``, a chain of fanout buffers and a ``nand3_1``
driving 93 fF with a 1.28 ns edge. A run of the same round on run 007's
database, done first to try the script, found the same path at -0.412 ns.

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   | ... | Viol
      0 |       0 |       0 |        0 | ... |   -0.418 | ... |   33
     38 |       0 |       5 |        0 | ... |   -0.097 | ... |   33
  final |       0 |       8 |        0 | ... |    0.105 | ... |    0
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.

Design repair added two buffers first, for slew and capacitance within the
flow's margins. The router then reached 0 violations on the 28 rerouted
nets with no antenna violation.

.. list-table:: Touched cells (``make eco-touched``)
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - moved
     - total
     - limit
   * - 1
     - 2
     - 0
     - 8 (5 of them also moved)
     - 0 more
     - 10
     - 1,743 (3% of 58,101)

The touch count was seen to fail on spoiled rounds (``make
eco-touched-fails``): 1,801 cells over two rounds, a moved macro and a
narrowed grid stripe each gave a FAIL line.

Sign-off
--------

``signoff run signoff/bloater_fdi_eco.toml`` judged the ECO's final
database and GDS against the signed-off base. Its first whole run failed
power and IR, because the workload bench ran ``clk_cell`` at 11.904 ns
while the ECO signs off at 11.428 ns; ``power.workload`` now passes the
bench that period, and power (42.6 mW) and IR (0.14% on VSS) then passed
in a run of their own. The first run also found no row for the ECO in ``runs/signoff.csv``,
so the whole run was repeated with ``--record``. That run ended in
**SIGNOFF PASS** (30 checks passed; rebuilt, levels, faults and record had
nothing to judge), with the same figures as the first run in every other
check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - logic, clock tree, pins and outline unchanged; cells added 2,
       resized 8, moved 5, nets rerouted 28
   * - equiv
     - all 8,235 registers, 175 outputs and 2,304 SRAM inputs proved equal
       to the synthesized netlist
   * - goals
     - period 11.428 ns (at most 11.428); input 2.0 and output 0.926
       cycles a cell
   * - slack
     - setup +0.106 ns at slow, hold +0.017 ns at fast (func)
   * - clocks, electrical, parasitics, routing, antenna, drc, lvs
     - pass, clock pins at most 114.5 ps at typical

.. list-table:: Worst slack at 87.5 MHz (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.106
     - +2.458
     - +3.751
     - +0.141
     - +0.091
     - +0.017
   * - shift
     - +11.724
     - +14.626
     - +16.248
     - +0.141
     - +0.091
     - +0.017

The setup uncertainty is the specification's 0.357 ns, 3% of the base
period, rather than 3% of 11.428 ns (0.343 ns), because the locked limit
states it in nanoseconds.
