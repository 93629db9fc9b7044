Run 007: first full pass with the fitted estimates
===================================================

The flow at commit e9b549c rebuilt the block from the floorplan with the
fixes that run 006 called for: wire figures fitted to the sign-off
extraction, the fanout limit in the SDCs, clock buffer clones, design
repair on the global routes and the new legalizer step. The fix stage then
repaired the routed block on its own extraction, and the final stage wrote
the GDS. ``signoff run signoff/bloater_fdi.toml --record`` judged the
result (``-D layout=`` on that build folder).

Stages
------

.. list-table:: Setup at slow and hold at fast after each stage, flow's own figures (ns)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cell area (um2)
     - note
   * - placement with repair
     - -0.006 (1 endpoint)
     - +0.104
     - 4,889,405 with macros (55%)
     - 9,653 buffers for slew, capacitance, fanout and long wires
   * - clock tree
     - +0.023
     - +0.079
     - 5,005,573 (56%)
     - 31 clock buffer clones for the fanout limit
   * - global routing
     - +0.060
     - +0.080
     - 5,022,485 (56%)
     - 0 overflow, 290 buffers of design repair, 0 antenna violations
   * - detailed routing
     - -0.424 (9 endpoints)
     - -0.023
     - 
     - extracted in the fix stage; 0 router markers, 0 antenna violations
       after two rounds
   * - fix
     - see sign-off
     - see sign-off
     - 
     - 206 port buffers, 128 repair buffers, 41 hold buffers, 1,680
       TopVia1 arrays removed, 31 clock nets renamed; rerouted with two
       antenna rounds

The worst path after detailed routing was the one of run 006: from the half
select register of bank 7, at the east end, to the bank multiplexer's cell
register. With the fitted figures it went from -2.233 ns to -0.424 ns, and
the fix stage's repair on the extraction closed it.

Sign-off
--------

The whole run was started on the final database and GDS. All checks but DRC
were then also run together with ``--record`` (``runs/signoff.csv``), which
gave the figures below; both runs agreed on every check that both
finished. The verdict without DRC: 25 passed, three failed, record written.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass (4 of 20 control mutants and 2 of 30 others survive, all
       equivalent at the ports; see the README)
   * - bench, coverage, mutants, gatesim, goals
     - pass: 99.7% of lines, 99.1% of branches; 93.3% and 90.0% of mutants;
       input 2.000 and output 0.926 cycles a cell
   * - placement, macros, grid, routing, antenna, lvs
     - pass: 58,081 cells, 56.4%; 0 router markers, no open or short
   * - power, ir
     - pass: 40.9 mW; 0.14% (1.65 mV) on VSS and 0.04% on VDD at the 815
       feed points a rail
   * - corners, sdc, constrained, exceptions
     - pass
   * - slack
     - pass in both modes at slow, typical and fast
   * - electrical
     - fail: one pin over capacitance
   * - parasitics
     - fail: one net in two parts
   * - clocks
     - fail: two clock pins over the typical slew limit
   * - drc
     - front-end, back-end, well, metal-extension (M1.c to M5.d) and the
       LU.a, LU.d and LU.d1 decks found nothing; the front-end extra deck
       (NW to EXTB rules) and the LU.c deck had not finished after 1 h 37
       min, when the session's work closed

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
     - +0.050
     - +2.708
     - +4.006
     - +0.145
     - +0.094
     - +0.018
   * - shift
     - +11.723
     - +14.625
     - +16.248
     - +0.145
     - +0.094
     - +0.018

Clock insertion of ``clk_cell`` is 3.41 ns at slow (run 005: 4.29 ns), and
the registers on port paths lie within 0.44 ns of their mean arrival.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and next step
   * - electrical, capacitance at slow and typical, both modes
     - ``fanout15192/X`` drives 358.1 fF at slow (limit 300)
     - a fanout buffer of design repair on a long net; another repair
       round on the extraction
   * - parasitics, every corner
     - net8452, into bank 0's ``A_DIN[38]``, extracted in two parts
     - the route joins through the pin of an antenna diode beside the SRAM
       pin, which the extractor does not bridge; routing and LVS find the
       net whole; the net is to be routed again without the diode pin
   * - clocks, slew at typical, both modes
     - 168.7 ps (limit 150) at ``mem_ctrl.stage_cell[28]`` and one more flop
     - a level-7 net of the ``clk_cell`` tree that also feeds flops; its
       driver or load is to be split
   * - drc
     - no verdict
     - two decks had not finished after 1 h 37 min; on run 006 the same two
       ran for more than 2.5 hours. The back-end deck, which found 43,760
       TopVia1 markers on run 006, is clean

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-targets``
     - pass: starting utilization 51.9%, final 56.4%, core 5,966.88 x
       1,493.10 um (4.00:1), die 5,987.04 x 1,515.78 um, all 272 ports on
       their edges, nothing of the block's own on TopMetal2, read latency 4
       cycles on every path from each SRAM to the pipe ports
   * - ``make check-topmetal2``
     - pass: no TopMetal2 or TopVia2 shape in the GDS, TM2.bR not broken
   * - ``make scan-shift``
     - pass: chains of 1,128 (six), 1,127 and 340 flops, traced and shifted
   * - ``make reset-x``
     - pass on the synthesized and the final netlist
   * - seen-to-fail runs
     - each of the four checks fails on its spoiled input
