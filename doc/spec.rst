Bloater-FDI specification
=========================

Bloater-FDI sits between the equalizer and the time deinterleaver of our
single-channel layered broadcast demodulator. It takes the equalized data cells
of each OFDM symbol, undoes the frequency interleaving of the ATSC 3.0 physical
layer and hands every cell to the physical-layer pipes that carry it. The block
is flat in IHP SG13G2, with eight 2048x64 single-port SRAMs that together hold
32,768 cells, exactly one 32K symbol. It is signed off at 84 MHz and then taken
to 87.5 MHz by a timing ECO on the frozen database.

What is seen at the ports and registers is defined in the interface page
(Bloater-FDI interface). This page explains how the block does it and derives
the sizes, bounds and budgets. The two never disagree on anything visible at a
port.

Figures that depend on the first synthesis are marked *set at RTL freeze*. They
are collected in the last section, so that they can be filled in together.

Design and data flow
--------------------

A cell enters through ``fdi_cell_in``, which takes at most one cell every two
cycles, counts the cells of each symbol against its subframe profile and hands
the memory controller every symbol with exactly its profiled count, through a
four-entry write queue (``fdi_write_queue``) that absorbs the two cycles in
which the controller places a new symbol. The memory
controller ``fdi_mem_ctrl`` places each symbol in a ring of symbol regions and
writes it through its own copy of the address generator, linearly for an even
symbol and in the pair's permuted order for an odd one. Its read side empties
the oldest stored symbol through a second copy, permuted for an even symbol and
linearly for an odd one, so that cells leave in the order in which the
transmitter's frequency interleaver received them.

The demultiplexer ``fdi_demux`` counts output cells from the subframe start,
matches the count against the pipe map ahead of the read and lets a read go only
when every pipe that will receive the cell has room for it. The read data passes
a read register at its bank, the AND-OR bank mux and a small FIFO to its pipe
port. The register ring runs on its own clock and reaches the cell domain
through a request and acknowledge handshake.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - job
     - main state
   * - ``fdi_cell_in``
     - input register, one cell every two cycles, symbol numbering, profile
       checks, zero completion of short symbols
     - counters, active profile
   * - ``fdi_addr_gen`` (2)
     - one legal address a cycle for a symbol stream, one copy on the read side
       and one on the write side
     - main PRBS, stream position
   * - ``fdi_write_queue``
     - four clock-gated words between the input and the memory controller
     - 4 x 54 flops
   * - ``fdi_mem_ctrl``
     - descriptor queue, placement, free-space and hazard rules, bank decode,
       read and write buses, pair offset PRBS
     - 8 descriptors
   * - ``fdi_sram_bank`` (8)
     - macro, per-bank address select, clock-gated 64-bit read register, half
       select and AND term of the bank mux
     - 64 flops
   * - ``fdi_bank_mux``
     - OR of the eight bank terms into the cell register
     - 32 flops
   * - ``fdi_demux``
     - output-order cell count, match stage, mask queue, pipe credits,
       ``last`` and ``layer``
     - count, mask queue
   * - ``fdi_map_entry`` (MAP_ENTRIES)
     - one pipe map entry with shadow and active copies and its window tracker
     - about 220 flops
   * - ``fdi_pipe_fifo`` (4)
     - eight clock-gated words and the output register of one pipe
     - 9 x 34 flops
   * - ``fdi_ring_slave``
     - ring forwarding, frame decode and answers, in ``clk_ring``
     - 8 stages
   * - ``fdi_reg_bridge``
     - cell side of the handshake, MODE, STATUS, profile shadows, map strobes,
       commit state
     -
   * - wrappers
     - ``fdi_sram_2048x64``, ``fdi_clock_gate`` (``sg13g2_slgcp_1``),
       ``fdi_sync``, ``fdi_reset_sync``
     -

Frequency deinterleaver
-----------------------

Pairs and orders
~~~~~~~~~~~~~~~~

Symbols are numbered from 0 in each subframe, and symbol 2k (even) is paired
with symbol 2k + 1 (odd). One candidate stream serves the whole pair. Cut at the
even symbol's count N_e it gives H_e, and cut at the odd symbol's count N_o it
gives H_o. The block applies the interface's rule:

* even symbol: output cell q is input cell H_e(q);
* odd symbol: output cell H_o(q) is input cell q.

In memory terms, an even symbol is written linearly and read in permuted order,
and an odd symbol is written in permuted order and read linearly. The odd symbol
can therefore be written in place over its own even symbol, since the address
read for candidate i of the even symbol is the address that candidate i of the
odd symbol writes. A subframe that ends on an even symbol (a lone symbol) is
read out as an even symbol with its own pair offset.

Permutation
~~~~~~~~~~~

The permutation follows the frequency interleaver of the ATSC 3.0 physical
layer standard (ATSC Standard: Physical Layer Protocol, A/322, section 7.3
Frequency Interleaving). For FFT size M_max = 2^Nr, candidate i of pair k in a
subframe (i = 0 to M_max - 1) is

    c_i = ( (i mod 2) * 2^(Nr-1) + sum over j of R_i[j] * 2^j )  XOR  G_k

R'_i is the main PRBS word of Nr - 1 bits. R'_0 = R'_1 = 0 and R'_2 = 1. After
that every bit shifts down by one and the top bit R'_i[Nr-2] is the XOR of the
listed bits of R'_(i-1). R_i is R'_i with its bits permuted, R_i[P(n)] =
R'_i[n]. G_k is the symbol offset word of Nr bits, loaded with all ones at every
subframe start and stepped once a pair in the same way, with its new top bit
G[Nr-1] from the listed bits. Note that the offset enters by exclusive OR, not
by addition. The stream of M_max candidates is a permutation of 0 to
M_max - 1.

.. list-table:: Generator constants
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - 8K
     - 16K
     - 32K
   * - M_max, Nr
     - 8,192, 13
     - 16,384, 14
     - 32,768, 15
   * - main PRBS feedback, bits of R'
     - 0, 1, 4, 6
     - 0, 1, 4, 5, 9, 11
     - 0, 1, 2, 12
   * - P(n) for n = 0, 1, 2 and on
     - 7, 1, 4, 2, 9, 6, 8, 10, 0, 3, 11, 5
     - 9, 7, 6, 10, 12, 5, 1, 11, 0, 2, 3, 4, 8
     - 7, 13, 3, 4, 9, 2, 12, 11, 1, 8, 10, 0, 5, 6
   * - offset PRBS feedback, bits of G
     - 0, 1, 4, 5, 9, 11
     - 0, 1, 2, 12
     - 0, 1
   * - G_0, G_1, G_2
     - 0x1FFF, 0x0FFF, 0x07FF
     - 0x3FFF, 0x1FFF, 0x0FFF
     - 0x7FFF, 0x3FFF, 0x1FFF
   * - c_0 to c_7 before the XOR
     - 0 4096 128 4128 2048 4104 1 5120
     - 0 8192 512 8448 16 8456 20 8201
     - 0 16384 128 16448 32 16449 1056 16705

The last row is the unit check for the generator RTL against the model.

The requirements ask for this pair structure at 8K, 16K and 32K, and the block
follows them with the permutation P above for both symbols of a pair at every
size. The standard applies the pair structure only at 32K. At 8K and 16K it
gives a second bit permutation for odd symbols and interleaves both symbols of
a pair in the same direction. The requirements rule here, so the block
implements their pair structure at every size. Note that an 8K or 16K stream
from a transmitter that follows the standard's own odd-symbol permutation would
need a different address generator.

Rejection and candidates a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate at or above the symbol's own count N is rejected, and H_N(q) is the
q-th candidate below N. The loop from the PRBS state through the compare back
to the next state is one cycle and can't be pipelined, so each copy of the
generator looks at C successive candidates a cycle and moves past the first
legal one.

C is the longest run of rejected candidates plus one. The model computes the
run over all 2^Nr offsets and every count from the standard's smallest data-cell
count of each size (4,307 at 8K, 8,614 at 16K, 17,228 at 32K) up to M_max. The
run is 1 at every size, so C = 2. The reason is simple. The top bit of c_i is
(i mod 2) XOR G[Nr-1], so every second candidate lies below M_max / 2 and is
legal whenever N is at least M_max / 2. The run only shrinks as the count
grows, so the smallest count is the worst case.

Counts below M_max / 2 are accepted at the input but are outside the standard.
Two candidates can then both be rejected, and the generator advances by two and
delivers nothing in that cycle. The result is still correct, but the rate falls
to about 2N / M_max legal addresses a cycle, so the odd symbol's writes keep one
cell every two cycles only while N is at least M_max / 4. The rate figures in
this page assume counts of at least M_max / 2.

Two copies and the hazard rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both copies step through the pair's one candidate stream. While an odd symbol
arrives, the read copy rejects at N_e and the write copy at N_o. A candidate
between the two counts is a read with no write (N_o < N_e) or a write into a
cell that holds nothing (N_o > N_e), so a pair with unequal counts stays in
place and loses nothing.

Each copy reports the stream position i of its current address. An in-place
write at position p may go only when the read side has passed p, that is when
its next position is above p or the even symbol's read has finished. Reads may
run ahead at one a cycle while the input pauses, and this one rule keeps them
from overtaking a write that still needs its address. The controller needs no
per-address scoreboard.

Memory
------

Organisation
~~~~~~~~~~~~

A cell address a is 15 bits, since the memory holds exactly 2^15 cells.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - half
     - a[0]
     - 32-bit half of the 64-bit word
   * - bank
     - a[3:1]
     - one of the eight macros
   * - word
     - a[14:4]
     - macro address (A_ADDR)

The bank sits on low address bits so that consecutive cells spread over all
eight macros. The memory makes one read and one write a cycle, in different
banks. Each bank takes the write word on A_ADDR in a cycle in which it is
written and the read word otherwise, through an 11-bit select placed at the
bank. When the pending write falls in the bank of a read that is due, the
write steps aside for that cycle and the read goes. In the next cycle the write
goes, and a read that is still in that bank waits. A write therefore never
waits two cycles in a row for a read, and a read never waits two cycles in a
row for a write. A write takes part in this only once the hazard and
free-space rules allow it, so a write never goes ahead of the read of its own
address.

