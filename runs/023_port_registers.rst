Run 023: port registers brought to the mean arrival, built and judged from a clean checkout
==========================================================================================

Run 021's base missed sign-off's port skew limit on one register, a map
entry's port register behind its clock gate (0.662 ns from the mean arrival
at slow, limit 0.5 ns). Run 022 tried a step that takes the tree builder's
balancing buffers off late gates. This run puts that step into the tree
stage together with a second one for the leaves of the port registers
(specification, clock structure; design review, CR8), and builds and judges
the result from a clean checkout.

Tree-stage tries on run 021's placement
----------------------------------------

Each try ran the tree stage alone at 8 threads on a copy of run 021's placed
database (the placement is the same in every run of this flow at 8 threads).

With run 022's step alone, the furthest port registers were the 32 input
registers ``cell_in.hold_data`` in the north-west corner, 0.37 ns after the
mean at slow on placement parasitics. Their leaf drivers hang 1.1 mm from
their branch node at the end of the longest branch: leaf 127's input arrived
0.18 ns after its driver's output, and the leaf itself took 0.35 ns to its
eight registers. No tree node within 250 um was earlier, so a first version
of the leaf step, with that reach, kept every leaf.

.. list-table:: Tries of the leaf step, slow corner, placement parasitics
   :header-rows: 1

   * - try
     - leaves tried, moved, made stronger
     - furthest port register at the end of the step
     - furthest port register at the end of the stage
     - step's time
   * - reach 250 um, tolerance 0.15 ns
     - 5 tried, none moved (stopped)
     - not reached
     - not reached
     - about 1 min a leaf
   * - reach 1.6 mm, 3 nodes a leaf, tolerance 0.10 ns
     - 33, 28, 16
     - 0.280 ns
     - +0.342 ns (``cell_in.hold_data[20]``)
     - about 35 min
   * - reach 1.6 mm, 3 nodes a leaf, tolerance 0.15 ns (the flow, run 023
       below)
     - 16, 14, 9
     - 0.283 ns
     - +0.344 ns (``cell_in.hold_data[20]``)
     - about 15 min

The tighter tolerance moved twice as many leaves for the same result. Two
causes were read from the tries. First, the step's check on the other port
registers allowed any of them to become as late as the latest one not yet
treated, so leaves moved later onto a shared node pushed earlier ones back.
Second, the SRAM branches are built after the step, and channel 0's branch
hangs on ``clknet_2_1_0_clk_cell_regs``, the node above the north-west
branch, which delays that whole branch by about 0.07 ns. A variant that ran
the step after the SRAM branches, with a check on each other register, was
started and stopped after six leaves: its check kept two of the three
latest leaves where they were, since every node that could take them also
fed other late leaves.

Clean run of commit 1a43dee
---------------------------

``make signoff`` ran on a clean clone of commit 1a43dee with an empty build
folder, at 8 threads, from 00:57. Synthesis, floorplan, grid and placement
equal run 021's. The stages took:

.. list-table:: Stage times, clean run
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis to placement
     - 01:03
     - 6 min
   * - tree (with both new steps)
     - 01:24
     - 21 min (5 min 44 s in run 021)
   * - global route
     - 01:28
     - 5 min
   * - detailed route
     - 02:14
     - 46 min
   * - fix, three rounds
     - 03:14
     - 60 min
   * - pins and final
     - 03:32
     - 18 min

Tree stage, slow corner on placement parasitics unless marked:

.. code-block:: text

   clock gate copies for distant register groups: 4
   clock leaf drivers resized to sg13g2_buf_4: 752
   leaf buffers for far registers: 81
   clock buffer clones for the fanout limit: 34
   clock drivers made stronger: 21
   balancing buffers taken off late gates: 11 (1.747 ns in all); latest gate now
   0.808 ns after the free registers' mean of 4.228 ns
   port leaves beyond 0.150 ns: 16, moved 14, made stronger 9; furthest port
   register now 0.283 ns from the mean
   clock drivers made stronger: 1

   clk_cell slow insertion mean 4.357  min 3.947  max 5.033 ns  (7896 registers)
   clk_cell fast insertion mean 1.926  min 1.725  max 2.204 ns  (7896 registers)
   clock pins slow worst transition 0.122 ns at bank[7].sram_bank.memory.macro/A_CLK, 0 of 8244 above 0.150 ns
   clock pins fast worst transition 0.068 ns at bank[6].sram_bank.memory.macro/A_CLK, 0 of 8244 above 0.150 ns
   clk_cell slow port registers 260, furthest +0.344 ns from the mean at cell_in.hold_data[20]$_DFFE_PP_/CLK
   clk_cell fast port registers 260, furthest +0.193 ns from the mean at cell_in.hold_data[20]$_DFFE_PP_/CLK

The port registers lay between -0.146 and +0.344 ns of the mean at slow,
within the tree stage's target of 0.35 ns; the map entries' port registers,
at +0.594 ns in run 021, were no longer among the 20 latest. The insertion
spread was 1.086 ns (1.230 ns in run 021), still above the target of 1.0 ns.
The SRAM leads were 0.798 to 0.871 ns at slow and 0.246 to 0.355 ns at fast.
Global route had no overflow (6.84 m of wire), setup +0.004 ns and hold
+0.080 ns.

The fix stage's three rounds started from -0.422 ns of setup after detailed
routing (9 endpoints) and -0.100 and -0.093 ns before the second and third.
The third round met setup on its own extraction with one pin swap
(+0.013 ns), and the final stage's extraction then read -0.090 ns at slow on
two endpoints, on a path from ``mem_ctrl.write_gen.address[0]`` to
``mem_ctrl.read_base[9]`` whose last ``sg13g2_nand3_1`` drives a long wire
(1.46 ns).

The base's sign-off gave SIGNOFF FAIL on slack (that setup miss), record and
rebuilt (the committed views and recorded figures were run 021's), and
clocks, whose only failing item was the pending row for port skew, which
nothing failed any more:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_cell: 0.41368 ns (at most 0.5),
     write_queue.storage[1].value[12]$_DFF_PN0_/CLK at 3.316, mean 3.73;
     0 of 260 port registers over
   port_skew/func/typ_1p20V_25C/clk_cell: 0.19448 ns (at most 0.5), cell_in.hold_data[2]
   port_skew/func/fast_1p32V_m40C/clk_cell: 0.13917 ns (at most 0.5), cell_in.hold_data[2]

The furthest port register at sign-off is now an early one, a write queue
cell bit behind its gate's copy in the north-west corner, 0.414 ns before
the mean. It lay -0.146 ns from the mean at the tree stage at most, so the
extracted layout moved it by about 0.27 ns, more than any register moved in
run 021. The input registers that the leaf step had moved came out at
+0.194 ns at typical and +0.139 ns at fast. The pending rows for port skew
are removed. The other own checks that ran before the run was stopped
(power sources, targets, TopMetal2, scan shift and four-state reset, each
with its seen-to-fail run) passed. The run was stopped at 03:52, before
the ECO, since its base misses setup.

The closing round that mends the setup miss, and the sign-off of the block
with it, are run 024.
