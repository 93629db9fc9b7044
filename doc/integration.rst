Bloater-FDI integration notes
=============================

Bloater-FDI is one flat hard block, about 5.99 mm by 1.52 mm, placed with its
north edge against the equalizer and its south edge against the time
deinterleaver. These notes list what the chip must provide and what it may
rely on. The ports, registers and their behaviour are defined in the interface
page (Bloater-FDI interface).

Two databases are handed off, the 84 MHz block and the 87.5 MHz ECO made on
it, both rebuilt from a clean checkout in run 014. Neither is signed off yet:
both sign-off runs pass every check but the output rate goal, which waits for
an RTL change (see the README). The ECO keeps the outline,
pins, grid and clock tree, so most figures below hold for both, and each one
names the run that gave it. ``make integration-report`` prints every figure
of these notes that comes from a run, for both databases, except the scan
chain lengths, which ``make scan-shift`` prints (see `Hand-off views`_).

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
drawn on TopMetal2, which belongs to the chip. Every output port is driven
by its own ``sg13g2_buf_1``, and every input port but four drives a single
cell (run 014).

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
supply pins are TopMetal1 stripes that run north to south in VDD and VSS
pairs across the whole core, over the SRAMs too. Inside the block, Metal5
straps run east to west and feed the Metal1 rails.

.. list-table:: Supply layers (run 014, the same in its ECO)
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - TopMetal1, the supply pins
     - 84 columns a net, VSS centred at x = 23.68 um and VDD at 31.68 um,
       then every 75.6 um, with five more pairs over the SRAMs' VDD! stubs
     - 4 um, 4 um apart (8 um centre to centre)
     - 75.6 um a pair
   * - Metal5
     - 20 straps a net over the band and the west end
     - 1.8 um
     - 75.6 um a net

The chip must feed the stripes from TopMetal2 straps that run east to west
across the block, with a via at every crossing. The IR drop analysis of
sign-off assumes such straps alternating VDD and VSS 75.6 um apart, so each
net has one every 151.2 um. The first VDD strap lies 37.8 um above the die's
south edge and the first VSS strap 113.4 um above it, ten straps a net. That
gives 815 feed points a rail, listed in ``signoff/bloater_fdi.power.toml``.

Note that the LEF abstract marks as pins only the stripes of the core grid.
Over the SRAM row the stripes belong to the SRAMs' grids. They are drawn and
joined to the core stripes, but the abstract shows them as obstruction, so
only 465 of the VDD feed points and 388 of the VSS feed points lie on a pin
shape. The chip must still place its vias at every crossing, because the IR
figures below assume all 815.

The specification's limit is 3% per rail for the chip and the block
together. The block takes half of it (1.5%), so the chip's grid above may use
the other half. The block's own static drop at the workload's power, with
ideal supplies at the feed points, is:

.. list-table::
   :header-rows: 1

   * - rail
     - run 014, 84 MHz, 40.8 mW
     - run 014 ECO, 87.5 MHz, 42.5 mW
   * - VSS
     - 0.135% (1.62 mV)
     - 0.141% (1.69 mV)
   * - VDD
     - 0.042% (0.50 mV)
     - 0.044% (0.53 mV)

The power is the typical corner's at the sustained workload. Of the 40.8 mW
of run 014 at 84 MHz, the clock network takes 17.2 mW and the SRAMs 4.7 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk_cell``
     - 84 MHz in the first stepping, 87.5 MHz after the timing ECO, 25 MHz in
       scan shift. Below 35 MHz a ring access can miss its frame and be
       answered BUSY.
   * - ``clk_ring``
     - 25 MHz, asynchronous to ``clk_cell``, also 25 MHz in scan shift

Each clock enters on the west edge and has its own tree inside the block.
The SRAM clock pins hang on a branch of the ``clk_cell`` tree that reaches
them about 0.9 ns ahead of the flops at the slow corner (0.4 ns at the fast
corner), to pay the SRAMs' input hold. The chip sees only the flops at the
ports.

The chip's tree must treat each clock pin as a sink with the insertion
delay below. The port budgets count from the mean arrival over all
registers of the clock (3.377 ns for ``clk_cell`` at the slow corner), so
that is the delay to balance against the neighbours' registers. The port
registers, which capture the ``in_*``, ``pipe<k>_ready`` and ``ring_in_*``
inputs and launch the ``in_ready``, ``pipe<k>_*`` and ``ring_out_*``
outputs, sit within the range shown. Sign-off holds every port register,
scan ports included, within 0.5 ns of the mean (0.419 ns at the slow
corner in run 014), and the block's share of each budget covers that.