A read is due when its descriptor is loaded and readable and its generator
copy has an address, whether or not the demultiplexer's credit (``issue_ok``)
lets it issue. ``issue_ok`` is a register beside the FIFOs at the east end of
the band, and its trip across the strip to the read issue and back has about
3.7 ns of slack in the budgets below. We keep it out of the write's enable so
that this wire does not join the write generator's one-cycle loop, the write
bus or the write queue's handshake. The price is a write that steps aside for
a read that then does not issue, one cycle that the input's spacing of two
cycles a cell normally absorbs.

At RTL freeze the write always won a bank conflict. The rule was changed after
freeze, because a linear read beside linear writes in the same banks then kept
step with them at one cell every two cycles, which put the sustained
workload's output at 2.0067 cycles a cell (see the throughput section below).

A write drives the cell on both halves of A_DIN and sets A_BM on the addressed
half only. A read fetches the whole word, and the registered half bit selects
the cell at the bank. A_DLY is tied high as the kit recommends and the BIST pins
are tied low.

Why one read and one write a cycle
..................................

Take a 32K pair of 27,000 and 25,000 cells at a subframe end. While the odd
symbol arrives, over 50,000 cycles, the even symbol must be read and the odd one
written, which is 27,000 + 25,000 = 52,000 accesses. A memory with one access a
cycle can't do this without stalling the input. With one read and one write a
cycle the same 50,000 cycles give 50,000 read slots and 50,000 write slots, so
the pair keeps the full rate. A write meets the bank of a due read with
probability 1/8 and steps aside, and the read then loses the next cycle only
when its next address lies in the same bank, again about 1/8. Reads therefore
lose about one cycle in 64 writes and run at about 127/128 of a cell a cycle
while the input is busy, and at one a cycle otherwise. In the schedule model
the workload's 32K even symbol of 27,000 cells is read in 27,213 cycles while
the odd symbol is written. A linear read loses about one cycle a symbol (the
32K odd symbol of 25,000 cells is read in 25,001 cycles), because after a loss
its bank changes fall between the writes, which come every second cycle.

Ring of symbol regions
~~~~~~~~~~~~~~~~~~~~~~

The memory is a ring of symbol regions. Positions are kept as 16-bit unwrapped
addresses, and the physical address is the unwrapped address modulo 32,768. A
stored symbol has a descriptor with its base, its cell count N, its order, its
pair offset state, its FFT size and the subframe start and map switch flags.
Its cell at position p lives at base + p. The write side fills the newest
symbol, the read side empties the oldest, and a symbol becomes readable when all
its writes are done.

Two pointers describe the free space:

* the tail is base + N of the newest symbol;
* the frontier is the lowest unwrapped address that still holds an unread cell.
  With no live symbol it is the tail. When the oldest live symbol is read
  linearly (an odd symbol) it is its base plus the cells read so far. When the
  oldest live symbol is read in permuted order (an even symbol) it is its base,
  because a permuted read frees its region only at its end.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - symbol
     - placed at
     - each write may go when
   * - even (written linearly)
     - base = tail
     - (u - frontier) mod 2^16 < 32,768 for its unwrapped address u
   * - odd, whole region free
     - base = tail, if tail + N_o <= frontier + 32,768 at its first cell
     - always
   * - odd, in place
     - base = E.base + 32,768, if its own even symbol E is the oldest live
       symbol
     - the read side of E has passed the write's stream position, or E is done
   * - odd, neither
     - waits, and the check is repeated every cycle
     -

The even rule is checked for every write, not once for the whole symbol. A new
even symbol therefore starts at once and fills the room that is already free,
while the older symbol's read frees the rest behind it. The odd rule has to
look at the whole region at the first cell, because the permuted writes land
anywhere in it. In place, the odd symbol's physical cells are those of E, and a
cell that E does not use (N_o > N_e) is free because E is the oldest live
symbol and nothing follows it yet.

Descriptor queue
~~~~~~~~~~~~~~~~

The queue holds 8 descriptors, with separate pointers for the write side, the
read side and the match stage. A descriptor is taken at a symbol's first cell
and freed when the symbol's last read issues. The number follows from the
smallest 8K symbol that the block handles at full rate.

When a new symbol starts while D symbols are live, the oldest holds at least one
unread cell and the other D - 1 are complete and unread, so they occupy at least
1 + (D - 1) N_min cells. The queue can therefore never fill before the memory
does when 1 + (D - 1) N_min > 32,768. For D = 8 that is every symbol of at
least 4,682 cells.

The standard's smallest 8K symbol has 4,307 cells, and the rate figures assume
at least 4,096 (M_max / 2). With seven symbols of 4,307 cells the queue can be
full while 2,618 cells are still free (4,095 at 4,096 cells). That happens only
behind a backlog, which needs slow sinks, and then the memory itself would be
full shortly after.

With the sinks always ready, the reads run at nearly twice the input rate. The
largest stored symbol (at most 32,768 cells) is read in at most about 35,000
cycles, during which at most four 4,096-cell symbols arrive, so no more than six
descriptors are ever live. Eight descriptors keep the full rate with a margin of
two.

Boundary cases
~~~~~~~~~~~~~~

The rates below assume the source always valid and the sinks always ready, as
in the interface's throughput statement. Reads run at about 127/128 of a cell
a cycle while the input is busy, which is what lets the memory drain a backlog.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - boundary
     - what happens
     - input stall
   * - same count, complete pair
     - the odd symbol goes in place (or into free space when it fits), the next
       even symbol behind the odd symbol's linear read
     - none
   * - count rises
     - the odd symbol goes in place and its extra writes land in cells that E
       does not use. A larger even symbol fills behind the older odd symbol's
       linear read, which frees cells faster than the input fills them
     - none
   * - count falls
     - new symbols go into free space behind the older symbol's linear read,
       and the backlog drains at the read rate
     - none
   * - 32K pair of 27,000 and 25,000 cells at a subframe end
     - 52,000 accesses in 50,000 cycles, with a read and a write each cycle
     - none
   * - 32K to 8K or 16K at a complete pair, N_o <= N_e + 32,768 - N_O1
     - the smaller symbols fill behind the 32K odd symbol's linear read
     - none
   * - 32K to 8K or 16K at a complete pair, N_o > N_e + 32,768 - N_O1
     - the 32K odd symbol (N_O1 cells) is still being read at the smaller odd
       symbol's first cell, so that symbol can't go in place and waits for its
       whole region
     - about N_O1 + N_o - N_e - 32,768 cycles, at least that less delta for
       any schedule
   * - early close, the next symbol does not fit in 32,768 - N_lone
     - the next symbol takes the free cells and waits for the end of the lone
       symbol's read
     - about 2.984 N_lone - 65,024 cycles when positive, so none up to
       N_lone = 21,788 (every 8K and 16K lone symbol), within 2 N_lone - 32,768
   * - early close, the next symbol fits and a later one does not
     - the input stops at the first cell that does not fit, after T cells
     - about N_lone - 1.984 T cycles when positive, at most N_lone

Here are the main derivations.

Same count at 32K, N = 27,000. The even symbol E is readable at time 0 and the
odd symbol O goes in place. Its writes, one every two cycles, never catch up
with E's reads, which run at about one a cycle. E is read in about 27,200
cycles, well before O has arrived (54,000 cycles). O then becomes the oldest
live symbol, and the next even symbol at tail = O.base + 27,000 may write while
27,000 + p - r < 32,768, where r is O's reads so far. The reads run ahead of
the writes, so this always holds.

Count falls at 16K, symbols of 13,000, 12,000 and 12,000 cells. The odd symbol
fits whole (13,000 + 12,000 <= 32,768) and goes into free space. The next even
symbol may write at once, since it only needs (25,000 + p) - frontier < 32,768.
With reads at the input rate and a rule that waits for the whole symbol to fit,
the first symbol would still be read when the third starts (26,000 cycles
against 24,000), and the input would wait about 2,000 cycles with the memory
far from full. The per-write rule starts the symbol at once whatever the read
rate.

32K to 8K, a 32K symbol of 24,000 cells followed by 8K symbols of 6,000 cells.
The 32K odd symbol is read in about 24,000 cycles. In that time about two 8K
symbols arrive and fill behind it, so four descriptors are live at most. With
reads at the input rate the 32K symbol would take 48,000 cycles, four 8K
symbols would arrive meanwhile, and a queue of four descriptors would stop the
input.

The 32K early close
~~~~~~~~~~~~~~~~~~~

The lone symbol L of N_lone cells is complete at time 0 and its permuted read
starts. The next subframe's first symbol F is even, so it is written linearly
at the tail, and the frontier stays at L's base until L's read ends. F's first
K0 = 32,768 - N_lone cells go into free space over 2 K0 cycles. In that time L's
reads lose about one cycle in 64 writes (see the bank rule above) and reach
2 K0 - K0 / 64 = 1.984 K0 cells. The remaining N_lone - 1.984 K0 cells are then
read at one a cycle while the input waits:

    stall = N_lone - 1.984 (32,768 - N_lone) = 2.984 N_lone - 65,024 cycles

It is zero for N_lone up to 21,788. For N_lone = 27,000 it is 15,554 cycles.
The real permutation and the bank waits move the stall by some tens of cycles
with the lone symbol's start address and with the symbols that follow it. The
schedule model gives 15,539 for a lone symbol at address 0 followed by one 32K
symbol (the ``early_close_32k`` case), and 15,574 for a 32K subframe of three
27,000-cell symbols followed by an 8K subframe of two 6,000-cell symbols. The
testbench measures 15,534 in the ``early_close_32k`` run. The stall is
therefore about 15,550 cycles for 27,000 cells. With reads that
never lose a cycle it would be 15,461, so the bank rule now costs about 80
cycles here, where the earlier rule (write first) cost about 720. The bound in
the interface, 2 N_lone - 32,768 cycles (21,232 for 27,000), is the same sum
with reads at the input rate during the fill. It holds for every N_lone up to
32,768, where both give 32,768.

