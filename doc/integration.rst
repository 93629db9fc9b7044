Bloater-FDI integration notes
=============================

Bloater-FDI is one flat hard block, about 5.99 mm by 1.52 mm, placed with its
north edge against the equalizer and its south edge against the time
deinterleaver. These notes list what the chip must provide and what it may
rely on. The ports, registers and their behaviour are defined in the interface
page (Bloater-FDI interface).

Two databases are handed off, the 84 MHz block and the 87.5 MHz ECO made on
it. These notes describe the candidate for release 1.1. It is now run 025,
built from a clean checkout of commit 0147e45 with the RTL mends of three
faults at the ports and finished at commit ae1f517. Its outline, pins,
supply layers, feed points and LEF abstract equal run 024's. The measured
figures below (insertion delays, pin capacitance, slack, power, scan chains)
are still run 024's, the build before the RTL mends, and were not renewed
from run 025. Run 025's sign-off figures are in the README.
Release 1.1 is not declared yet. Release 1.0 (runs 015 and 017) stays the
signed-off release, and its figures stay in the README's Release 1.0
section.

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

In run 024 the die is 5,987.04 x 1,515.78 um and the core 5,966.88 x
1,493.10 um. Signals use Metal1 to Metal5. Nothing in the block is drawn on
TopMetal2, which belongs to the chip. Every output port is driven by its own
``sg13g2_buf_1`` (183 ports), and every input port but ``test_mode`` drives
a single cell (run 024).

The floorplan stage builds the outline fixed at RTL freeze and no longer
sizes the core from the synthesized cell area, so a netlist change does not
move the outline. The die (9,075,035 um2) is one site (0.48 um) wider than
release 1.0's, with the same height and pin sides. The pins moved with the
core, though. Against release 1.0's abstract, 149 of the 182 pins on the
north and south edges lie 0.48 or 0.96 um further east, and the west edge
is unchanged. The chip must therefore take the outline and the pins from
run 024's abstract.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its
supply pins are TopMetal1 stripes that run north to south in VDD and VSS
pairs across the whole core, over the SRAMs too. Inside the block, Metal5
straps run east to west and feed the Metal1 rails.

.. list-table:: Supply layers (run 024, the same in its ECO)
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - TopMetal1, the supply pins
     - 84 columns a net: 79 with VSS centred at x = 23.68 um and VDD at
       31.68 um, then every 75.6 um, continued across the SRAMs, and five
       more pairs over the VDD! stubs of banks 0, 3, 4, 6 and 7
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
south edge and the first VSS strap 113.4 um above it, ten straps a net. On
run 024 that gives 815 VDD and 815 VSS feed points, which
``scripts/power_sources.tcl`` writes from the final database into
``signoff/bloater_fdi.power.toml``. The committed list was written from run
021 and is the same as run 024's. Release 1.0 had 805 and 808. The wider
core moved the SRAMs and their grids against the stripe columns, so stripes
over the SRAM row were added or lengthened (Bloater-FDI specification,
section Power grid).

Every feed point lies on a supply pin of the abstract. The abstract declares
the stripes of the core grid as pins, and also the SRAM grids' stripes over
the SRAM row and their joints to the core stripes. In run 024, 815 of 815
feed points on VDD and 815 of 815 on VSS lie on these pins, and the
abstracts of the two view sets are the same file. The database itself makes
pins of the core grid's stripes only, so only 465 VDD and 388 VSS feed
points lie on its own pin shapes. ``make integration-report`` gives both
counts, from the hand-off abstract and from the database. The chip must
place its vias at every crossing, because the IR figures below assume all
of them.

The specification's limit is 3% per rail for the chip and the block
together. The block takes half of it (1.5%), so the chip's grid above may use
the other half. The block's own static drop at the workload's power, with
ideal supplies at the feed points, is:

.. list-table::
   :header-rows: 1

   * - rail
     - run 024, 84 MHz, 31.6 mW
     - run 024 ECO, 87.5 MHz, 32.8 mW
   * - VSS
     - 0.048% (0.57 mV)
     - 0.050% (0.60 mV)
   * - VDD
     - 0.038% (0.46 mV)
     - 0.040% (0.48 mV)

The power is the typical corner's at the sustained workload. Of the 31.6 mW
of run 024 at 84 MHz, the clock network takes 9.1 mW and the SRAMs 4.7 mW.
At 87.5 MHz after the ECO the block takes 32.8 mW, of which the clock
network takes 9.4 mW and the SRAMs 4.9 mW.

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
them 0.854 ns ahead of the mean register arrival at the slow corner and
0.324 ns ahead at the fast corner (run 024), to pay the SRAMs' input hold.
The chip sees only the flops at the ports.

