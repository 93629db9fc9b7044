Bloater-FDI integration notes
=============================

Bloater-FDI is one flat hard block, about 5.99 mm by 1.52 mm, placed with its
north edge against the equalizer and its south edge against the time
deinterleaver. These notes list what the chip must provide and what it may
rely on. The ports, registers and their behaviour are defined in the interface
page (Bloater-FDI interface).

Two databases are handed off, the 84 MHz block and the 87.5 MHz ECO made on
it. Both were first built from a clean checkout in run 015, after the change
to the memory controller's bank arbitration (commit 8a92201) and to the
supply pins of the LEF abstract (commit 201f140), with the ECO round using
strong buffers only (commit da47393). Run 017 built them again in one clean
``make signoff``, which ended ``17 passed, 0 failed`` with SIGNOFF PASS for
both, and both final DEFs equal run 015's. Both also passed their
``--release`` runs (run 017). The figures below come from run 015 and hold
for run 017, whose sign-off figures are the same.

These notes describe release 1.0 (commit c49f5fb). The base built for
release 1.1 (run 021) is not signed off, so its hand-off views are not yet
described here. Note that its die is one site (0.48 um) wider than release
1.0's, at the outline fixed at RTL freeze, which moves the east edge and
every SRAM's grid.

The ECO keeps the outline, pins, grid and clock tree, so most figures below
hold for both, and each one names the run that gave it.
``make integration-report`` prints every figure of these notes that comes
from a run, for both databases, except the scan chain lengths, which
``make scan-shift`` prints, and the slack of ``clk_ring`` and of the
``shift`` mode, which ``make clock-slack`` prints (see `Hand-off views`_).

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

In run 015 the die is 5,986.56 x 1,515.78 um and the core 5,966.40 x
1,493.10 um. Signals use Metal1 to Metal5. Nothing in the block is drawn on
TopMetal2, which belongs to the chip. Every output port is driven by its own
``sg13g2_buf_1``, and every input port but ``test_mode`` drives a single cell
(run 015).

The floorplan stage sizes the core from the synthesized cell area, so the
outline follows the netlist. The arbitration change left run 015 with
slightly less cell area at synthesis (694,169 against 695,200 um2 in run
014), and its core came out one site (0.48 um) narrower than in runs 007 to
014 (die 5,987.04 x 1,515.78 um). The height and the pin sides are the
same, and the die stays within the specification's die-area goal (9,074,308
against 9,075,036 um2). The pins moved with the core, though. Against run
014's abstract, 149 of the 182 pins on the north and south edges lie 0.48 or
0.96 um further west, and the west edge is unchanged. The chip must therefore
take the outline and the pins from run 015's abstract.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
supply pins are TopMetal1 stripes that run north to south in VDD and VSS
pairs across the whole core, over the SRAMs too. Inside the block, Metal5
straps run east to west and feed the Metal1 rails.

.. list-table:: Supply layers (run 015, the same in its ECO)
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - TopMetal1, the supply pins
     - 79 columns a net, VSS centred at x = 23.68 um and VDD at 31.68 um,
       then every 75.6 um, continued across the SRAMs, with four more pairs
       over the VDD! stubs of banks 0, 3, 4 and 7
     - 4 um, 4 um apart (8 um centre to centre). Two VSS stripes over the
       SRAM row are cut back to 3.34 and 3.10 um by the edges of banks 1
       and 4
     - 75.6 um a pair
   * - Metal5
     - 20 straps a net over the band and the west end
     - 1.8 um
     - 75.6 um a net

The chip must feed the stripes from TopMetal2 straps that run east to west
across the block, with a via at every crossing. The IR drop analysis of
sign-off assumes such straps alternating VDD and VSS 75.6 um apart, so each
net has one every 151.2 um. The first VDD strap lies 37.8 um above the die's
south edge and the first VSS strap 113.4 um above it, ten straps a net. On
run 015 that gives 805 VDD and 808 VSS feed points, which
``scripts/power_sources.tcl`` writes from the final database into
``signoff/bloater_fdi.power.toml``. Run 014 had 815 a rail. The narrower core
moved the SRAMs and their grids against the stripe columns, so a few
stripes over the SRAM row were dropped or cut back (Bloater-FDI
specification, section Power grid).

Every feed point lies on a supply pin of the abstract. The abstract declares
the stripes of the core grid as pins, and also the SRAM grids' stripes over
the SRAM row and their joints to the core stripes. The view check counts the
feed points on these pins (805 of 805 on VDD and 808 of 808 on VSS, in
both view sets of run 015). The database itself makes pins of the core
grid's stripes only, so only 460 VDD and 388 VSS feed points lie on its own
pin shapes. ``make integration-report`` gives both counts, from the
hand-off abstract and from the database. The chip must place its vias at
every crossing, because the IR figures below assume all of them.

The specification's limit is 3% per rail for the chip and the block
together. The block takes half of it (1.5%), so the chip's grid above may use
the other half. The block's own static drop at the workload's power, with
ideal supplies at the feed points, is:

.. list-table::
   :header-rows: 1

   * - rail
     - run 015, 84 MHz, 40.0 mW
     - run 015 ECO, 87.5 MHz, 41.6 mW
   * - VSS
     - 0.061% (0.74 mV)
     - 0.064% (0.77 mV)
   * - VDD
     - 0.046% (0.55 mV)
     - 0.048% (0.57 mV)

The power is the typical corner's at the sustained workload. Of the 40.0 mW
of run 015 at 84 MHz, the clock network takes 17.3 mW and the SRAMs 4.7 mW.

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
them 0.871 ns ahead of the mean register arrival at the slow corner and
0.362 ns ahead at the fast corner (run 015), to pay the SRAMs' input hold.
The chip sees only the flops at the ports.

The chip's tree must treat each clock pin as a sink with the insertion
delay below. The port budgets count from the mean arrival over all
registers of the clock (3.388 ns for ``clk_cell`` at the slow corner), so
that is the delay to balance against the neighbours' registers. The port
registers, which capture the ``in_*``, ``pipe<k>_ready`` and ``ring_in_*``
inputs and launch the ``in_ready``, ``pipe<k>_*`` and ``ring_out_*``
outputs, sit within the range shown. Sign-off holds every port register,
scan ports included, within 0.5 ns of the mean (0.281 ns at the slow
corner in run 015, 0.280 ns in its ECO), and the block's share of each
budget covers that.

.. list-table:: Insertion delay in ns, run 015, propagated clocks on the extracted layout without OCV derates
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
     - 3.108
     - 3.471
     - 0.364
     - 3.283
     - 1.385
     - 1.575
     - 0.190
     - 1.474
   * - ``clk_cell`` all registers
     - 7,896
     - 3.097
     - 4.602
     - 1.505
     - 3.388
     - 1.382
     - 2.250
     - 0.868
     - 1.540
   * - ``clk_cell`` SRAM clock pins
     - 8
     - 2.409
     - 2.633
     - 0.224
     - 2.517
     - 1.120
     - 1.213
     - 0.093
     - 1.178
   * - ``clk_ring`` port registers
     - 119
     - 0.779
     - 1.003
     - 0.224
     - 0.911
     - 0.323
     - 0.438
     - 0.114
     - 0.388
   * - ``clk_ring`` all registers
     - 340
     - 0.771
     - 1.003
     - 0.232
     - 0.918
     - 0.323
     - 0.438
     - 0.115
     - 0.392

The spread over all ``clk_cell`` registers is wide because of the write
queue's clock branch (see `Known limits and what was not checked`_). The ECO
of run 015 keeps the clock tree, and its insertion delays differ from these by
at most 5 ps. Sign-off adds 5% OCV to these delays.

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

.. list-table:: Input capacitance in fF, pins and wire, run 015 (the same in its ECO)
   :header-rows: 1

   * - ports
     - count
     - slow
     - fast
   * - ``in_*``
     - 37
     - 2.8 to 3.6
     - 2.7 to 3.5
   * - ``pipe<k>_ready``
     - 4
     - 2.7 to 3.4
     - 2.6 to 3.5
   * - ``ring_in_*``
     - 34
     - 2.4 to 4.1
     - 2.4 to 4.0
   * - ``clk_cell``
     - 1
     - 179.2
     - 146.7
   * - ``clk_ring``
     - 1
     - 140.3
     - 116.1
   * - ``rst_cell_n``, ``rst_ring_n``
     - 2
     - 3.2 to 3.5
     - 3.3 to 3.5
   * - ``scan_en``, ``test_mode``
     - 2
     - 4.8 to 19.7
     - 5.1 to 19.2
   * - ``scan_in``
     - 8
     - 2.3 to 3.4
     - 2.3 to 3.5

The clock pins are the heavy ones, since each drives the root buffer of its
tree through the trunk from the west edge. Every other input but
``test_mode`` drives its own port buffer beside the pin, which the placement
stage inserts (86 in run 015).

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

.. list-table:: Scan chains, run 015
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk_cell``
     - 1,128 in each chain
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
   * - 84 MHz, run 015
     - ``build/flow/final.odb``
     - ``build/handoff/``
     - ``make views``
   * - 87.5 MHz, run 015 ECO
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
real: the model sees each clock's port net (about 0.18 pF for ``clk_cell``)
as one load, so in both sets of run 015 the ``clk_cell`` pin reads up to
39.8 ps late at the slow corner and 21.7 ps at the fast one (``clk_ring``:
33.5 and 21.4 ps). Input setup and output hold taken from the models are
optimistic by that much, so the chip should keep that margin at these ports
or time the block from the netlist and SPEF.

The views leave out the following:

* The timing models have no typical corner, no ``shift`` mode and no power
  data. The power figures are in these notes.
* The slow and fast SPEF are the nominal extraction with the capacitance
  scaled by 1.12 and 0.88, because the kit's extraction rules have one
  corner. Sign-off reads them the same way.