When F fits and a later symbol does not, the input stops after the T cells
that fit, and the stall is about N_lone - 1.984 T. Usually the later symbol is
F's odd partner, which must find its whole region free at its first cell. The
stall can exceed 2 N_lone - 32,768 when T is small. An example is a lone symbol
of 22,000 cells followed by an 8K subframe whose first two symbols have 4,307
and 6,500 cells, which stalls for 13,458 cycles in the schedule model against
11,232.

At 8K and 16K the same sums are small. An 8K lone symbol never stalls, because
the free space (at least 24,576 cells) takes any 8K pair and a 16K or 32K first
symbol is at least N_lone / 1.984 cells. A 16K lone symbol stalls only when the
next subframe is also 16K, its first symbol has fewer than N_lone / 1.984 cells
and its pair does not fit, at most about 16,384 - 1.984 x 8,192 = 128 cycles
(138 in the schedule model). With the standard's smallest 16K count of 8,614
this would need a lone symbol above 17,093 cells, more than a 16K symbol has,
so a 16K lone symbol with the standard's counts never stalls.

No schedule avoids this stall within the requirement's memory. F must be read
in permuted order later, so it has to be stored either linearly, which needs a
contiguous region that L frees only at its end, or in the order in which L's
read frees cells. In the second case F's read would have to follow H_L(H_F(q)),
which no sequential generator produces. It would need an address table of
32,768 entries of 15 bits, about half as many bits as the cell memory itself,
and the requirements give the memory no room for it. With one 32K symbol of
storage and one output cell a cycle, the wait is a conflict inside the
requirements and a known limit of the block, not a design choice.

A smaller pair after a 32K pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32K subframe ends on a complete pair whose odd symbol O1 has N_O1 cells, and
the next subframe starts with a pair of a smaller FFT size, E of N_e cells and
O of N_o cells. O1 is complete when E's first cell arrives, and from then on its
linear read, at about one cell a cycle, is all that frees memory. E is written
linearly behind it. When O's first cell arrives 2 N_e cycles later, O1 is still
being read whenever N_O1 > 2 N_e, so E is not the oldest live symbol and O
can't go in place. O must find its whole region free (tail + N_o <= frontier +
32,768), which holds once O1's reads reach N_O1 + N_e + N_o - 32,768. They
stand near 2 N_e at O's first cell and then go on at one a cycle while the
input waits:

    stall = N_O1 + N_o - N_e - 32,768 cycles, when positive

A 32K pair of 32,767-cell symbols followed by an 8K pair of 4,096 and 8,192
cells gives 4,095 (4,094 in the schedule model). The same 32K pair followed by
a 16K pair of 8,192 and 16,384 cells gives 8,191 (model 8,190), and by an 8K
pair of 6,000 and 8,192 cells 2,191 (model 2,190). A 32K pair of 30,879 cells
followed by an 8K pair of 5,024 and 8,047 gives 1,134 (model 1,133), and a 32K
pair of 27,000 and 27,900 followed by a 16K pair of 8,614 and 13,800 gives 318
(model 316). The stall is zero when the odd count is not larger than the even
one, when O1 is small, and from 32K to 32K, where 2 N_e is at least 32,768. Only
the first odd symbol after the 32K pair can wait. Later pairs find O1 read.

No schedule within the requirement's memory keeps the rate here. O is read
linearly, so its cell q must be stored at its region's base plus H_O(q), and
the generator gives H_O only forward. The inverse has no short recurrence, and
a table of it would need 15 bits for each of up to 32,768 cells, which the
requirements give no room for. At O's first cell the free cells form one arc
of the ring of F0 = 32,768 - N_e - N_O1 + r0 cells, with r0 at most 2 N_e
reads of O1, and the arc grows by at most one cell a cycle. With a stall of s
cycles, cell q is written at 2q + s and its address must lie in the arc then,
so for every schedule

    s >= max over q of (H_O(q) - 2q) + 1 - F0 >= N_O1 + N_o - N_e - 32,768 - delta

where delta = N_o - 1 - max over q of (H_O(q) - 2q) says how late the
permutation first reaches the top of the region. At a full count H_O(0) is
N_o - 1 for the first pair of a subframe, so delta is 0 there.
``scripts/pair_after_32k.py`` computes delta with the model's generator and
runs the cases above through the schedule model. For the first pair at 60%,
75% and 98% of full counts delta lies between 4 and 200. Over every pair
offset at 8K and 16K, at those counts and at full count, it is at most 659. The block's rule,
which waits for the whole region, therefore stalls at most delta cycles longer
than any schedule could. The requirement of one cell every two cycles through
subframe boundaries is not met in this case. It is a known limit of the block
and is listed open.

Subframe profile and input checks
---------------------------------

Each symbol's count must be known at its first cell, because the odd symbol's
permuted writes reject at its own count and the descriptor carries it. The host
writes the profile shadows (symbols S, normal cells, first and last cells) and
commits them. The input takes the armed profile at the next cell with
``in_subframe_start`` and numbers the symbols of the subframe from there, so
the lone symbol of an odd subframe is known at its start.

``fdi_cell_in`` checks every symbol against its count N from the profile:

* a symbol that ends short is completed with zero cells up to N before the next
  symbol's first cell is taken, and ``in_ready`` stays low meanwhile;
* cells beyond N are taken and dropped;
* a subframe start after a count of symbols other than S, or a symbol number S,
  sets ``SYMBOL_COUNT``, and the cells are handled as above;
* a count of 0 or above the FFT size's capacity is clamped and sets
  ``PROFILE_ERROR``.

The memory controller therefore always receives exactly N cells a symbol, and
nothing behind the input needs to handle a wrong length.

Cell demultiplexer and pipe map
-------------------------------

The demultiplexer counts output cells from the subframe start with a 24-bit
count. Every map entry tracks its own current window, so a match is an equality
test and moving to the next window is one add, never a division. The match
stage walks the descriptors in read order through its own pointer, so it works
ahead of the read issue on the count that the next issue will use. For every
cell it leaves a 4-bit pipe mask with a ``layer`` and a ``last`` bit a pipe in a
queue of nine. The permission to read is built over two cycles: one register
stage records, for the first one to six queued masks, whether every pipe has
credit for all of them, and the next cycle picks the bit that matches the reads
still outstanding. A permission can therefore come a cycle late but never
without room and credit, and the ninth word keeps one read a cycle while the
read side catches up. A pipe whose ``PIPE_ENABLE`` bit is 0 is cleared from the mask
there, and clearing a bit also clears it in every mask already queued.
A MODE write lands at the edge at which the bridge performs it, the
demultiplexer registers the new bits at the next edge, together with the
acknowledge, and applies them to the queue and to new masks at the one after.
The ring side needs two of its own edges to see the acknowledge before it writes
the answer, which is longer than one ``clk_cell`` period. A read issued after
the answer therefore never takes a cleared bit, while cells read before may
still be in the pipe's FIFO. A set bit enters only the masks pushed from then
on, and the queue holds at most nine masks made before, so the tenth read issued
after the answer carries it. These are the interface's bounds. When two enabled
entries of one pipe hit the same cell, the
lower-numbered entry gives ``layer`` and ``last`` and ``MAP_CONFLICT`` is set.

The controller issues a read only when the queue has a mask and every pipe in
that mask has a credit. A pipe starts with 9 credits, one for each FIFO word and
one for the output register. The issue takes a credit, and a transfer at the
pipe's port returns one, so the credits count room beyond the cells already in
flight. The mask leaves the queue with the issue and is delayed beside the read
so that it meets the cell at the FIFO write. A cell with an empty mask is read
and dropped, and it needs no credit.

Reads are strictly in output order. A pipe that is not ready therefore holds its
own cells in its FIFO first, and once its credits are gone the next cell for
that pipe stalls every later cell on every pipe. The cells already read for
other pipes are still delivered. A pipe can't be skipped, because the cells of
all pipes come from one read stream. The time deinterleaver must never make one
pipe's ``ready`` depend on another pipe's data, as the interface states.

Each pipe's credits cover its round trip. A cell issued at edge t reaches the
port at t + 4, and the credit comes back with the transfer, so nine credits keep
one cell a cycle going on a pipe whose sink is always ready.

Map switch
~~~~~~~~~~

``COMMAND.COMMIT`` arms the profile and the map together and sets
``COMMIT_PENDING``. At the input's next subframe start the profile is taken,
and that symbol's descriptor gets the map switch flag. When the match stage
reaches the first cell of that descriptor, every entry copies its shadow into
its active copy and its window tracker restarts, and ``COMMIT_PENDING`` clears.
The switch is made when the demultiplexer's walk takes up the flagged
descriptor, and ``COMMIT_PENDING`` clears at the next edge. The first cell's
mask still needs the tracker restart, its match and the read permission, about
ten cycles, before its read issues, so ``COMMIT_PENDING`` is always clear before
the first cell of the new subframe is read. The walk takes up a descriptor as
soon as the cells ahead of it have been read, all but the nine that the mask
queue can claim, so the commit point follows the read of the symbols before the
subframe, not its input.
Masks already in the queue for the previous subframe were made with the old map,
so a subframe keeps its map to its last cell even when the input is already far
into the next one. While ``COMMIT_PENDING`` is set, the shadows are frozen and
writes to them are refused, so the copy always takes the committed values.

The window trackers of all entries restart at the first cell of every subframe.
An entry whose window starts at cell 0 matches on that first cell, because the
restart and the match happen before the cell's read issues.

Pipe FIFOs
----------

Each pipe has eight words of 34 bits with a clock gate each, written at most
once a cycle, and a registered output that drives ``pipe<k>_valid`` and
``pipe<k>_data``. The output register loads from the FIFO head whenever it is
empty or its cell is taken. Together they hold the nine cells that the credits
count. ``valid`` never falls and the data never change before a transfer.

Pipeline from read issue to port
--------------------------------

The read issue is the edge at which the SRAM samples its address. The decision
is made one cycle earlier, when the memory controller sees ``issue_ok`` and
raises ``issue_fire``. The demultiplexer then pops the mask and takes the
credits, and the west read-bus register loads.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 14 86

   * - edge
     - what loads
   * - t - 1
     - read-bus register at the west end (word, half, one-hot bank), mask
       popped, credits taken
   * - t
     - SRAM samples A_ADDR (read issue)
   * - t + 1
     - 64-bit read register at the bank (clock-gated, enabled only after a read
       of this bank), registered half and bank select
   * - t + 2
     - cell register after the AND-OR bank mux
   * - t + 3
     - FIFO word, with the mask, ``layer`` and ``last`` delayed alongside
   * - t + 4
     - output register, so the cell is at the port