The chip's tree must treat each clock pin as a sink with the insertion
delay below. The port budgets count from the mean arrival over all
registers of the clock (3.730 ns for ``clk_cell`` at the slow corner), so
that is the delay to balance against the neighbours' registers. The port
registers, which capture the ``in_*``, ``pipe<k>_ready`` and ``ring_in_*``
inputs and launch the ``in_ready``, ``pipe<k>_*`` and ``ring_out_*``
outputs, sit within the range shown. Sign-off holds every port register,
scan ports included (260 for ``clk_cell``), within 0.5 ns of the mean,
and the block's share of each budget covers that. The furthest is 0.414 ns
from the mean at the slow corner in run 024, in both databases.

.. list-table:: Insertion delay in ns, run 024, propagated clocks on the extracted layout without OCV derates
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
     - 3.634
     - 4.027
     - 0.393
     - 3.734
     - 1.469
     - 1.682
     - 0.212
     - 1.522
   * - ``clk_cell`` all registers
     - 7,896
     - 3.138
     - 4.377
     - 1.239
     - 3.730
     - 1.366
     - 1.802
     - 0.436
     - 1.542
   * - ``clk_cell`` SRAM clock pins
     - 8
     - 2.593
     - 3.059
     - 0.465
     - 2.876
     - 1.123
     - 1.278
     - 0.155
     - 1.219
   * - ``clk_ring`` port registers
     - 119
     - 0.653
     - 0.711
     - 0.057
     - 0.677
     - 0.257
     - 0.281
     - 0.024
     - 0.268
   * - ``clk_ring`` all registers
     - 340
     - 0.653
     - 0.711
     - 0.057
     - 0.677
     - 0.257
     - 0.281
     - 0.024
     - 0.268

The spread over all ``clk_cell`` registers is wider than the tree's target
in the specification (see `Known limits and what was not checked`_). The ECO
of run 024 keeps the clock tree, and its insertion delays differ from these
by at most 1 ps. Sign-off adds 5% OCV to these delays.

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

.. list-table:: Input capacitance in fF, pins and wire, run 024 (the same in its ECO)
   :header-rows: 1

   * - ports
     - count
     - slow
     - fast
   * - ``in_*``
     - 37
     - 2.8 to 3.4
     - 2.7 to 3.4
   * - ``pipe<k>_ready``
     - 4
     - 2.7 to 3.5
     - 2.6 to 3.5
   * - ``ring_in_*``
     - 34
     - 4.7 to 21.1
     - 4.5 to 17.3
   * - ``clk_cell``
     - 1
     - 192.8
     - 157.4
   * - ``clk_ring``
     - 1
     - 58.9
     - 49.2
   * - ``rst_cell_n``, ``rst_ring_n``
     - 2
     - 3.2 to 3.4
     - 3.3 to 3.5
   * - ``scan_en``, ``test_mode``
     - 2
     - 3.1 to 20.2
     - 3.2 to 19.5
   * - ``scan_in``
     - 8
     - 2.3 to 3.4
     - 2.3 to 3.5

The clock pins are the heavy ones. ``clk_cell`` drives the trunk from the
west edge to a buffer about 1.7 mm away, and ``clk_ring`` drives the root
buffer of its tree about 330 um from its pin. Every other input but
``test_mode`` drives its own port buffer (``sg13g2_buf_1``), which the
placement stage inserts (86 in run 024). For 45 of these inputs (every
``in_data`` bit, five ``scan_in`` bits, six ``ring_in_data`` bits and two
``pipe<k>_ready``) hold repair put a delay cell (``sg13g2_dlygate4sd3_1``)
near the pin ahead of the port buffer. The ``ring_in_*`` port buffers sit
with the ring slave in its strip, up to 93 um from their pins, which is why
those inputs carry more wire.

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

.. list-table:: Scan chains, run 024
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
   * - 84 MHz, run 024
     - ``build/flow/final.odb``
     - ``build/handoff/``
     - ``make views``
   * - 87.5 MHz, run 024 ECO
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
real: the model sees each clock's port net (about 0.19 pF for ``clk_cell``
in run 024) as one load, so in both sets of run 015 the ``clk_cell`` pin
read up to 39.8 ps late at the slow corner and 21.7 ps at the fast one
(``clk_ring``: 33.5 and 21.4 ps). Input setup and output hold taken from
the models are optimistic by that much, so the chip should keep that margin
at these ports or time the block from the netlist and SPEF. The offsets of
run 024's sets are not yet measured.

The views leave out the following:

* The timing models have no typical corner, no ``shift`` mode and no power
  data. The power figures are in these notes.
* The slow and fast SPEF are the nominal extraction with the capacitance
  scaled by 1.12 and 0.88, because the kit's extraction rules have one
  corner. Sign-off reads them the same way.
