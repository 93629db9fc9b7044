Run 018: the write queue's clock branch, found at the tree stage
================================================================

The write queue's registers were clocked up to 4.602 ns late at the slow
corner in run 015, against a mean of 3.388 ns over all ``clk_cell``
registers. This run looked for the cause. It ran the tree stage alone, at 4
threads, on the placed database of run 015 (``place.odb``, copied to a build
folder of its own), and compared two changes to it there. The better one was carried on
through global route. Nothing after global route was run, and none of this
is in release 1.0.

First we rebuilt run 015's tree with the scripts of commit 201f140 to know
the setup was right. ``cts_clock.rpt`` came out identical by ``diff``, and
``cts.log`` differed only in the path of the written database.

Cause
-----

Each of the queue's four words has one clock gate and 54 registers, and
placement puts them in two compact groups. The 32 cell bits sit in the
north-west corner (x 54 to 345 um, y 1,276 to 1,416 um) next to the write
data registers that drive ``A_DIN`` of every bank. The 22 tag bits sit
south of bank 1 (x 1,226 to 1,703 um, y 561 to 683 um) next to the queue's
pointers and the gates. The two groups are 1.4 mm apart.

The tree builder handles such a net badly for three reasons, seen in its log
and with its clock-gate debug output switched on.

* It clusters no register net of 200 sinks or fewer. The limit is built into
  the tool, and no option of ``clock_tree_synthesis`` changes it, so the
  flow's cluster size of 8 and diameter of 50 um reach none of the block's
  76 gated nets. The log has no clustering line for the word nets and ends
  with ``Leaf buffers 0``.
* It clones a gate only across a Steiner edge longer than the resizer's
  longest wire, 1,955 um here (``Threshold = 1955314``, then
  ``Created 0 clones``). The gap between the two groups is made of shorter
  edges.
* It moves the gate to the centre of its sinks first. Word 0's gate went from
  (1,439.5, 559.4) to (877.0, 984.9) um, which is inside bank 0, and the
  stage's legalizer later put it under the bank.

Below each gate the H-tree has 1, 2 and 8 buffers. Each of the last 8 drives
6 or 7 registers directly, on nets of 236 to 1,991 um. At the slow corner
the queue's clock pins read 0.231 ns of slew on average and 0.420 ns at
worst, 144 of the 216 above 0.150 ns. The fix stage of run 015 then buffered
140 register clock pins, 136 of them in the write queue, and those buffers
give the late insertion delay. The rest of the tree pays as well, since the
builder balanced every other branch to the late words with 70 delay buffers,
and hold repair put a buffer on each of the 216 storage D pins.

Tries
-----

In the first try, the tree stage gives each clock gate whose registers fall
into groups more than 400 um apart a copy for each further group, with the
same inputs, placed at that group's centre. Groups of fewer than 8 registers
join the nearest larger one, so only the four write queue gates split. In
the second try each word keeps one gate, with an ``sg13g2_buf_8`` placed at
each group, which made the builder clone the gate itself and add a level.

All figures are from the tree stage on placement parasitics, slow corner
unless marked. WQ means the 216 write queue registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - gate copy per group
     - buffer per group
   * - WQ insertion, min to max (mean)
     - 4.220 to 4.420 (4.289) ns
     - 3.705 to 3.872 (3.747) ns
     - 4.157 to 4.372 (4.252) ns
   * - all registers, mean and spread
     - 4.034 and 0.786 ns
     - 3.752 and 0.840 ns
     - 4.194 and 0.760 ns
   * - all registers, mean and spread, fast
     - 1.947 and 0.492 ns
     - 1.811 and 0.410 ns
     - 1.993 and 0.297 ns
   * - WQ clock-pin slew, mean and worst
     - 0.231 and 0.420 ns
     - 0.041 and 0.066 ns
     - 0.041 and 0.066 ns
   * - WQ clock pins above 0.150 ns
     - 144
     - 0
     - 0
   * - delay buffers in the tree
     - 70
     - 43
     - 74
   * - hold buffers (on WQ D pins)
     - 1,467 (216)
     - 1,401 (164)
     - 1,627 (180)
   * - setup WNS, ``clk_cell``
     - +0.019 ns
     - +0.019 ns
     - +0.019 ns
   * - hold WNS, ``clk_cell``, fast
     - +0.080 ns
     - +0.079 ns
     - +0.080 ns
   * - enable setup slack at the WQ gates
     - 5.89 to 6.05 ns
     - 1.75 to 2.56 ns
     - 1.65 to 1.77 ns