A cell is at its port four cycles after the read issue when its FIFO is empty
and its sink is ready, within the cap of five. The RTL holds this as an
assertion.

Throughput as the testbench measures it
---------------------------------------

The sustained workload (the ``workload`` run) keeps the source valid from its
first cell to its last and every sink ready. Like a host, it rewrites the
subframe profile over the ring while the cells flow, and the source never
waits for the ring. The writes for the next subframe must come after the
commit point of the subframe in flight, since ``COMMIT_PENDING`` refuses them
before it, and they must be done before the next subframe's first cell. The
case generator keeps 1,500 cycles from both ends in the schedule model, with
120 cycles charged for each access (the testbench's accesses take about 37),
places each rewrite in the middle of the room that is left and checks it again
on the exact cell stream. The testbench holds a subframe's first cell until
the ring accesses ahead of it have finished, so a late access would show as a
cycle with ``in_valid`` low.

A subframe that holds only a lone symbol reaches its commit point after its
last input cell only when the symbols before it take longer to be read than it
takes to arrive, and then nothing can be committed behind it without pausing
the source. The workload ends on its lone 32K symbol, and the boundary after
one is covered by the case ``early_close_32k_8k`` in the ``early_close_32k``
run.

The run prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - definition
   * - ``bench_in_cycles_per_cell``
     - cycles from the first to the last input transfer, divided by the input
       transfers less one. With ``in_valid`` always high this is 2.0 plus the
       input stall cycles divided by the transfers less one
   * - ``bench_in_valid_low_cycles``
     - cycles with ``in_valid`` low between the first and the last input
       transfer. The run fails unless it is 0
   * - ``bench_in_stall_total_cycles``
     - input stall cycles in all. The schedule model has none in the workload,
       and the run fails on any
   * - ``bench_out_cycles_per_cell``
     - cycles from the first departure to the departure that closes the
       window, divided by the departures in the window less one
   * - ``bench_out_window_cycles``, ``bench_out_window_cells``
     - the length of that window and its departures
   * - ``bench_out_window_model_cycles``
     - the same window in the schedule model. The run fails when the
       testbench's window is more than 0.1% longer
   * - ``bench_in_span_cycles``, ``bench_cycles``
     - the input's length, and the run's from the power-on reset

Both throughput figures must be at most 2.0, and the goals check of sign-off
judges them.

A cell departs when its last copy is taken, on the last of the pipes that
receive it, so a cell that two pipes receive counts once. A cell that no pipe
takes never departs. In the workload, map entry 0 sends every cell to pipe 0,
so every cell departs. The window closes with the departure of the last cell
before the last symbol in read order.

The window leaves out both ends of the run. Nothing can leave before the first
symbol is complete, so the window opens at the first departure, and the fill
before it (2 N_0 cycles for a first symbol of N_0 cells) is latency rather than
rate. Once the input has stopped, the last symbol is read at up to one cell a
cycle, which would flatter the figure, so its cells are left out.

The window does keep the read of the last-but-one symbol, which starts only
when that symbol is complete. If this read starts D cycles after the symbol's
last input cell and takes T cycles, and the window holds M departures, the
output figure is close to

    2 + (D + T - 2 N_0) / (M - 1)

For a block that keeps up (D near 0) and end symbols of equal size, the figure
is 2.0 when the last read runs at one cell every two cycles and below 2.0 when
it runs faster. A backlog that the output still carries at the end (D above 0)
raises it.

The workload's output figure is 1.9752, and the estimate above explains it.
Reads run at nearly one cell a cycle, so after the fall from the 32K pair to
8K the 32K odd symbol of 25,000 cells is read in 25,001 cycles, and the first
8K symbol leaves about 13,000 cycles after its last input cell. That backlog is
gone two symbols later. The last-but-one symbol (8K, 5,000 cells) is read from
one cycle after its last input cell (D = 1) in T = 5,000 cycles, beside the
lone symbol's linear writes. With N_0 = 5,000 and M = 201,000 this gives
2 + (1 + 5,000 - 10,000) / 200,999 = 1.9751. The schedule model reads the
window in 397,019 cycles and the testbench measures 397,020, so the figure is
1.9752 in both. It lies under 2.0 because the last-but-one read runs at one
cell a cycle, not because the input can be taken faster than one cell every
two cycles.

Under the rule at RTL freeze the write went first. A linear read that met a
linear write in a bank then waited one cycle and stayed in step with it at one
cell every two cycles. The same 32K read took about 38,400 cycles, about 1,340
cycles of backlog were left when the window closed, the last-but-one read kept
step with the lone symbol's writes (T about 10,000), and the figure was 2.0067
in the schedule model and in the RTL alike. A permuted read level with its
partner's permuted writes in a region a multiple of 16 cells away (symbols 2
and 3 of the workload, 6,000 cells each) kept step in the same way. Neither
case locks any more, because the read goes first when they meet and then moves
to another bank. Symbol 2 is now read in 6,065 cycles.

An input stall, as the boundary runs measure it, is the number of cycles
between two consecutive input transfers beyond two, while ``in_valid`` is held.

Register ring and crossings
---------------------------

The ring slave passes every word through eight stages and answers frames for
its node as the interface defines. A frame for this node starts a request to
the cell side when its data word arrives. The ring side holds the address and
data in a hold register without reset and raises ``req``. The cell side
synchronizes ``req``, makes the access, and holds ``ack`` with ``ack_error`` and
``ack_rdata`` until ``req`` falls. The ring side raises ``req`` only while its
synchronized ``ack`` is 0, which makes the handshake four-phase. The answer
(``ack_error`` and ``ack_rdata``) lands in a register without reset, loaded when
the access is done, and the ring side reads it only after an acknowledge. An
access done before a cell reset whose header leaves before the cell reset flag
(below) is set is therefore answered with its own status and data, and one whose
header leaves later is answered ERROR.
The answer is written into the header when it enters the last stage. An access
that has not finished by then is answered BUSY and still completes.

A new access starts only while ``req`` and the synchronized ``ack`` are both
low, and a frame for this node that comes earlier is answered BUSY. We count
``clk_ring`` edges from the edge s that takes an access's data word and raises
``req``. The cell side sees ``req`` within two of its periods and a setup time,
captures the request at the next edge, does the access at the one after and
raises ``ack`` at the third, within 5 T_cell of s (143 ns at 35 MHz). The ring
side's synchronizer shows ``ack`` at the second edge after it rises, by s + 5,
in time for the answer at s + 6, and ``req`` falls at s + 7, once the header
has taken its answer. The cell side drops ``ack`` within 3 T_cell of that (86 ns
at 35 MHz, 36 ns at 84 MHz), and the synchronizer shows it low at the second
edge after, s + 11 at 35 MHz and s + 9 at 84 MHz. The next access can start at
the edge after that, so its data word must come 12 cycles after s at 35 MHz
and 10 at 84 MHz, or 11 where flop and wire delays use up the 4 ns that are
left at 84 MHz. A synchronizer whose first flop samples an edge late does so
only when the edge came within a setup time of its clock, so it still passes
the edge within two periods and a setup time, and these sums cover it. At
35 MHz they leave about 15 ns in the forward leg and 30 ns in the return leg,
and a faster ``clk_cell`` only shortens them, so 12 cycles hold for every
``clk_cell`` from 35 MHz. The interface gives this spacing.

The cell reset reaches the ring through an ordinary two-flop ``fdi_sync`` in
``clk_ring``, synchronized on both edges. An asynchronous assertion would reach
the ring slave's flops at different times and could leave its state half
changed. The ring logic uses only the synchronized flag. While the flag is set,
the slave answers frames for this node with ERROR and drops a pending request.
A pending request ends only with an acknowledge or with that flag, never with a
timer, so a BUSY answer never cuts a transfer short. The flag's synchronizer is
reset by the ring reset to the "cell in reset" value.

The two clocks are asynchronous. The only paths between them are ``req``,
``ack`` and the cell reset flag, each through a two-flop synchronizer, and the
hold and returned-data registers, which are read only after a synchronized
handshake edge has shown them stable. The constraints declare the clocks
asynchronous, and the crossings check of sign-off covers these paths.

Resets
------

Each reset asserts asynchronously in its own domain and releases through a
two-stage ``fdi_reset_sync``. ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - own domain
     - other domain
   * - ``rst_cell_n`` alone
     - descriptors (so every stored symbol), profiles, map shadow and active
       copies (disabled), MODE, STATUS, credits, mask queue and FIFOs are
       cleared. ``in_ready`` and every ``pipe<k>_valid`` are low. After the
       release the input stays not ready until a profile is committed
     - the ring keeps forwarding. Two or three ``clk_ring`` edges after the
       assertion the flag is set, and from then on frames for this node get
       ERROR and a pending request is dropped. The flag clears two to three
       edges after the release
   * - ``rst_ring_n`` alone
     - the forwarding stages, the request and the ring-side synchronizers are
       cleared. ``ring_out_valid`` is low and ``ring_in_*`` is ignored. The hold
       and returned-data registers keep their values
     - the cell side keeps running. An access whose request it has seen
       completes with the held data, and ``ack`` falls once it sees ``req``
       low. After the release a new request waits for ``ack`` to be low
   * - both
     - each domain clears as above
     - the flag starts in "cell in reset", so the ring answers ERROR until the
       cell release has passed its synchronizer, and no access lands

The ring logic leaves reset at the second or third ``clk_ring`` edge after
``rst_ring_n`` rises, and the first stage takes ``ring_in_*`` from the edge
after, so each word of the first three cycles is either dropped whole or
forwarded. The cell reset flag's synchronizer is cleared by the ``rst_ring_n``
pin itself and shows the cell side alive within the same three edges, and a
frame is decided at its data word, one cycle after its header, so a frame whose
header comes in the fourth cycle or later is answered normally. The flag also
clears two or three edges after ``rst_cell_n`` rises, so the same count holds
after a cell reset. With ``test_mode`` at 1 the ring logic leaves reset with the
pin while the flag still needs its edges, so a frame in the first three cycles
can be answered ERROR.

