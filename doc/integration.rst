Bloater-FDI integration notes
=============================

Bloater-FDI is one flat hard block, about 5.98 mm by 1.52 mm, placed with its
north edge against the equalizer and its south edge against the time
deinterleaver. These notes list what the chip must provide and what it may
rely on. The ports, registers and their behaviour are defined in the interface
page (Bloater-FDI interface), and the figures here come from run 008, in
which the 84 MHz block passed sign-off. The 87.5 MHz ECO of run 009 keeps
the outline, pins, grid and clock tree of that block.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, west third
     - ``in_*`` (cell input from the equalizer)
     - Metal2
   * - south, east third
     - ``pipe<k>_*`` (pipe outputs to the time deinterleaver)
     - Metal2
   * - west
     - ``clk_cell``, ``clk_ring``, ``rst_cell_n``, ``rst_ring_n``, ``ring_*``,
       ``scan_*``, ``test_mode``
     - Metal3
   * - east
     - none
     -

The die is 5,987.04 x 1,515.78 um and the core 5,966.88 x 1,493.10 um,
fixed at RTL freeze. Signals use Metal1 to Metal5. Nothing in the block is
drawn on TopMetal2, which belongs to the chip. Every signal port has its own
buffer inside the block.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
supply pins are its TopMetal1 stripes, which run north to south as VDD and VSS
pairs, 4 um wide and 4 um apart, every 75.6 um across the whole core, over the
SRAMs too. The chip must feed them from TopMetal2 straps that run east to west
across the block, with vias at every crossing. The block's static IR drop
analysis assumes such straps alternating VDD and VSS 75.6 um apart, so that
each rail has one every 151.2 um, the first VDD strap 37.8 um above the
die's south edge, with a via at every crossing (815 feed points a rail,
listed in ``signoff/bloater_fdi.power.toml``). The block's share of the drop
limit is half of the 3% per rail, so that the chip's grid above may use the
other half. In run 008 the block's own static drop at the workload's power
was 0.04% on VDD (0.48 mV) and 0.14% on VSS (1.65 mV).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk_cell``
     - 84 MHz in the first stepping, 87.5 MHz after the timing ECO; 25 MHz in
       scan shift. Below 35 MHz a ring access can miss its frame and be
       answered BUSY.
   * - ``clk_ring``
     - 25 MHz, asynchronous to ``clk_cell``
   * - ``rst_cell_n``, ``rst_ring_n``
     - asynchronous, active low, at least 400 ns low; either may be asserted
       alone

Each clock enters on the west edge and is buffered inside the block. The
block's SRAMs are clocked about 0.8 ns ahead of its flops by its own tree, so
the chip sees only the flops' insertion delay at the port registers.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
     - outside
   * - ``in_*`` (input) and ``in_ready`` (output)
     - 60% of the ``clk_cell`` period
     - 40%
   * - ``pipe<k>_*`` (outputs) and ``pipe<k>_ready``
     - 55%
     - 45%
   * - ``ring_*``
     - 50% of the ``clk_ring`` period
     - 50%

Budgets count from the mean clock arrival at the block's registers. Every
port is characterized with an ``sg13g2_buf_4`` driver and a 10 fF load.

Rules for the neighbours
------------------------

* The time deinterleaver must never make one pipe's ``ready`` depend on data
  of another pipe. The block reads cells in output order, and a pipe without
  room stalls every later cell on every pipe, so such a dependency can
  deadlock the two blocks.
* The equalizer must tag the first cell of each symbol and subframe, and the
  host must commit a subframe profile before the first subframe after a cell
  reset. ``in_ready`` stays low until then.
* The register ring answers node 3 with a fixed latency of eight ``clk_ring``
  cycles.

Test
----

Scan test uses eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``clk_cell`` and ``scan_in[7]`` to ``scan_out[7]`` on ``clk_ring``, each
starting and ending near the west edge. During shift ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` passes the
reset ports straight to the flops. The SRAMs are not in the chains, and their
BIST ports are tied off inside the block.
