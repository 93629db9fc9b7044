Run 022: balancing buffers taken off the gate tree, judged at the tree stage
============================================================================

Run 021's base missed sign-off's port skew limit on one register (0.662 ns
against 0.5 ns at slow), a port register behind map entry 0's active
copy. Run 021's record traces it to the tree builder, which balances each
clock gate's own pin against the registers and leaves the registers behind
the gates late, the map entries' by up to 0.6 ns. This run tried a step for
the tree stage that corrects it. It ran the tree stage alone at 4 threads on
run 021's placed database, copied to a build folder of its own, and then
global route. Nothing after global route was run, and the step is not in the
flow. It is proposed for the next base in ``runs/022_gate_balance.patch``.

The step comes after the stage's own sizing steps. It measures the arrival
of every ``clk_cell`` register at slow and, for each clock gate, how much
later than the free registers' mean its latest register arrives. Each of the
builder's balancing buffers whose loads reach only clock gates, and whose
gates are all later than the free registers by more than the buffer's own
delay (plus 0.05 ns), is then taken out of the tree, its loads moved to its
input net. A buffer is kept where that would give its input net more than 8
loads.

.. code-block:: text

   balancing buffers taken off late gates: 11 (1.747 ns in all); latest gate now
   0.808 ns after the free registers' mean of 4.228 ns

.. list-table:: Tree stage on run 021's placement, slow corner unless marked
   :header-rows: 1

   * - figure
     - run 021
     - with the step
   * - insertion, ``clk_cell`` registers, min to max (mean)
     - 3.947 to 5.177 (4.416) ns
     - 3.960 to 5.033 (4.349) ns
   * - spread at slow and at fast
     - 1.230 and 0.521 ns
     - 1.073 and 0.479 ns
   * - furthest port register from the mean, slow and fast
     - +0.594 and +0.256 ns (``entry[0].map_entry.active_windows[5]``)
     - +0.375 and +0.182 ns (``cell_in.hold_data[4]``)
   * - worst clock-pin transition, slow and fast
     - 0.129 and 0.072 ns
     - 0.122 and 0.068 ns
   * - setup WNS, ``clk_cell``
     - +0.032 ns
     - +0.023 ns

In run 021 the furthest port register moved from +0.594 ns at the tree
stage to +0.662 ns in sign-off. The same move would leave about 0.44 ns
against the limit of 0.5 ns, which is a small margin. The latest gate's
registers are still 0.8 ns late, because its balancing buffers are shared
with gates that are less late. Taking delay out of shared buffers only where
every gate below can lose it is the safe half of the job; the other half,
adding delay above the free registers, was not tried.

Carried through global route at 4 threads, the tree with the step gave no
overflow (6.84 m of wire, 6.85 m in run 021), +0.015 ns of setup (+0.027 ns
in run 021) and +0.080 ns of hold over both corners (+0.073 ns in run 021).

Not run: detailed routing, the fix stage and sign-off with the step, and the
ECO on such a base.