The SRAM contents are not cleared. The descriptors are, so old cells are never
read.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every synchronizer has seen it and every handshake in
flight has finished or been dropped. A two-flop synchronizer sees a change
within three edges of its clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - time
   * - two synchronizer stages of the slower clock, ``clk_ring`` (2 x 40 ns)
     - 80 ns
   * - longest handshake leg: ``req`` seen by ``clk_cell`` (3 x 11.9 ns), the
       captured access (4 x 11.9 ns), ``ack`` seen by ``clk_ring`` (3 x 40 ns)
     - 203 ns
   * - sum
     - 283 ns
   * - margin
     - 117 ns
   * - minimum low time of each reset
     - 400 ns

The cell reset needs less on its own: the flag is set within 120 ns and the
pending request falls one ring cycle later. The ring reset needs the cell side
to finish a seen access, which is the handshake leg above. The margin also
covers a ``clk_cell`` as slow as 35 MHz, where the same sum reaches
80 + 7 x 28.6 + 120 = 400 ns. The same 35 MHz is the lowest ``clk_cell`` at
which a ring access is answered within the frame's latency, since the bridge
captures the held request and registers its read-back before it acknowledges.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_cell``
     - ``clk_ring``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 84 MHz (11.904 ns), 87.5 MHz (11.428 ns) after the ECO
     - 25 MHz, asynchronous
     - 0
     - 0
   * - ``shift``
     - 25 MHz
     - 25 MHz
     - 1
     - 1

The block has full scan with eight chains and no lockup latches, one clock
domain a chain. Chains 0 to 6 are clocked by ``clk_cell`` and chain 7 by
``clk_ring``, on ``scan_in[7:0]`` and ``scan_out[7:0]``. The cell chains are
balanced to about one seventh of the cell domain's flops each (*set at RTL
freeze*), and the ring chain holds the ring slave's flops. The macros are not
in the chains. Their inputs come from scanned flops and their outputs are
captured by the scanned read registers.

Clock gates (``sg13g2_slgcp_1`` behind ``fdi_clock_gate``) sit on each map
entry's shadow and active copies, on each FIFO word, on each write queue word
and on each bank's read register, 32 + 32 + 4 + 8 = 76 gates at 16 entries. Their test enable is
``scan_en``, so every gate passes the clock during shift.

Floorplan
---------

The outline is a strip of about 4:1 with its long edges against the equalizer
(north) and the time deinterleaver (south). The macro sets the layout. The
kit's LEF gives it as 784.48 um by 626.7 um with every signal pin on one
784.48 um edge. Turned by 90 degrees it is 626.7 um wide and 784.48 um tall,
with its pins on a long side.

The eight macros stand in one row along the north edge, in pairs that face each
other across a channel. Bank 2p is placed R90 with its pins facing east, bank
2p + 1 is placed R270 with its pins facing west, and the backs of neighbouring
pairs are close together.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - one macro, 784.48 x 626.7 um
     - 0.4916 mm2
   * - eight macros
     - 3.933 mm2
   * - synthesized cells before scan, estimate (*set at RTL freeze*)
     - 0.70 mm2
   * - core at 52% starting utilization, (3.933 + 0.70) / 0.52
     - 8.91 mm2
   * - row length, 300 um west end + 8 x 626.7 um + 4 channels x 140 um +
       3 back gaps x 20 um
     - 5,934 um
   * - height, 8.91 mm2 / 5.934 mm
     - 1,502 um
   * - band under the macros, 1,502 - 784.48 um
     - 717 um
   * - aspect ratio
     - 3.95:1

The row length is fixed by the macros, so the first synthesis sets only the
height (*set at RTL freeze*). A row of unturned macros would be 8 x 784.48 =
6,276 um before any gap, about 6,700 um with the west end and gaps, which gives
about 5:1 at the same area. The turned pairs are what keep the outline near
4:1.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west end, 300 um wide under the cell input pins
     - input register, both generators, memory controller and its read and
       write bus registers, ring slave, bridge, reset synchronizers
   * - four channels, 140 um wide
     - each pair's read registers beside the A_DOUT pins, half select and AND
       term, the per-bank address select, write bus fan-out to A_DIN, A_BM and
       the control pins, the SRAM clock branch
   * - band along the south, about 717 um tall
     - the read and write buses running east under the macro row, the OR chain
       of the bank mux running east, then the map entries, demultiplexer, cell
       register and FIFOs at the east end beside the pipe pins

The channels and the back gaps are placement-blocked except for the cells that
each channel needs. The read and write buses leave one register each at the
west end and reach every bank in one cycle. If placed timing shows the spread
too large, a register a pair is added in its channel ahead of the SRAM, before
the read issue.

The table gives where each unit belongs, but only the channels are fenced. We
tried exclusive fences for the west-end and east-end units, and the placement
got worse: these units talk across the whole strip, so the wire length
tripled and repair added about 18,000 buffers (runs/003). Left free, the
placer puts the map entries and the demultiplexer in the middle of the band,
and every path that crosses the strip starts and ends on a register, so the
placed block meets timing (runs/004).

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
   * - north, west third, over the west end
     - ``in_*`` (38 pins)
   * - south, east third
     - ``pipe<k>_*`` (4 x 36 = 144 pins)
   * - west
     - ``ring_*`` (68), ``clk_cell``, ``clk_ring``, ``rst_cell_n``,
       ``rst_ring_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (90 in all)
   * - east
     - none

Signals use Metal1 to Metal5. The macro's obstruction stops at Metal4, so
Metal5 can cross the macro row.

Floorplan as built
~~~~~~~~~~~~~~~~~~

Run 021 built release 1.1 from a clean checkout at commit 9e000b1. Run 023
built it again from a clean checkout of commit 1a43dee, with the same
synthesis, floorplan, grid and placement and a new tree stage, and the
second start of run 024 finished that build with the closing round at
84 MHz (commit 6b798cf). The figures below are run 024's, and the outline,
macro row and pins are the same as in run 021.

.. list-table:: Outline and macro row, run 024
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - plan
     - run 024
   * - core
     - 5,934 x 1,502 um
     - 5,966.88 x 1,493.10 um (8.909 mm2, 4.00:1)
   * - die
     -
     - 5,987.04 x 1,515.78 um (9.075 mm2)
   * - west end
     - 300 um
     - 360.96 um
   * - channels, gaps between the backs of pairs
     - 140 um, 20 um
     - 140.16 um, 10.26 um
   * - band under the macros
     - 717 um
     - 708.6 um, the macro row from y = 718.20 um up
   * - utilization at start, final
     - 52%, about 56%
     - 51.9%, 55.8% (57,714 cells without fill, and the SRAMs)
   * - pins north, south, west, east
     - 38, 144, 90, 0
     - 38, 144, 90, 0

The die is now the outline fixed at RTL freeze, 9,075,036 um2, and no longer
follows the netlist. Run 015's core had been sized from its synthesized cell
area and came out one site (0.48 um) narrower. The row has a fixed length and
stands flush with the east edge, so the width that the core has beyond the
planned row goes to the west end, which is 0.96 um wider than in run 015
because the row starts on a site. The gaps between the backs are
placement-blocked anyway, so the flow makes them only as wide as the two
macros' halos (2 x 5.04 um).

The placer put the units as the next table shows. Each range holds 90% of
the unit's named cells (the 5th to the 95th percentile of x) in the final
layout, and the ranges of runs 021 and 024 are the same to the micron. The
west end holds the ring slave in its strip, the write bus register, the
write queue's cell bits and the input's pin registers. The
generators sit right under banks 2 and 3, and the read bus register with them,
so the read bus starts under bank 3 rather than at the west end, as in run
015. The east part of the band under banks 5 to 7 holds little besides the
FIFOs. The main change from run 015 is the ring slave, whose range shrank from
56 to 1,384 um to the 80 um strip.

.. list-table:: Where the units are, runs 021 and 024
   :header-rows: 1
   :widths: 30 25 45

   * - unit
     - x (um)
     - where
   * - ``fdi_ring_slave``
     - 14 to 73
     - in its strip along the west edge, median x 56 um
   * - ``fdi_write_queue``, write bus register
     - 90 to 1,805 (write bus register 189 to 340)
     - north-west corner under the ``in_*`` pins, beside bank 0, and the
       queue's tags in the band under the east end of bank 1
   * - ``fdi_cell_in``
     - 107 to 1,799
     - pin registers under the ``in_*`` pins, the rest in the band under
       bank 1
   * - ``fdi_reg_bridge``
     - 787 to 2,772
     - middle of the band under banks 0 to 3
   * - generators, ``fdi_mem_ctrl``
     - 1,932 to 2,705 (generators)
     - a strip right under the macro row, banks 2 and 3
   * - ``fdi_map_entry`` (16)
     - 1,569 to 3,660
     - south half of the band
   * - ``fdi_bank_mux`` cell register
     - 3,363 to 4,205
     - band under banks 4 and 5
   * - ``fdi_demux``
     - 2,574 to 4,919
     - south of the band, between the map entries and the FIFOs
   * - ``fdi_pipe_fifo`` (4)
     - 4,079 to 5,752
     - along the south edge beside the ``pipe<k>_*`` pins

Power grid
----------

The standard cells take their supply from Metal1 rails along the rows. Metal5
stripes run east to west and TopMetal1 stripes run north to south, and the two
are joined where they cross. Nothing is drawn on TopMetal2, which belongs to the
chip.

Turned by 90 degrees, the macro's Metal4 supply pins run east to west. VSS! and
VDDARRAY! run the full width of the macro, and VDD! is a row of short stubs,
38.8 um long, at the pin edge. The macro grid puts TopMetal1 stripes across each
macro, joined to its Metal4 pins by stacked vias where they cross, and one
TopMetal1 stripe within the first 38.8 um of each pin edge so that it crosses
every VDD! stub.

The block's supply pins are its TopMetal1 stripes. The chip's TopMetal2 straps
cross them, and the IR drop analysis feeds the grid at those crossings, at the
pitch that the integration notes state. The specification's limit is 3% per
rail for the chip's grid and the block's together, and the block takes half of
it (1.5%).