* The netlist has no fill cells and no supply connections.
* The abstract blocks Metal1 to TopMetal1 from the west edge up to the
  core's east edge (x = 5,976.48 um in run 015). The 10.08 um strip east of
  the core holds no shape of the block.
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
     - 84 MHz, run 015
     - 87.5 MHz, run 015 ECO
   * - sign-off verdict
     - PASS
     - PASS, with the round of commit da47393
   * - ``clk_cell`` period
     - 11.904 ns
     - 11.428 ns (setup uncertainty kept at 0.357 ns)
   * - standard cells without fill
     - 58,073
     - 58,076
   * - cells touched by the ECO
     -
     - 11 in one round: 3 buffers added, 8 cells resized (limit 1,742)
   * - worst ``clk_cell`` setup, ``func``, slow
     - +0.098 ns
     - +0.059 ns
   * - worst ``clk_cell`` hold, ``func``, fast
     - +0.022 ns
     - +0.022 ns
   * - worst ``clk_ring`` setup (slow) and hold (fast), ``func``
     - +8.868 ns and +0.100 ns
     - +8.392 ns and +0.100 ns
   * - worst setup (slow) and hold (fast), ``shift``
     - ``clk_cell`` +16.833 and +0.022 ns, ``clk_ring`` +10.820 and +0.100 ns
     - ``clk_cell`` +16.831 and +0.022 ns, ``clk_ring`` +10.820 and +0.100 ns
   * - power at the workload
     - 40.0 mW (clock 17.3 mW, SRAMs 4.7 mW)
     - 41.6 mW (clock 18.0 mW, SRAMs 4.9 mW)
   * - IR drop, VSS and VDD
     - 0.061% and 0.046%
     - 0.064% and 0.048%

Logic, clock tree, pins and outline are the same in both, as the ECO's
frozen check in sign-off showed in run 015, with TopMetal1 and TopVia1
compared too. That check counts 3 cells added, 8 resized, 4 moved and 27
nets rerouted. The 4 moved cells are 4 of the 8 resized ones, which the
round's legalizer shifted by up to 5.3 um when they grew. The touch count
counts each of them once, as resized, and names how many of them also
moved. Both netlists are proved equivalent to the same synthesized netlist.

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

* The first ECO round of run 015 put a ``sg13g2_buf_1`` and a
  ``sg13g2_buf_2`` on two SRAM write nets, whose routed slew then broke the
  SRAM inputs' limit (1.587 ns at ``bank[1]`` pin ``A_DIN[16]``). The round
  now uses strong buffers only, and the handed-off ECO database is the one
  of that round (worst SRAM input slew 0.448 ns against 0.595 ns).
* The kit's extra DRC rule decks are left out of every sign-off run, as the
  sign-off configuration leaves them out in a design above 10,000 cells.
  They ran once on the release GDS of the 87.5 MHz database, which run 017
  reproduced exactly, and all 862 rules of the main and extra decks, the
  latch-up decks LU.a, LU.c, LU.d and LU.d1 included, found no marker
  (run 011, fourth start, 1 h 55 min). The 84 MHz GDS differs from it by the
  ECO's 11 cells and 27 nets and has had the main decks only. Sign-off ran
  the 590 rules of the main decks with no marker on both databases (run 017).
* The density rules are not checked, because the block draws no metal fill.
  The chip's fill and its own DRC run must cover the block's area.
* The SRAMs are the kit's black boxes in DRC and LVS, so their insides are
  not checked.
* The outline is not pinned. The floorplan stage derives it from the
  synthesized netlist in every flow run, so a netlist change can move the
  east edge and the pins again, as run 015 did by one site. The chip should
  take the outline and pins from the abstract of the database that it
  integrates, and check them against the previous one.
* The write queue's registers are clocked late. Each word's 54 registers sit
  in two groups 1.4 mm apart (32 in the north-west corner, 22 south of
  bank 1), and the tree builder moved each word's clock gate into bank 0 and
  built an H-tree below it with no leaf buffers. The leaf nets below the
  gates are long, and the fix stage gave 140 register clock pins buffers of
  their own (136 of them in the write queue) to restore the slow edges at
  their far ends, which adds to the delay. In
  run 015 these registers reach up to 4.602 ns of insertion delay at the
  slow corner, against a mean of 3.388 ns over all ``clk_cell`` registers,
  and all 44 registers later than 4.0 ns are in the write queue. The branch
  meets every limit and no port register is later than 3.471 ns, but it is
  poorer than planned. The cause and a fix at the tree stage are in run 018;
  the fix is not in this release (Bloater-FDI specification, section Clock
  trees as built).
* Hold slack at the fast corner is small in both databases (+0.022 ns in
  each, run 015), on a scan path between two registers of the write queue,
  which the ``func`` mode times too. It rests on the flow's hold margin of
  0.02 ns.
* At 8K and 16K the block deinterleaves with the requirements' pair
  structure, which the reference standard uses only at 32K. The requirements
  rule here.
* A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out. The testbench measures 15,536 cycles for 27,000 cells
  on run 015's RTL, against the interface's bound of 21,232. A fall from a
  complete 32K pair to 8K no longer stalls the input (0 cycles, where run 014
  stalled 221).
* The insertion delays above are nominal. The IR figures assume a via at
  every one of the 805 VDD and 808 VSS feed points of run 015, and no IR
  analysis was run with fewer.
