Runs
====

Each row is one run of the flow on the full block at 11.904 ns, or at
11.428 ns for the ECO. Timing is at
the slow corner (hold at the fast corner) with the specification's
uncertainties and 5% derates, from estimated parasitics until routing and
from sign-off after it. ``signoff.csv`` holds the main figures of the last
recorded sign-off run, as ``signoff run --record`` wrote them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 3003b6c
     - synthesis
     -
     -
     -
     -
     -
     - 662,715 (16 entries)
     - first synthesis, MAP_ENTRIES
   * - 002
     - fd6fc1e
     - placement, no repair
     - -7.261
     - -3,279
     - +0.061
     - not run
     - not run
     - 662,715 before scan
     - first placement
   * - 003
     - 3d7d8e0
     - placement with repair
     - -0.312
     - -0.423
     - +0.102
     - not run
     - not run
     - 991,109
     - placement repair, fences dropped
   * - 004
     - ff52ab1
     - placement with repair
     - +0.039
     - 0
     - +0.104
     - not run
     - not run
     - 951,582
     - demux permission in two cycles
   * - 005
     - 2e039ed
     - detailed routing, router at 0 violations, antenna rounds running
     - +0.053
     - 0
     - -0.016
     - 0
     - 0 (router), 3 antenna pins before the last round
     - 56% utilization after the tree
     - clock tree and global routing
   * - 006
     - 2e039ed, configuration ab5bf19
     - final GDS, whole sign-off run (DRC stopped unfinished)
     - -2.233
     - -62.97
     - -0.090
     - 0
     - 43,760 TopVia1 markers in the back-end deck; two decks unfinished
     - 56.6% utilization
     - first sign-off run: estimates against extraction
   * - 007
     - e9b549c
     - final GDS, whole sign-off run
     - +0.050
     - 0
     - +0.018
     - 0
     - 0 router markers; seven DRC decks clean, two unfinished
     - 56.4% utilization
     - first full pass with the fitted estimates
   * - 008
     - 96ebbdc route, fix stage of this commit
     - final GDS, whole sign-off run: SIGNOFF PASS
     - +0.058
     - 0
     - +0.022
     - 0
     - 0 (main decks; extra decks left out)
     - 56.4% utilization
     - second fix round, clock pins, split net
   * - 009
     - a9fd7c4
     - ECO round on run 008 at 11.428 ns, whole sign-off run of the ECO
     - +0.106
     - 0
     - +0.017
     - 0
     - 0 (main decks)
     - 10 cells touched
     - timing ECO to 87.5 MHz
   * - 010
     - a9fd7c4, then 4e84fae for the ECO's views
     - ``make signoff`` from a clean checkout: every stage, the ECO, both
       sign-off runs and the own checks
     - +0.058 (ECO +0.106)
     - 0
     - +0.022 (ECO +0.017)
     - 0
     - 0 (main decks)
     - 56.4% utilization
     - the same final DEFs as runs 008 and 009
   * - 011
     - 4e84fae's layout (run 008), configuration of e9d36b6
     - the kit's extra DRC decks on run 008's GDS (stopped at 2 h 30 min),
       run 013's (unfinished), and at last on the release GDS of run 015
     -
     -
     -
     -
     - 0 in every deck on the release GDS, LU.c included
     -
     - on the release GDS, ``PASS drc`` with 862 rules in 1 h 55 min
   * - 012
     - 55f2777 (flow), e9d36b6 (bench)
     - ``make signoff`` from a clean checkout, stopped after the base sign-off
     - +0.119
     - 0
     - +0.020
     - 0
     - 0
     - 56.4% utilization
     - legal grid, tree and ports; 3 SRAM pins over their limits
   * - 013
     - 22664fd
     - three fix rounds on run 012's route, base sign-off
     - +0.086
     - 0
     - +0.023
     - 0
     - 0
     - 56.4% utilization
     - the same 3 SRAM pins over their limits
   * - 014
     - 70ecf30
     - pins stage and final on run 013's fix, both sign-off runs, the ECO
       and the own checks
     - +0.087 (ECO +0.140)
     - 0
     - +0.023 (ECO +0.023)
     - 0
     - 0 (main decks)
     - 56.4% utilization
     - SIGNOFF OPEN for both, the output rate goal pending
   * - 015
     - 8a92201, 201f140, da47393
     - clean rebuild after the bank arbitration change, ``make signoff``,
       the ECO round again with strong buffers
     - +0.098 (ECO +0.059)
     - 0
     - +0.022 (ECO +0.022)
     - 0
     - 0 (main decks)
     - 56.4% utilization
     - base SIGNOFF PASS; ECO SIGNOFF PASS after the round with strong buffers (``runs/015_arbitration_closure.rst``)
   * - 016
     - 555b301, da47393
     - ``--release`` on both databases of run 015
     - as run 015
     -
     -
     -
     -
     -
     - base release SIGNOFF PASS; ECO release SIGNOFF PASS (``runs/016_release.rst``)
   * - 017
     - c49f5fb
     - clean ``make signoff`` in one piece for both databases, then
       ``--release`` on both
     - +0.098 (ECO +0.059)
     - 0
     - +0.022 (ECO +0.022)
     - 0
     - 0 (main decks)
     - 56.4% utilization
     - ``17 passed, 0 failed``; base and ECO SIGNOFF PASS, the final DEFs of run 015 again; both ``--release`` runs SIGNOFF PASS (``runs/017_clean_signoff.rst``)
   * - 018
     - c49f5fb (scripts of 201f140)
     - tree stage alone on run 015's placement, twice with a change to the
       write queue's clock gates, and global route with the better one
     - +0.019 at the tree stage, all three
     -
     - +0.079 at the tree stage
     -
     -
     -
     - cause of the late write queue branch found; gate copies proposed for the next base (``runs/018_write_queue_tree.rst``)
   * - 019
     - c49f5fb (database of run 017)
     - power of release 1.0 by group, from sign-off's instance table
     -
     -
     -
     -
     -
     -
     - clock groups 17.260 of 39.996 mW, free leaf drivers 9.865 mW (``runs/019_power_breakdown.rst``)
   * - 020
     - c0aae35 with the tries uncommitted; the chosen settings in 7bb4577
     - tree stage alone on run 017's placement, with the trees sized from
       their loads
     - +0.004 to +0.008 at the tree stage
     - 0
     - +0.079 at the tree stage
     -
     -
     -
     - clock power about 9.4 mW against 17.4 mW by the same estimate; 0 to 5 clock pins above 0.15 ns at slow (``runs/020_tree_design.rst``)
   * - 021
     - 4c43490 (first start), 9e000b1
     - clean ``make signoff``: first start stopped in detailed routing after
       a diverged placement; second start through both sign-offs
     - +0.174 (ECO +0.139)
     - 0
     - +0.020 (ECO +0.020)
     - 0
     - 0 (main decks)
     - 55.8% utilization
     - base SIGNOFF FAIL on the port skew at slow (0.662 ns, limit 0.5) besides the stale views and records; 31.6 mW, clock 9.12 mW (``runs/021_new_base.rst``)
   * - 022
     - 8e73b8b with the step uncommitted
     - tree stage and global route on run 021's placement with balancing
       buffers taken off late gates' paths
     - +0.015 at global route
     - 0
     - +0.080 at global route
     - 0
     -
     -
     - furthest port register +0.375 ns at the tree stage (+0.594 in run 021); patch proposed (``runs/022_gate_balance.rst``)
   * - 023
     - 1a43dee
     - clean ``make signoff`` with both tree-stage steps, stopped before the
       ECO
     - -0.090
     - -0.098
     - +0.021
     - 0
     - 0 (main decks)
     - 55.8% utilization
     - port skew 0.414 ns at slow (passes); base SIGNOFF FAIL on the setup miss left by the fix stage's last reroute (``runs/023_port_registers.rst``)
   * - 024
     - 7931c95, 6b798cf and 8a7d6eb on run 023's build
     - closing round, final stage, ECO, views and both sign-offs with
       ``--record``
     - +0.042 (ECO +0.081)
     - 0
     - +0.021 (ECO +0.021)
     - 0
     - 0 (main decks)
     - 55.8% utilization
     - base SIGNOFF PASS, ECO SIGNOFF PASS; 31.6 mW, clock 9.05 mW; first start failed electrical on a delay cell from the closing round's repair_design (``runs/024_closing_round.rst``)
   * - 025
     - 0147e45 (clean clone), then 4dff42e and ae1f517 on its build
     - clean ``make signoff`` stopped after the views; closing round,
       final stage, ECO and sign-offs one by one
     - +0.373 (ECO +0.072)
     - 0
     - +0.022 (ECO +0.022); -0.009 in the first base
     - 0
     - 0 (main decks)
     - 55.7% utilization
     - RTL mends PR1 to PR3; first base SIGNOFF FAIL on one scan input's hold, second base SIGNOFF PASS, ECO SIGNOFF PASS; 31.6 mW, clock 9.16 mW (``runs/025_port_faults.rst``)