.. list-table:: Grid as built (runs 021 and 024)
   :header-rows: 1

   * - layer
     - shapes
     - joints
   * - Metal1
     - rails along every row, 0.44 um
     - via stacks up to TopMetal1 where a TopMetal1 stripe of the rail's net
       crosses
   * - Metal5
     - 20 straps a net, 1.8 um wide every 75.6 um, east to west over the band
       and the west end, each right over a rail of its own net
     - 840 crossings a net with TopMetal1, each on a rail's via stack
   * - TopMetal1, core grid
     - 79 pairs of VSS and VDD stripes, 4 um wide and 4 um apart, one every
       75.6 um from x = 23.68 um (VSS) and 31.68 um (VDD). 14 VDD and 12 VSS
       stripes run the full core height in the west end, the channels and the
       gap between banks 1 and 2, the others stop at the macro row
     - the block's supply pins
   * - TopMetal1, SRAM grids
     - the same columns continued across each SRAM, and one more pair on the
       VDD! stubs of banks 0, 3, 4, 6 and 7, where no regular VDD stripe falls
     - stacked vias to the SRAMs' Metal4 pins; 65 VDD and 67 VSS joints
       between core and SRAM stripes at the macro row's south edge

The database makes pins of the core grid's stripes only. The hand-off
abstract declares the SRAM grids' stripes and joints as supply pins too.

The stripe columns are counted from the core's west edge, while the macro row
stands flush with the east edge and starts on a site. Run 021's core is one
site wider than run 015's, so the row sits 0.96 um further east against the
columns, and the grid differs from run 015's in three places. Bank 6's stubs
again fall between two VDD stripes and get a pair of their own, so there are
five extra pairs. The VSS stripes at x = 1,762.48 and 3,803.68 um now lie
wholly on banks 1 and 4, so both are joined to the core stripes below them,
which gives 67 VSS joints where run 015 had 65. The VDD stripe at x = 1,770.48
um lies in the gap between banks 1 and 2 and runs the full core height, where
in run 015 it stopped at the macro row. The grid stage's connectivity check
passed on both nets.

Runs 023 and 024 build the grid of run 021 unchanged (the grid stage wrote
the same database). The chip's straps cross its stripes at 815 VDD and 815
VSS points, against 805 and 808 in run 015. The committed feed points of the
IR analysis were written again from run 021's final database, and the list
that run 024's final database gives is the same. Every one of the points
lies on a supply pin of run 024's abstract, and 465 VDD and 388 VSS points
lie on the database's own pin shapes, which cover the core grid only.

The Metal5 straps need no via array of their own. Where a TopMetal1 stripe
crosses a strap, the strap lies on the rail's via stack, and the grid stage
counts these joints and stops if one is missing. An extra 3 x 2 TopVia1 array
beside the stack merged with its cuts and broke TV1.a and TV1.b (run 006).

For scale, the typical Liberty gives the macro about 155 pJ a write and 122 pJ
a read. At one read and one write a cycle and 87.5 MHz the eight macros draw
about 24 mW, and half that at the sustained rate. The standard cells' share
comes from the workload's activity.

Clock structure
---------------

The ``clk_cell`` root enters on the west edge. A trunk carries it to the centre
of the band, and the tree is balanced from there. Release 1.0 built its trees
from the tool's stock choice of buffer, ``sg13g2_buf_16`` at every level, and
its clock network drew 17.3 mW of the block's 40.0 mW at the workload (run
019). Release 1.1 sizes each level for what it drives. The figures below are
at the slow corner, with 0.19 fF per um of wire (the flow's estimate, 1.12 times
nominal) and the typical Liberty's pin capacitances, which lie 5 to 9% above
the slow ones: 2.8 fF at a register's ``CLK``,
5.0 fF at a clock gate's, and 3.7, 8.6 and 17.0 fF at the inputs of
``sg13g2_buf_4``, ``_8`` and ``_16``.

.. list-table:: Clock tree levels
   :header-rows: 1

   * - level
     - driver
     - load at slow
     - transition at slow
   * - trunk and tree levels, a buffer every 400 um at most
     - ``sg13g2_buf_8``
     - 400 um of wire and up to four buffer inputs, about 110 fF
     - about 0.1 ns
   * - leaf of up to 8 registers within 50 um
     - ``sg13g2_buf_4``
     - 8 clock pins and about 100 um of wire, about 45 fF
     - about 0.09 ns
   * - gate tree, 4 gates a leaf
     - ``sg13g2_buf_4`` or ``_8`` by its wire
     - up to 4 gate inputs and their wire
     - under 0.15 ns
   * - below a clock gate
     - the gate (``sg13g2_slgcp_1``) drives its subtree's first buffer,
       ``sg13g2_buf_8``
     - 8.6 fF and a short wire
     - under 0.15 ns
   * - balancing delay
     - ``sg13g2_buf_8``
     - the next buffer
     - about 0.05 ns
   * - SRAM branch, one a channel
     - ``sg13g2_buf_16``
     - two A_CLK pins and about 525 um of wire
     - 0.122 ns at worst at the tree stage of run 023 (0.17 ns with
       ``sg13g2_buf_8``, run 020)

A ``sg13g2_buf_4`` gives about 1.4 ps of transition per fF at the slow corner
and a ``sg13g2_buf_8`` about 0.7 ps. So a leaf of eight registers needs no
stronger driver than ``sg13g2_buf_4``. A ``sg13g2_buf_16`` would make its
transition 0.04 ns for 4.6 times the input capacitance and about three times
the internal power, and its input adds to the wire of the level above. The
libraries' fanout limit of 8 holds on every level, so a leaf has at most 8
sinks and a tree buffer at most 8 loads.

Each clock gate is placed at its registers. Where a gate's registers fall
into groups more than 400 um apart, the tree stage gives it a copy for each
further group, with the same ``GATE`` and ``SCE`` inputs, placed at that
group's centre. Groups of fewer than 8 registers join the nearest larger
one. In this RTL only the write queue's four words split, each into its 32
cell bits in the north-west corner and its 22 tags south of bank 1, so there
are 80 gates. A copy's enable is the same net as its original's. It runs
about 2 mm from the enable logic beside the original to the copy and kept 7.3 ns of setup slack at global route in
run 018. In ``shift`` every copy passes the clock, as its original does,
through its ``SCE`` pin on ``scan_en``.

The tree builder clusters no gated net of 200 sinks or fewer, so below each
gate it builds an H-tree whose ends each drive a few registers. The map
entries spread each copy's 90 registers over up to 1.3 mm of the band, so an
end drives about 5 registers on average (4.8 in run 021). These nets switch
only while their gate is enabled (a map entry's copies once a subframe at
most, a FIFO word once in eight writes to its pipe), and their leaf drivers
together drew 0.15 mW in run 021.

Sign-off holds every register on a port path (one that captures a timed
input or launches a timed output) to 500 ps of the mean register arrival at
each corner, since the port budgets count from that mean. The tree builder
balances each clock gate's own clock pin against the registers, not the
registers behind the gate, and the leaves at the ends of its longest
branches come late. In run 021 this left one of the 260 port registers, a
map entry's behind its gate, 0.662 ns after the mean at slow. Two steps
after the builder's own sizing steps correct it:

- Each of the builder's balancing buffers whose loads reach only clock gates,
  and whose gates' registers are all later than the free registers' mean by
  more than the buffer's own delay and 0.05 ns, is taken out of the tree.
  In run 022 this removed 11 of them, 1.75 ns in all.
- Each leaf driver whose port registers lie more than 0.15 ns from the mean
  at slow is tried on up to three other nodes of its own tree (the free
  tree, or the subtree of its clock gate) within 1.6 mm, ranked by their
  arrival plus 0.17 ps per um of wire, and then one size stronger. It keeps
  the trial that brings its port registers nearest the mean. A node takes
  at most 8 loads. The input registers in the north-west corner hang on
  leaves 1.1 mm from their branch node, at the end of the longest branch,
  and they arrived 0.37 ns after the mean at the tree stage of run 022.

The tree stage's target for the port registers is 0.35 ns at slow on
placement parasitics. In run 021 the map entry's register moved from
+0.594 ns at the tree stage to +0.662 ns on the extracted layout, so a
register at 0.35 ns would keep about 0.08 ns of the limit.

``clk_ring`` has a tree of its own in the west end, built the same way: a
``sg13g2_buf_8`` root, ``sg13g2_buf_8`` tree levels with a buffer every
400 um at most and at most 8 loads each, and ``sg13g2_buf_4`` leaves of up
to 8 registers. The ring slave's cells are held in a strip 80 um wide along
the west edge, beside the ring pins, so that 338 of the 340 ``clk_ring``
registers and their tree stay within about 1.1 mm of the ring pins. The other
two are the ring's reset synchronizer, which is placed beside the
``rst_ring_n`` pin just south of the strip, so every ``clk_ring`` register is
in the west end column. Left free, placement spread the ring slave's
registers up to 1.4 mm east towards the bridge.

The tree stage must meet these figures on its own, on placement parasitics,
so that the fix stage has no clock pin to buffer after routing:

.. list-table:: Clock tree targets
   :header-rows: 1

   * - figure
     - target
   * - transition at every register and SRAM clock pin, slow corner
     - at most 0.15 ns
   * - registers on port paths, offset from the mean register arrival
     - within 0.35 ns at slow and 0.2 ns at fast on placement parasitics
       (sign-off's limit is 0.5 ns at every corner)
   * - spread of insertion delay over the ``clk_cell`` registers, slow corner
     - at most 1.0 ns
   * - insertion delay at the ``clk_cell`` registers, slow corner
     - at most about 4.5 ns, which keeps the ``pipe*`` output budget
       positive
   * - SRAM lead over the mean register arrival
     - 0.8 ns at slow, about 0.35 ns at fast
   * - clock buffers with a fanout above 8
     - none

A spread of 1.0 ns is more skew than a short scan hop can take. From a
register's clock-to-Q to the next register's scan input, a hop has about
0.55 ns of hold margin at slow and 0.22 ns at fast. Hold repair at the tree
and fix stages runs with ``scan_en`` left free, so the shift paths are
repaired with the functional ones, and sign-off times ``shift`` hold at both
corners. The chains are stitched by location before the tree is built, so a
hop between a free leaf and a gated one is paid by a hold buffer, not by
reordering.

The SRAM clock pins hang on a branch of their own that leaves the tree inside
each channel, so that the part that the flops do not also use stays short. The
branch is built to reach the macros about 0.8 ns ahead of the flops. The reason
is the macro's input hold, which the kit's Liberty gives as follows.

.. list-table:: SRAM input hold (rising data, falling in parentheses)
   :header-rows: 1

   * - transitions at A_CLK and at the pin
     - A_DIN, A_BM slow
     - A_ADDR slow
     - A_DIN, A_BM fast
     - A_ADDR fast
   * - 0.008 ns and 0.008 ns
     - 1.05 (0.93) ns
     - 0.85 (0.70) ns
     - 0.41 (0.36) ns
     - 0.34 (0.28) ns
   * - 0.107 ns and 0.107 ns
     - 0.99 (0.87) ns
     - 0.85 (0.70) ns
     - 0.37 (0.32) ns
     - 0.34 (0.28) ns
   * - 0.192 ns and 0.008 ns
     - 1.11 (0.98) ns
     - 1.02 (0.87) ns
     - 0.43 (0.39) ns
     - 0.43 (0.37) ns
   * - 0.595 ns and 0.008 ns
     - 1.21 (1.09) ns
     - 1.38 ns
     - 0.48 (0.43) ns
     - 0.64 ns

The fast columns are read at the fast library's own index points (0.004 to
0.38 ns), not at the slow transitions of the first column. At 0.192 ns on
A_CLK and 0.008 ns on the pin, the fast A_DIN hold is 0.446 ns.

The hold grows quickly with the transition at A_CLK, and above about 0.3 ns the
address pins become the worst. The SRAM branch therefore keeps its transition at
A_CLK within the tree's 0.15 ns target, where A_DIN and A_BM need up to 1.11 ns at the slow corner
and 0.43 ns at the fast one. A flop at the west end of a short write net can't
meet that from its own clock-to-Q of about 0.4 ns. The advance pays most of
the hold, and delay cells on the near banks' write nets pay the rest out of the
write bus's setup slack. The advance is built from buffer delay, so it shrinks
to roughly 0.35 ns at the fast corner, where the hold is also smaller.

The advance adds to the read path and takes from the write path, and both have
room (see the budgets). It must be in the base tree, because the ECO freezes
the tree.

``clk_ring`` has a small tree of its own in the west end.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The figures below are those of run 024. It finished the build of run 023,
whose tree stage has both of the steps above, with the closing round at
84 MHz. The closing round and the ECO leave the clock tree as it is, so the
ECO's clock buffers are the same, and its insertion delays differ from the
base's by 1 ps at most.

The tree builder made the ``clk_cell`` register tree 9 to 10 buffers deep
from its root. The 80 clock gates (the 76 of the RTL and the write queue's
four copies) hang on a tree of their own, 5 to 6 buffers deep, and each gate
drives a subtree of 2 to 3 buffers. The builder balanced the gate tree
against the free branches with 67 delay buffers, and the tree stage took 11
of them off late gates (1.747 ns in all), which leaves 56. The ``clk_ring``
tree is 3 buffers deep, and its mean wire length to a sink is 573 um. After
the builder, the stage gave 752 leaf drivers ``sg13g2_buf_4``, added 81 leaf
buffers for far registers and 34 clones for the fanout limit, and made 21
drivers one size stronger. The port leaf step then tried 16 leaves, moved 14
of them to other nodes and made 9 of them one size stronger, and one more
driver was made stronger after it. The fix stage and the closing round
buffered no clock pin. The final netlist holds these clock buffers:

.. list-table:: Clock buffers, run 024
   :header-rows: 1

   * - tree
     - buffers
   * - ``clk_cell``, tree, clones and leaf buffers
     - 1,925 (1,358 ``sg13g2_buf_4``, 545 ``sg13g2_buf_8``, 22
       ``sg13g2_buf_16``), 34 of them clones for the fanout limit and 81
       leaf buffers for far registers
   * - ``clk_cell``, balancing
     - 56 ``sg13g2_buf_8``
   * - ``clk_cell``, SRAM branches
     - 4 ``sg13g2_buf_16``, one a channel
   * - ``clk_ring``
     - 52 (42 ``sg13g2_buf_4``, 10 ``sg13g2_buf_8``)

Against run 021, ten ``sg13g2_buf_4`` drivers became ``sg13g2_buf_8`` and 11
balancing buffers are gone. No clock buffer drives more than 8 loads. Of the
22 ``sg13g2_buf_16``, 19 are drivers made stronger and 3 sit on the
``clk_cell`` port net ahead of the tree, where the placement stage's repair
buffered it as a long wire. A leaf driver of the free tree clocks 6.0
registers on average, and one below a clock gate 4.8.

The insertion delays below are measured on the extracted final layout with
propagated clocks and without the OCV derates. Port registers are those that
capture a timed input or launch a timed output (246). Sign-off also counts
the registers at the scan ports, 260 in all.

.. list-table:: Insertion delay in ns, run 024
   :header-rows: 1

   * - sinks
     - count
     - slow min
     - slow max
     - slow spread
     - slow mean
     - fast min
     - fast max
     - fast spread
     - fast mean
   * - ``clk_cell`` registers
     - 7,896
     - 3.138
     - 4.377
     - 1.239
     - 3.730
     - 1.366
     - 1.802
     - 0.436
     - 1.542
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
   * - ``clk_ring`` registers
     - 340
     - 0.653
     - 0.711
     - 0.057
     - 0.677
     - 0.257
     - 0.281
     - 0.024
     - 0.268

The SRAM clock pins lead the mean register arrival by 0.854 ns at the slow
corner (0.671 to 1.136 ns over the eight pins) and by 0.324 ns at the fast
corner (0.264 to 0.419 ns), against the planned 0.8 and 0.35 ns. The tree
stage picks each branch's tap on estimated parasitics, where the leads were
0.798 to 0.871 ns at slow and 0.246 to 0.355 ns at fast. On the extracted
layout channel 0 (banks 0 and 1) gets only 0.671 ns at slow and channel 3
(banks 6 and 7) 1.136 ns. At fast the smallest lead is channel 1's
(0.264 ns).

.. list-table:: SRAM lead over the mean register arrival in ns, run 024
   :header-rows: 1

   * - channel, banks
     - tree stage, slow
     - extracted, slow
     - tree stage, fast
     - extracted, fast
   * - 0, banks 0 and 1
     - 0.836
     - 0.671
     - 0.348
     - 0.271
   * - 1, banks 2 and 3
     - 0.871
     - 0.823
     - 0.278
     - 0.264
   * - 2, banks 4 and 5
     - 0.824
     - 0.786
     - 0.355
     - 0.340
   * - 3, banks 6 and 7
     - 0.798
     - 1.136
     - 0.246
     - 0.419

The tree stage met the transition target (at most 0.122 ns at slow, on bank
7's ``A_CLK``, and no clock pin above 0.150 ns) and the fanout limit, but it
missed the spread target again. On placement parasitics the ``clk_cell``
registers spread from 3.947 to 5.033 ns at slow, which is 1.086 ns against
the target of 1.0 ns (1.230 ns in run 021), and on the extracted layout they
spread 1.239 ns (1.353 ns in run 021). Both are misses. The late end is
still the map entries. All 52 registers later than 4.2 ns at slow belong to
map entries, 35 of them to the shadow copy of entry 7, which holds the
latest at 4.377 ns. The early end is now one write queue word. The 32
cell bits of ``write_queue.storage[1]`` in the north-west corner arrive
between 3.138 and 3.316 ns, and those of the other three words between
3.433 and 3.462 ns. Without the map entries the spread on the extracted
layout would still be 1.002 ns, from that word to the memory controller's
write data registers (4.139 ns). The latest registers meet the insertion
target of about 4.5 ns on the extracted layout (4.377 ns) but not at the
tree stage (5.033 ns), and the port registers, which set the output budget,
arrive by 4.027 ns.

The port registers met the tree stage's target. On placement parasitics the
260 that sign-off counts lay between -0.146 and +0.344 ns of the mean at
slow, the latest being ``cell_in.hold_data[20]``, one of the input
registers that the leaf step moved. On the extracted layout the furthest
one at slow is an early one, the write queue cell bit
``write_queue.storage[1].value[12]`` behind its gate's copy in the
north-west corner, the latest of the early word's cell bits. Sign-off reads
it at 3.316 ns against a mean of 3.730 ns, so 0.414 ns before the mean,
within the limit of 0.5 ns. This register moved about 0.27 ns from the tree stage to the extracted layout. The tree stage's
target of 0.35 ns assumes a move of about 0.07 ns, as run 021's map entry
register made, so a port register near that target that moved this far
would miss the limit. At the typical and fast corners the furthest is
``cell_in.hold_data[2]``, 0.194 and 0.139 ns after the mean.

The ``clk_ring`` tree stays in the west end. Of its 340 registers, 338
are the ring slave's and 2 form the ring's reset synchronizer beside the
``rst_ring_n`` pin. In the final layout 337 of the ring slave's registers are
in the strip, and one (``hold_addr[6]``) sits in the row just south of it,
still in the west end column. The ``clk_ring`` port registers lie within
0.033 ns of their mean at slow.

Timing budgets
--------------

The budgets are for the slow corner (1.08 V, 125 C) at 87.5 MHz, with a period
of 11.428 ns and the ECO's setup uncertainty of 0.357 ns (3% of the 84 MHz
period, which the ECO keeps). The SRAM figures are from
the kit's Liberty for ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. A_CLK to A_DOUT is
8.88 to 9.29 ns over the slow tables, 9.05 ns rising at a 0.11 ns clock
transition and 10 fF, and 9.13 ns at 0.19 ns and 34 fF. The setup of A_DIN,
A_BM and A_ADDR is negative, and the largest setup is on A_WEN and A_MEN, at
most 0.97 ns. A scanned flop (``sg13g2_sdfrbp_1``) needs about 0.35 ns of
setup and has about 0.4 ns of clock-to-Q at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - path
     - arithmetic
     - slack
   * - A_CLK to A_DOUT to the read register
     - 9.1 ns x 1.05 = 9.56 ns, + 0.35 setup + 0.34 uncertainty, against
       11.43 + 0.8 advance
     - about 2.0 ns before the clock OCV on the unshared branch
   * - read register, AND-OR chain over 5 mm, cell register
     - 0.4 + 0.3 (select) + 1.1 (seven OR stages) + 1.8 (repeated wire), + 0.35
       + 0.34
     - about 7 ns
   * - generator loop, C = 2
     - two PRBS steps, offset XOR, two 15-bit compares, next-state select,
       about 3 ns
     - about 8 ns
   * - write and read buses from the west register to every bank
     - 0.4 + 2.0 (repeated wire) + 0.3 (address select) + 1.0 SRAM setup
       + 0.8 advance + 0.34
     - about 6.6 ns, which pays the hold delay cells
   * - ``issue_ok`` from the east end to the controller and ``issue_fire``
       back
     - 2 x 2.0 ns of wire + about 3 ns of logic, + 0.35 + 0.34
     - about 3.7 ns
   * - SRAM input hold on A_DIN and A_BM, slow
     - 1.11 + 0.05 required, against 0.4 clock-to-Q + 0.05 wire + the
       advance that the launching register sees, less about 0.2 ns of OCV
       on the unshared branch. The advance is set against the mean register
       arrival, and a write bus register early in the spread sees less: run
       015 had its earliest register 0.29 ns before the mean, which leaves
       0.46 ns of advance
     - about -0.45 ns at the near banks, one delay cell (about 0.6 ns) a bit
   * - SRAM input hold, fast
     - 0.45 + 0.05 required, against 0.17 clock-to-Q + 0.05 wire + the
       advance seen by an early register (about 0.17 ns in run 015) less
       about 0.09 ns of OCV
     - about -0.2 ns at the near banks, paid by the same delay cells
   * - ``in_*`` inputs, 40% (4.57 ns)
     - 11.43 - 4.57 - 0.34 for pin to west-end register
     - about 6 ns
   * - ``pipe*`` outputs, 45% (5.14 ns)
     - 11.43 - 5.14 - 0.36, less about 3.7 ns of clock insertion at the east
       end with 5% OCV (3.9 ns) and 0.6 ns of clock-to-Q and wire
     - about 1.4 ns