.. list-table:: Insertion delay in ns, run 014, propagated clocks on the extracted layout without OCV derates
   :header-rows: 1

   * - clock, sinks
     - count
     - slow min
     - slow max
     - slow spread
     - slow mean
     - fast min
     - fast max
     - fast spread
     - fast mean
   * - ``clk_cell`` port registers
     - 246
     - 3.117
     - 3.563
     - 0.446
     - 3.308
     - 1.398
     - 1.637
     - 0.239
     - 1.490
   * - ``clk_cell`` all registers
     - 7,895
     - 2.653
     - 4.000
     - 1.346
     - 3.377
     - 1.218
     - 1.777
     - 0.559
     - 1.513
   * - ``clk_cell`` SRAM clock pins
     - 8
     - 2.332
     - 2.506
     - 0.174
     - 2.458
     - 1.077
     - 1.183
     - 0.106
     - 1.139
   * - ``clk_ring`` port registers
     - 119
     - 0.699
     - 0.867
     - 0.168
     - 0.832
     - 0.292
     - 0.378
     - 0.086
     - 0.357
   * - ``clk_ring`` all registers
     - 340
     - 0.699
     - 0.867
     - 0.168
     - 0.838
     - 0.292
     - 0.378
     - 0.086
     - 0.360

The ECO of run 014 keeps the clock tree, so its figures differ from these
only where an ECO buffer loads a tree net. Sign-off adds 5% OCV to these
delays.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - inside the block
     - outside
     - outside at 84 MHz
     - outside at 87.5 MHz
   * - ``in_*`` (input) and ``in_ready`` (output)
     - 60% of the ``clk_cell`` period
     - 40%
     - 4.762 ns
     - 4.571 ns
   * - ``pipe<k>_*`` (outputs) and ``pipe<k>_ready``
     - 55%
     - 45%
     - 5.357 ns
     - 5.143 ns
   * - ``ring_*``
     - 50% of the ``clk_ring`` period
     - 50%
     - 20 ns
     - 20 ns

Budgets count from the mean clock arrival at the block's registers. In
``func`` the scan ports are timed at half of their own clock's period. In
``shift`` the scan and ring ports take 50% of the 40 ns period and the cell
ports 40%. Every port is characterized with an ``sg13g2_buf_4`` driving it
and a 10 fF load on it, in both modes (the constraint files of each mode and
the sign-off configuration). A chip driver that is weaker than ``sg13g2_buf_4``, or a
load above 10 fF, must be covered by the chip's own timing with the block's
models.

The chip's driver sees the capacitance of the input pins and of the wire up
to them, which the extraction gives as follows.

.. list-table:: Input capacitance in fF, pins and wire, run 014
   :header-rows: 1

   * - ports
     - count
     - slow
     - fast
   * - ``in_*``
     - 37
     - 2.8 to 3.6
     - 2.7 to 3.6
   * - ``pipe<k>_ready``
     - 4
     - 3.4
     - 3.5
   * - ``ring_in_*``
     - 34
     - 2.4 to 4.0
     - 2.3 to 3.9
   * - ``clk_cell``
     - 1
     - 186.4
     - 152.4
   * - ``clk_ring``
     - 1
     - 113.8
     - 95.3
   * - ``rst_cell_n``, ``rst_ring_n``
     - 2
     - 3.6
     - 3.6
   * - ``scan_en``, ``test_mode``
     - 2
     - 3.3 to 22.1
     - 3.4 to 21.0
   * - ``scan_in``
     - 8
     - 2.7 to 3.5
     - 2.6 to 3.5

The clock pins are the heavy ones, since each drives the root buffer of its
tree through the trunk from the west edge. Every other input drives its own
port buffer beside the pin, which the placement stage inserts.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock. Each must stay low for at least
400 ns while both clocks run, and either may be asserted alone. The
interface page gives what each reset clears and how the other domain sees it
(Bloater-FDI interface, section Resets), and the specification derives the
400 ns (Bloater-FDI specification, section Minimum reset length).

A start from power-up goes as follows:

1. Start both clocks and hold ``rst_cell_n`` and ``rst_ring_n`` low for at
   least 400 ns, with ``scan_en`` and ``test_mode`` at 0.
2. Release the resets in either order. ``in_ready`` and every
   ``pipe<k>_valid`` stay low, and ``ring_out_valid`` is low until the ring
   reset is released.
3. Over the ring, write the subframe profile and the pipe map, then
   ``COMMAND.COMMIT``. Frames for this node are answered ERROR until the
   cell reset's release has passed its synchronizer in ``clk_ring``.
4. The input takes cells from the next cell with ``in_subframe_start``.

After a cell reset alone, steps 3 and 4 are needed again, because the reset
clears the profiles and the map. A ring reset alone needs neither.

Test
----

Scan test uses eight chains with no lockup latches, one clock a chain. Only
the shift mode is timed (Bloater-FDI specification, section Clocks, modes
and scan).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk_cell``
     - 1,128 in chains 0 to 5, 1,127 in chain 6
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_ring``
     - 340

In shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz,
so a full load takes 1,128 cycles, or 45.1 us. Every clock gate passes the
clock while ``scan_en`` is 1. ``test_mode`` passes the reset ports straight
to the flops, past the synchronizers, so the tester must hold the resets
steady while it shifts. Capture has no mode of its own in the constraints.
The functional mode times the same register paths at 84 MHz, with the
synchronizers in place of the reset bypass. The chains start and end near
the west edge. The SRAMs are not in the chains, and their BIST ports are
tied off inside the block.