* The netlist has no fill cells and no supply connections.
* The abstract blocks Metal1 to TopMetal1 from the west edge up to the
  core's east edge (x = 5,976.96 um in run 024). The 10.08 um strip east of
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
     - 84 MHz, run 024
     - 87.5 MHz, run 024 ECO
   * - sign-off verdict
     - PASS
     - PASS
   * - ``clk_cell`` period
     - 11.904 ns
     - 11.428 ns (setup uncertainty kept at 0.357 ns)
   * - standard cells without fill
     - 57,714
     - 57,714
   * - cells touched by the ECO
     -
     - 5 in one round, all resized (limit 1,731)
   * - worst ``clk_cell`` setup, ``func``, slow
     - +0.042 ns
     - +0.081 ns
   * - worst ``clk_cell`` hold, ``func``, fast
     - +0.021 ns
     - +0.021 ns
   * - worst ``clk_ring`` setup (slow) and hold (fast), ``func``
     - +8.767 ns and +0.085 ns
     - +8.291 ns and +0.085 ns
   * - worst setup (slow) and hold (fast), ``shift``
     - ``clk_cell`` +16.268 and +0.021 ns, ``clk_ring`` +12.987 and +0.085 ns
     - ``clk_cell`` +16.268 and +0.021 ns, ``clk_ring`` +12.987 and +0.085 ns
   * - power at the workload
     - 31.6 mW (clock 9.1 mW, SRAMs 4.7 mW)
     - 32.8 mW (clock 9.4 mW, SRAMs 4.9 mW)
   * - IR drop, VSS and VDD
     - 0.048% and 0.038%
     - 0.050% and 0.040%

The slacks in the table come from ``make clock-slack``'s script on the
extracted layouts, with the sign-off constraints and derates, and the
``clk_cell`` slacks of both databases equal those of their sign-offs.

The ECO round's own log counts 5 cells resized and none added or moved
(``round 1: cells added 0, resized 5, moved 0``). The touch count on the
round's DEF finds the same 5 cells, and 3 of them also moved, since the
round's legalizer shifted them when they grew. It counts each of them
once, as resized. Both netlists are proved equivalent to the synthesized
netlist (run 024), and sign-off's frozen check found no change to the
ECO's logic, clock tree, pins and outline against the base's.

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

* The ``clk_cell`` insertion spread is 1.239 ns at the slow corner on run
  024's extracted layout, against the tree target of 1.0 ns in the
  specification. The shadow copies of a few map entries come late (up to
  4.377 ns, and every register later than 4.2 ns belongs to a map entry)
  and one write queue word early (from 3.138 ns). The port registers stay
  within sign-off's limit all the same (0.414 ns from the mean at slow,
  limit 0.5 ns), and setup and hold are met at both corners. The
  details are in the specification (Bloater-FDI specification, section
  Clock trees as built).
* The first ECO round of run 015 put a ``sg13g2_buf_1`` and a
  ``sg13g2_buf_2`` on two SRAM write nets, whose routed slew then broke the
  SRAM inputs' limit (1.587 ns at ``bank[1]`` pin ``A_DIN[16]``). The round
  has used strong buffers only since then. The SRAM input slew of run 024's
  ECO passed sign-off's slew limit, its worst input at 0.414 ns against
  0.595 ns at slow (``bank[6]`` pin ``A_BM[63]``). Run 024's first start
  did not: its closing round's electrical repair gave ``bank[5]`` pin
  ``A_DIN[43]`` a delay cell as its driver (1.247 ns), and neither round
  runs that repair any more.
* The kit's extra DRC rule decks are left out of every sign-off run, as the
  sign-off configuration leaves them out in a design above 10,000 cells.
  They ran once, on release 1.0's GDS of the 87.5 MHz database, and all 862
  rules of the main and extra decks, the latch-up decks LU.a, LU.c, LU.d
  and LU.d1 included, found no marker (run 011, fourth start). They have
  not been run on run 024's GDS. Sign-off ran the 590 rules of the main
  decks with no marker on both of run 024's databases.
* The density rules are not checked, because the block draws no metal fill.
  The chip's fill and its own DRC run must cover the block's area.
* The SRAMs are the kit's black boxes in DRC and LVS, so their insides are
  not checked.
* Hold slack at the fast corner is small in both databases (+0.021 ns in
  each, run 024), on a scan path between two registers of the write queue,
  which the ``func`` mode times too. It rests on the flow's hold margin of
  0.02 ns.
* At 8K and 16K the block deinterleaves with the requirements' pair
  structure, which the reference standard uses only at 32K. The requirements
  rule here.
* A 32K subframe that ends on a lone symbol stalls the input while that
  symbol is read out, about 15,550 cycles for 27,000 cells (15,536 in the
  ``early_close_32k`` run of run 024), within the bound of 2 N_lone - 32,768 = 21,232
  that the specification derives. A fall from a complete 32K pair to 8K
  does not stall the input (0 cycles).
* The insertion delays above are nominal. The IR analysis assumes a via at
  every one of the 815 VDD and 815 VSS feed points of run 024, and no IR
  analysis was run with fewer.