The read path from A_DOUT and the clock advance can't be changed by the ECO,
so they carry their 87.5 MHz margin from the base. Figures from the SRAM rest
on its Liberty model and are estimates until extracted timing confirms them.

Timing ECO to 87.5 MHz
----------------------

The 84 MHz database is signed off and frozen: function, SRAM placement, pins,
power grid and clock tree. The ECO runs rounds of resizing, buffering and moves
as scripts on that database. Each round is proved equivalent to the frozen
netlist, and all rounds together may touch at most 3% of the standard-cell
instances. A cell counts as touched when it is inserted, removed, resized or
moved, and the project's own script counts them after every round against
the frozen database. The signed-off database has 58,101 standard cells
without fill, so the limit is 1,743. One round was enough (run 009): it
resized 8 cells and added 2 buffers.

Going from 11.904 ns to 11.428 ns takes 0.476 ns from every path. The
specification's limit gives the setup uncertainty of clk_cell as 0.357 ns,
3% of the base period, so the ECO keeps that figure rather than 3% of its
own period (0.343 ns). A constraint file of the ECO's own sets it after the
functional mode's. Every path with less than 0.476 ns of slack at 84 MHz is
ECO work. The base flow therefore keeps at least 0.5 ns of slack on the SRAM
paths and the bank mux, which the ECO can hardly reach, so that the touch
budget goes to the control logic.

A round extracts the routed database, reads the functional constraints at
11.428 ns, holds the clock nets and clock buffers, and repairs setup and then
hold by sizing and buffering alone (no pin swaps, gate clones or buffer
removal). Only the cells that the repair inserted or resized are then
legalized, with every other cell locked, and only their nets are routed
again. The ECO has its own sign-off configuration with the same locked
limits, a [frozen] table that keeps logic, clock tree, pins and outline, and
a goal of a clock period of at most 11.428 ns.

Verification runs
-----------------

The testbench selects a run by plusarg. Every run checks each pipe cell by cell
against the model.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - run
     - content
     - passes when
   * - ``workload``
     - sustained traffic at 8K, 16K and 32K with every boundary that keeps the
       rate: same count, rises and falls inside and across pairs, FFT size
       changes both ways, early closes at 8K and 16K (a 16K one followed by a
       first symbol of at least N_lone / 1.984 cells), the 32K pair of 27,000
       and 25,000 cells at a subframe end followed by 8K symbols of 6,000 and
       6,500, and 16K symbols of 13,000, 12,000 and 12,000. It ends on a lone
       32K symbol of 24,000 cells, and the profile is rewritten over the ring
       while the cells flow. Gives the activity for power
     - cells match, ``in_valid`` never low, no input stall, output window
       within 0.1% of the model's. The goals check judges both throughput
       figures
   * - ``pair_unequal``
     - 8K pairs with N_o < N_e and N_o > N_e, a short and a long symbol against
       the profile
     - cells match, status bits set
   * - ``gaps``
     - ``in_valid`` low for 100 cycles after odd cell 500, sinks always ready.
       Then subframes of one pair of one-cell 8K symbols, where the next
       subframe's first cell follows the odd cell by its measured time to
       pipe 0 less 6 to 21 cycles, so that a placement meets the last read of
       the only stored symbol
     - cells match
   * - ``map_switch``
     - a committed map with an entry moved to another pipe and an entry
       starting at cell 0, across a subframe boundary at full rate, and writes
       while ``COMMIT_PENDING``
     - cells match, writes refused
   * - ``sink_stop``
     - one sink stopped while the others are ready. Then 32 one-cell 8K
       symbols with pipe 0 stopped, which fill the descriptor queue. Then an
       8K subframe for pipes 0 and 2 in which pipe 2's sink stops, its
       ``PIPE_ENABLE`` bit is cleared while the stream waits for it and set
       again later
     - no cell lost or reordered, stall as the stall rule says, and the input
       stops before the last cell. Pipe 0 goes on within 24 cycles of the
       answer, pipe 2 gets no cell read after it, and after the set it gets
       its cells from no later than the tenth read
   * - ``early_close_32k``
     - a 32K subframe ending on a lone symbol of 27,000 cells, next symbol of
       27,000. Then, after a cell reset, the case ``early_close_32k_8k``: an 8K
       pair, a lone 32K symbol of 24,000 cells and an 8K pair of 4,100 and
       4,662 cells, which leaves 6 cells free. The source pauses for the
       profile rewrite after the lone symbol. Then a lone 32K symbol of
       32,768 cells, and a 32K pair of 32,768 and 17,228 cells
     - stall at most 21,232 cycles, then no stall. The full symbol leaves
       within 33,500 cycles of its last input cell, and the pair takes no
       stall
   * - ``fall_32k_8k``
     - a 32K subframe ending on a complete pair of 27,000, then an 8K subframe.
       Then a 32K pair of 17,228 and 32,767 cells and an 8K pair of 4,096 and
       8,192 cells
     - stall at most 464 cycles (none in the model and the RTL), then a stall
       of at most N_O1 + N_o - N_e - 32,768 = 4,095 cycles (A smaller pair
       after a 32K pair)
   * - ``reset_cell``, ``reset_ring``, ``reset_both``
     - each reset alone in mid-traffic and an access in the first cycle after
       it, both at 400 ns from a random state and in each cycle of a ring
       transfer. In ``reset_cell`` also reads of ID, MODE and an unknown
       address whose answer passes the node as a cell reset begins, 4.25 to
       7.75 ``clk_ring`` cycles after the data word, with ``clk_cell`` at
       84 MHz and 25 MHz
     - behaviour as in the reset table. A read across the cell reset is
       answered ERROR with its data word unchanged, BUSY, or OK with the
       register's value
   * - ``registers``
     - every register, ERROR and BUSY answers, W1C against an event
     - values as the interface says
   * - ``random``
     - random profiles, maps, gaps and sink stalls
     - cells match

Figures set at RTL freeze
-------------------------

RTL freeze was declared at commit ff52ab1. From then on an RTL change needs
a reason from a report, a review or a failing test, written in its commit. Two
changes followed, the bank arbitration below and the mends of three faults at
the ports (design review, Found in the RTL at the ports), whose commit is the
last change to ``rtl/``. The right column gives the figures of the
frozen RTL as run 007 built it to the final layout; the outline is now
fixed. The bank arbitration in ``fdi_mem_ctrl`` was changed after freeze,
because the workload's output figure missed the specification's 2.0 (DR10 in
the design review), and it adds one flop.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - frozen RTL, run 007
   * - standard cells before scan, without ABC buffers
     - about 31,000
     - 38,315 (16 entries, about 1,070 cells an entry)
   * - planned size, corrected
     - about 31,000
     - about 38,000 at MAP_ENTRIES = 16
   * - MAP_ENTRIES
     - 32 (16 to 36)
     - 16, the nearest to the estimate (runs/001)
   * - core outline
     - 5,934 x 1,502 um
     - 5,966.88 x 1,493.10 um (8.909 mm2, 4.00:1)
   * - die outline
     -
     - 5,987.04 x 1,515.78 um
   * - utilization at start, final
     - 52%, about 56%
     - 51.9%, 56.4% (58,081 cells without fill, and the SRAMs)
   * - flops, scan chain lengths
     - about 9,500, seven cell chains of about 1,350
     - 8,235, six cell chains of 1,128 and one of 1,127, ring chain of 340
   * - ECO touch budget (3% of standard-cell instances)
     - about 1,200
     - 1,742 (3% of 58,081); 1,743 on the signed-off database of run 008
   * - power stripe widths and pitches
     -
     - TopMetal1 pairs 4 um wide every 75.6 um, Metal5 straps 1.8 um wide
       every 75.6 um (flow/scripts/pdn.tcl); static drop 0.14% on VSS and 0.04% on VDD