The gate copies fix the branch at this stage. The queue's registers arrive at
the mean, their worst clock-pin slew is 0.066 ns, and every register arrives
0.28 ns earlier on average. The spread over all registers grows a little,
because its late end is now set by the map entries, whose gated nets are
unclustered H-trees for the same reason (their slews are fine, at most
0.158 ns). The buffer per group brings the slews down too, but its extra
level makes every register 0.44 ns later than with the copies and costs 226
more hold buffers.

The change proposed for the next base is the first try, in
``runs/018_write_queue_tree.patch`` (a ``split_clock_gates`` step in the tree
stage before the trees are built, and a ``clock_gate_split_gap`` setting of
400 um). It is not applied. It changes the base's netlist and clock tree,
which the ECO's frozen check holds, so it needs a new base, a new sign-off
and a new ECO round, which did not fit in the time left for release 1.0.

Global route
------------

Both tree databases, run 015's and the one with gate copies, were then
carried through the global route stage alone, at 4 threads. The run on run
015's tree gave ``grt_timing.rpt`` identical to run 017's. Figures at the
slow corner unless marked, from the stage's reports and a probe on global
route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - run 015's tree
     - gate copies
   * - overflow
     - 0 (44 extra iterations)
     - 0 (19 extra iterations)
   * - setup WNS and TNS, ``clk_cell``
     - -0.044 and -0.050 ns
     - -0.042 and -0.045 ns
   * - hold WNS, fast
     - +0.080 ns
     - +0.080 ns
   * - WQ insertion, min to max (mean)
     - 3.744 to 4.056 (3.841) ns
     - 3.216 to 3.575 (3.344) ns
   * - WQ clock-pin slew, mean and worst
     - 0.219 and 0.443 ns
     - 0.042 and 0.069 ns
   * - WQ clock pins above 0.150 ns
     - 136
     - 0
   * - worst register clock-pin slew
     - 0.608 ns
     - 0.282 ns
   * - hold buffers in the block (on WQ D pins)
     - 1,570 (216)
     - 1,526 (164)

The 136 pins above 0.150 ns are the ones that run 015's first fix round
buffered, and with the copies there are none. The two failing setup
endpoints at this stage are map entry paths in both runs. A few figures got
worse with the copies: the spread over all registers at slow grows from
0.647 to 0.826 ns (the map entries and pipe FIFOs now set both ends), the
stage adds 22 more hold buffers, the input and SRAM read path groups lose
0.109 and 0.144 ns of setup slack (to 0.981 and 1.482 ns), and the enable
hold slack at the four original gates falls to 0.32 ns. The copies' 2 mm
enable nets got two repeaters each and keep 7.3 ns of setup slack.

Not run
-------

* No stage after global route, so the final insertion delay and the fix
  stage's clock-pin buffers with the change are not measured, and the
  87.5 MHz period was not tried.
* Equivalence, crossings and the scan shift on a netlist with gate copies.
  The copies take the same ``GATE`` and ``SCE`` nets as their originals.
* A probe script that read the SDC again in a fresh session reported a hold
  slack of -0.081 ns at fast from ``pipe[0].fifo.out_data[19]`` to
  ``pipe0_data[19]`` on run 015's tree database, where the stage's own report
  gives +0.079 ns. The likely reason is that the port budgets took a
  different reference pin when the SDC was read again, but it was not
  traced. Sign-off of run 015 found the hold at that port met. The table uses
  the stage's own reports for slack.