Hand-off views
--------------

Each database has its own set of views, built from its final layout.

.. list-table::
   :header-rows: 1

   * - database
     - layout
     - views
     - made by
   * - 84 MHz, run 014
     - ``build/flow/final.odb``
     - ``build/handoff/``
     - ``make views``
   * - 87.5 MHz, run 014 ECO
     - ``build/eco/final.odb``
     - ``build/handoff_eco/``
     - ``make eco-views``

A set holds the LEF abstract, the netlist, the GDS, the SPEF at the typical,
slow and fast corners, a timing model of the functional mode at the slow and
fast corners, one SDC file for each mode (``func`` and ``shift``) and
corner, and a manifest that lists every file with its database, clock
period and corner. The ECO's set is made with the 87.5 MHz constraints. The
view check (``make check-views`` and ``make check-eco-views``) reads a set
back in fresh sessions and holds each timing model to the block's own port
slack at the same corner and constraints. It allows each clock pin one
common offset of up to 60 ps, and each port 15 ps beyond it. The offset is
real: the model sees the ``clk_cell`` port net (about 0.19 pF) as one load,
so its clock pin reads up to 49 ps late at the slow corner and 24 ps at the
fast one (``clk_ring``: 20 and 17 ps). Input setup and output hold taken from
the models are optimistic by that much, so the chip should keep that margin
at these ports or time the block from the netlist and SPEF.

The views leave out the following:

* The timing models have no typical corner, no ``shift`` mode and no power
  data. The power figures are in these notes.
* The slow and fast SPEF are the nominal extraction with the capacitance
  scaled by 1.12 and 0.88, because the kit's extraction rules have one
  corner. Sign-off reads them the same way.
* The netlist has no fill cells and no supply connections.
* The abstract blocks Metal1 to TopMetal1 over the block and has
  only the core grid's stripes as supply pins (see `Supplies`_).
* The GDS has no metal fill and no seal ring. The SRAMs' layouts are the
  kit's, merged in.

To rebuild a set, run ``make views`` or ``make eco-views`` in a checkout.
Each first reruns every flow stage whose inputs have changed, which from a
clean checkout is the whole flow (``make eco-views`` also runs the ECO round
on the base). ``make signoff`` builds both sets on the way. Then
``make integration-report`` measures the figures of these notes on both
layouts and reads the sign-off reports that ``make signoff`` left, and
``make eco-touched``'s count. It writes ``build/integration/integration.txt``.

What differs between the databases
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 84 MHz, run 014
     - 87.5 MHz, run 014 ECO
   * - ``clk_cell`` period
     - 11.904 ns
     - 11.428 ns (setup uncertainty kept at 0.357 ns)
   * - standard cells without fill
     - 58,101
     - 58,102
   * - cells touched by the ECO
     -
     - 8 in one round: 1 buffer added, 7 cells resized (limit 1,743)
   * - worst setup, ``func``, slow
     - +0.087 ns
     - +0.140 ns
   * - worst hold, ``func``, fast
     - +0.023 ns
     - +0.023 ns
   * - power at the workload
     - 40.8 mW (clock 17.2 mW, SRAMs 4.7 mW)
     - 42.5 mW (clock 17.9 mW, SRAMs 4.9 mW)
   * - IR drop, VSS and VDD
     - 0.135% and 0.042%
     - 0.141% and 0.044%

Logic, clock tree, pins and outline are the same in both, as the ECO's
frozen check in sign-off showed in run 014, with TopMetal1 and TopVia1
compared too. Both netlists are proved equivalent to the same synthesized
netlist.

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

Known limits and what was not checked
-------------------------------------

* The kit's extra DRC rule decks are left out of every sign-off run, as a
  release run leaves them out above 10,000 cells. On the GDS of runs 008 and
  013 five of the six finished with no marker and LU.c did not finish (run
  011). The layout of run 014 has not had them. Sign-off ran the 590 rules of the
  main decks with no marker (run 014, both databases).
* The density rules are not checked, because the block draws no metal fill.
  The chip's fill and its own DRC run must cover the block's area.
* The SRAMs are the kit's black boxes in DRC and LVS, so their insides are
  not checked.
* Hold slack at the fast corner is small in both databases (+0.023 ns in
  each), on a register path inside the pipe 3 FIFO. It rests on the
  flow's hold margin of 0.02 ns.
* At 8K and 16K the block deinterleaves with the requirements' pair
  structure, which the reference standard uses only at 32K. The requirements
  rule here.
* The output rate of the sustained workload is 2.0067 cycles a cell against
  the specification's 2.0, because a write wins every bank conflict. The
  fix is an RTL change in the memory controller, still open.
* A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out (16,177 cycles for 27,000 cells), and a fall from a
  complete 32K pair to 8K stalls it for 221 cycles.
* The insertion delays above are nominal. The IR figures rest on the feed
  points above, of which the abstract shows only those on the core grid as
  pins (see `Supplies`_). No IR analysis was run with the pin shapes alone.
