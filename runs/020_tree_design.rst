Run 020: clock trees sized from their loads, judged at the tree stage
=====================================================================

Run 019 put 17.3 mW of release 1.0's 40.0 mW in the clock network, most of
it in ``sg13g2_buf_16`` leaf drivers that each clock about five registers.
This run tried the sizing of the specification's clock structure section on
run 017's placed database (``place.odb``, copied to a build folder of its
own), with the tree stage alone at 4 threads. Nothing after the tree stage
was run here. The chosen settings went into commit 7bb4577, which run 021
builds from the floorplan on.

Clock power at this stage is an estimate. A probe (not committed) reads the
tree database with the typical Liberty and placement parasitics, sets the
activity of every register output, clock gate output and SRAM output from
run 017's sign-off workload, lets the timer carry it through the tree, and
sums the timer's clock group. On run 017's own tree it gives 17.4 mW, where
sign-off gave 17.26 mW on the extracted final layout. Clock-pin transitions
are on placement parasitics, over the 7,896 ``clk_cell`` registers, the 340
``clk_ring`` registers and the eight SRAM clock pins.

Tries
-----

* A: ``-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``, the
  buffer list cut to ``sg13g2_buf_4`` and ``_8``, and run 018's gate copies.
  The root buffer stayed ``sg13g2_buf_16``. The free tree came out as asked,
  but the builder still used ``sg13g2_buf_16`` for the ends of the gated
  H-trees (888) and for its 51 delay buffers, which it takes from the root
  buffer.
* B: A with a ``sg13g2_buf_8`` root and ``-sink_buffer_max_cap_derate 1.0``.
  No ``sg13g2_buf_16`` is left in the trees, and the delay buffers are
  ``sg13g2_buf_8``. But 61 clock pins read more than 0.150 ns at slow, up to
  0.419 ns. They sit on nets that run 700 to 1,800 um: gated H-tree ends over
  the spread map entries, and a few free registers hung on branch nets.
* D: B with three steps after the builder. Gated H-tree ends that drive at
  most 8 registers within 150 um take ``sg13g2_buf_4`` (685 resized). The
  registers of a clock net that lie more than 150 um from its driver get
  leaf buffers of their own (111). The SRAM branches take ``sg13g2_buf_16``
  (their two macros and 525 um of wire read 0.17 ns with ``sg13g2_buf_8``).
  This left 5 pins between 0.150 and 0.164 ns at slow.

.. list-table:: Tree stage on run 017's placement, slow corner unless marked
   :header-rows: 1

   * - figure
     - run 017's tree
     - A
     - B
     - D
   * - clock power, estimate
     - 17.4 mW
     - 10.1 mW
     - 9.4 mW
     - 9.4 mW
   * - ``sg13g2_buf_16`` in the trees
     - 2,035
     - 1,067
     - 3
     - 7
   * - delay buffers
     - 70
     - 51
     - 45
     - 45
   * - insertion, ``clk_cell`` registers, min to max (mean)
     - 3.663 to 4.449 (4.034) ns
     - 3.828 to 4.704 (4.228) ns
     - 3.886 to 4.831 (4.267) ns
     - 3.918 to 4.786 (4.264) ns
   * - spread at slow and at fast
     - 0.786 and 0.492 ns
     - 0.876 and 0.425 ns
     - 0.945 and 0.398 ns
     - 0.868 and 0.380 ns
   * - clock pins above 0.150 ns, slow and fast
     - 164 and 130
     - not measured
     - 61 and 2
     - 5 and 0
   * - worst clock-pin transition, slow and fast
     - 0.421 and 0.314 ns
     - not measured
     - 0.419 and 0.250 ns
     - 0.164 and 0.070 ns
   * - hold buffers
     - 1,470
     - not counted
     - 1,633
     - 1,558
   * - setup WNS, ``clk_cell``
     - +0.019 ns
     - +0.008 ns
     - +0.008 ns
     - +0.004 ns
   * - hold WNS, ``clk_cell``, fast
     - +0.080 ns
     - +0.080 ns
     - +0.079 ns
     - +0.080 ns

The three ``sg13g2_buf_16`` left in B sit on the ``clk_cell`` port net ahead
of the tree, where the placement stage's repair buffered it as a long wire;
D adds the four SRAM branch buffers.

The last five slow pins of D sit next to their driver, but the driver's net
still carries several hundred um of wire to the new leaf buffers. For the
base the stage therefore makes the driver of any register clock pin above
0.12 ns at slow one size stronger, up to three passes. On D's database that
changed 20 drivers and left no pin above 0.150 ns. This step was only tried
on D's database in a probe, and it runs for the first time in full in run
021.

What did not work
-----------------

* Leaf buffers below the clock gates before the builder runs, to get the
  gated nets clustered. The builder takes each leaf buffer's output net as a
  clock net of its own, and building and balancing those gave 206 delay
  buffers (45 in D) and a mean insertion 0.22 ns later. With
  ``set_cts_config -skip_nets`` on the leaf nets the names did not resolve
  (STA-0361) and the builder built them all the same. The gated nets keep the
  builder's H-trees, whose ends now drive their 5 or 6 registers from a
  ``sg13g2_buf_4``. Together they draw about 0.3 mW, since they switch only
  while their gate is enabled.
* A fence for the ring slave during global placement made the placer
  diverge (revert to iteration 279 at 0.248 overflow). A strip of 50 um
  after global placement left the legalizer unable to place a ring slave
  flop (DPL-0017) with 44% of the strip filled. The base moves the ring
  slave's 611 cells into an 80 um strip after global placement, where they
  fill 27% and legalize.
* One try between B and D was spoiled: its script was edited while it ran,
  and the tool read the changed file part way (an unknown flag at line 382).
  It is left out of the table.
