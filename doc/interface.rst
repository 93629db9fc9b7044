Bloater-FDI interface
=====================

This page defines what the block does at its ports and registers. It is the
reference for the testbench and for chip integration. The internal design is
in the specification page, and the two never disagree on anything visible here.

Ports
-----

Every port is synchronous to the clock named in the table, except the resets and
``test_mode``. Buses are little-endian.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_cell``
     - in
     - 1
     -
     - cell clock, 84 MHz (87.5 MHz after the timing ECO)
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk_cell``
   * - ``rst_cell_n``
     - in
     - 1
     - async
     - cell-domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk_cell
     - a cell is offered
   * - ``in_ready``
     - out
     - 1
     - clk_cell
     - the block takes the offered cell at this edge
   * - ``in_data``
     - in
     - 32
     - clk_cell
     - I in 31:20, Q in 19:8, CSI in 7:0
   * - ``in_symbol_start``
     - in
     - 1
     - clk_cell
     - first cell of an OFDM symbol
   * - ``in_subframe_start``
     - in
     - 1
     - clk_cell
     - first cell of a subframe (``in_symbol_start`` is then also 1)
   * - ``in_fft_size``
     - in
     - 2
     - clk_cell
     - 0 for 8K, 1 for 16K, 2 for 32K, read on the first cell of each symbol
   * - ``pipe<k>_valid``
     - out
     - 1
     - clk_cell
     - pipe k (0 to 3) presents a cell
   * - ``pipe<k>_ready``
     - in
     - 1
     - clk_cell
     - the sink of pipe k takes it at this edge
   * - ``pipe<k>_data``
     - out
     - 34
     - clk_cell
     - ``last`` in 33, ``layer`` in 32, cell in 31:0
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - a ring word arrives
   * - ``ring_in_sof``
     - in
     - 1
     - clk_ring
     - the word is the header of a frame
   * - ``ring_in_data``
     - in
     - 32
     - clk_ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - a ring word leaves
   * - ``ring_out_sof``
     - out
     - 1
     - clk_ring
     - the word is the header of a frame
   * - ``ring_out_data``
     - out
     - 32
     - clk_ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs; chains 0 to 6 are clocked by ``clk_cell``, chain 7 by ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs; tied low in the RTL and driven once the flow stitches the chains

A transfer on a valid/ready port happens at a rising clock edge where both are
1. The source must hold ``valid`` and the data until the transfer. The block
never waits for ``in_valid`` before raising ``in_ready``, and never withdraws
``pipe<k>_valid`` or changes ``pipe<k>_data`` before the transfer.

Cell input
----------

The equalizer delivers the data cells of each symbol in carrier order. The
first cell of a symbol has ``in_symbol_start`` set, and the first cell of a
subframe has both ``in_symbol_start`` and ``in_subframe_start`` set. Symbols are
numbered from 0 within their subframe. Symbol 0, 2, 4 and so on are even
symbols and each is paired with the odd symbol after it. ``in_fft_size`` must be
the same for every symbol of a subframe.

``in_ready`` is high at most every second cycle, so the input never takes more
than one cell every two cycles. Among other reasons, it is low while the block
is in reset, while no subframe profile has been committed since the last cell
reset, while a short symbol is being completed with zero cells, and while the
memory cannot yet take the next write (no free cell, an in-place write waiting
for the read of the cell's old value, or a full descriptor queue). A pipe that
stops therefore stops the input once the memory is full.

A cell that arrives while no profile is active, from a cell reset until the
first ``in_subframe_start`` after a commit, is taken and dropped, and sets
``STATUS.NO_SUBFRAME``.

Subframe profile and symbol length
----------------------------------

Each symbol's data-cell count must be known before its first cell, so the host
writes a subframe profile (see the register map) and commits it. A committed
profile takes effect at the next cell with ``in_subframe_start`` and applies to
the whole of that subframe and to later ones until the next commit. The count
of symbol s of a subframe with S symbols is ``PROFILE_FIRST_CELLS`` for s = 0,
``PROFILE_LAST_CELLS`` for s = S - 1 (when S > 1), and ``PROFILE_CELLS`` for the
others. A symbol beyond S - 1 uses ``PROFILE_LAST_CELLS``.

The input counts the cells of each symbol against its count N:

* A symbol that ends (at the next ``in_symbol_start``) with fewer than N cells
  is completed with cells of value zero up to N, before the next symbol's first
  cell is taken. ``STATUS.SHORT_SYMBOL`` is set.
* Cells beyond the N-th of a symbol are taken and dropped, and
  ``STATUS.LONG_SYMBOL`` is set.
* A subframe start that arrives after a number of symbols other than S, or a
  symbol number S, sets ``STATUS.SYMBOL_COUNT``. The cells are handled as above.
* A count above the FFT size's cell capacity (8,192, 16,384 or 32,768) or of 0
  is clamped to that range and sets ``STATUS.PROFILE_ERROR``.

Note that the last symbol before a pause in the input is complete only when the
next symbol starts, if it is short.

Deinterleaving
--------------

The block undoes the frequency interleaver of the ATSC 3.0 physical layer
standard (A/322, the section on frequency interleaving), whose permutation
H(q) is given in the specification, together with the pair offset and the
rejection of candidates at or above the symbol's data-cell count. For a pair
with an even symbol of N_e cells and an odd symbol of N_o cells, where the
candidate stream of the pair is cut at N_e for the even symbol (H_e) and at N_o
for the odd symbol (H_o):

* even symbol: output cell q is input cell H_e(q), for q = 0 to N_e - 1;
* odd symbol: output cell H_o(q) is input cell q, for q = 0 to N_o - 1.

A subframe that ends on an even symbol (a lone symbol) is output as an even
symbol with its own pair offset. The offset sequence restarts at each subframe.

Cell demultiplexer and pipe map
-------------------------------

The output cells of a subframe are counted from 0 in output order, across its
symbols, with a 24-bit count c. Map entry e, when enabled, covers the cells

    c = START + i * SPACING + j,  for i = 0 to COUNT - 1 and j = 0 to SIZE - 1.

Windows open in turn: window i + 1 is looked for only after window i has
closed, so an entry with SPACING < SIZE covers only its first window. Each
covered cell is sent to the entry's pipe with ``layer`` set to the entry's
LAYER bit. ``last`` is 1 on the entry's final cell (i = COUNT - 1, j = SIZE - 1).
A cell covered by no entry is read from memory and dropped.

Entries on different pipes may cover the same cell, and each of those pipes
then receives it. When two or more enabled entries of one pipe cover the same
cell, the lowest-numbered entry gives the cell its ``layer`` and ``last``, the
cell is sent once, and ``STATUS.MAP_CONFLICT`` is set. The bit is set also
when that pipe's ``PIPE_ENABLE`` bit is 0. Every entry still advances its own
windows.

A pipe whose bit in ``MODE.PIPE_ENABLE`` is 0 drops its cells and never stalls
the stream. A write to ``PIPE_ENABLE`` takes effect on each pipe at one cell of
the output order. A pipe whose bit is cleared receives no cell read from memory
after the write is answered, though cells read before may still leave it. A
pipe whose bit is set receives its cells from no later than the tenth cell read
from memory after the write is answered.

Cells leave in output order on every pipe. The block reads a cell from memory
only when each pipe that must receive it has room for it, so a pipe that is
not ready stalls every later cell on every pipe once its FIFO is full, while the
cells already read for other pipes are still delivered. The time deinterleaver
must therefore never make one pipe's ``ready`` depend on another pipe's data;
otherwise the two blocks can deadlock.

Each pipe holds up to eight cells in its FIFO plus one in its output register.

Map and profile updates
-----------------------

Profile and map registers are shadow registers. Writing ``COMMAND.COMMIT`` arms
them and sets ``STATUS.COMMIT_PENDING``. At the next input cell with
``in_subframe_start`` the profile is taken, and that symbol is marked as the
start of the new map. When the demultiplexer reaches the first output cell of
that symbol, the map shadow is copied into the active map and
``STATUS.COMMIT_PENDING`` clears. It clears after the subframe start that takes
the commit and before the first cell of that subframe is read from memory. A
subframe that started before that cell keeps the old map to its end, even if
the input is already inside the next subframe.

While ``STATUS.COMMIT_PENDING`` is 1, writes to the profile and map registers and
a further ``COMMAND.COMMIT`` are refused with status ERROR and change nothing.
Writing the map while a subframe runs is therefore safe, since it never reaches
the active map before the next commit point.

Throughput and latency
----------------------

With the sources always valid and the sinks always ready, the block takes one
cell every two cycles and delivers one cell every two cycles on average, through
subframe boundaries and FFT size changes, for every symbol of at least half its
FFT size's capacity (4,096, 8,192 or 16,384 cells), which holds for every
data-cell count that the standard defines. A smaller count is deinterleaved
correctly but more slowly. Two cases cannot keep that rate with 32,768 cells
of storage and stall the input:

* a subframe that ends on a lone even symbol of N_lone cells whose following
  symbols do not fit in the 32,768 - N_lone cells that are free, because a
  permuted read frees its cells only at its end. The input waits until the
  lone symbol has been read;
* a 32K subframe that ends on a complete pair whose odd symbol has N_O1 cells,
  followed by a pair of a smaller FFT size whose odd symbol (N_o cells) is
  larger than its even symbol (N_e cells). The input waits at the first cells
  of that odd symbol for about N_O1 + N_o - N_e - 32,768 cycles when that is
  positive, for example about 4,090 cycles after a 32K pair of 32,767 cells
  for an 8K pair of 4,096 and 8,192 cells.

The specification derives the bound for each case, and the bench measures
the stall against it. A cell read from memory reaches its pipe
port four cycles after its read is issued when its pipe's FIFO is empty and the
sink is ready.

Register ring
-------------

The ring is a chain of nodes. Every word that enters on ``ring_in_*`` leaves on
``ring_out_*`` exactly eight ``clk_ring`` cycles later, with the same valid and
sof, whether the frame is for this node or not. A cycle with
``ring_in_valid`` at 0 leaves as a cycle with ``ring_out_valid`` at 0.

A frame is two words on consecutive cycles, a header with sof = 1 and a data
word with sof = 0.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - NODE
     - destination node; this block answers node ``4'h3`` (parameter ``RING_NODE``)
   * - 27:26
     - OP
     - 1 read, 2 write; 0 and 3 are forwarded unchanged
   * - 25:24
     - STATUS
     - 0 on the way to the node; set by the node: 1 OK, 2 ERROR, 3 BUSY
   * - 23:16
     - TAG
     - the host's own, forwarded unchanged
   * - 15:0
     - ADDR
     - register word address

The block answers a frame whose NODE is ``RING_NODE``, whose OP is read or
write and whose STATUS is 0, and whose data word follows its header on the next
cycle. It writes STATUS into the header on its way out, and for a read with
status OK it replaces the data word with the register value. Every other word,
and the data word of a write, leaves unchanged.

.. list-table:: Answers
   :header-rows: 1

   * - status
     - when
     - effect
   * - OK
     - the access was done
     - a write has landed, a read returns the value
   * - ERROR
     - unknown address, write to a read-only register, shadow write or commit
       while ``COMMIT_PENDING``, or the cell domain is in reset
     - nothing changes; the data word of a read leaves unchanged
   * - BUSY
     - an earlier access of this node has not finished. An access whose data
       word comes 12 or more ``clk_ring`` cycles after the data word of this
       node's previous access is never answered BUSY, with ``clk_cell`` at
       35 MHz or faster.
     - nothing changes. If ``clk_cell`` is stopped or slower than 35 MHz an
       access can also miss the frame's latency and be answered BUSY while it
       still lands later.

Register map
------------

All registers are 32 bits and live in the ``clk_cell`` domain. Bits not listed
read as 0 and are ignored on write. ``MAP_ENTRIES`` is a parameter of the
block, 16 to 36.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0xFD10_0000 + MAP_ENTRIES
     - 31:8 block code, 7:0 MAP_ENTRIES
   * - 0x0001
     - MODE
     - RW
     - 0x0000_000F
     - 3:0 PIPE_ENABLE
   * - 0x0002
     - COMMAND
     - WO
     - 0
     - 0 COMMIT, 1 CLEAR_STATUS; reads as 0
   * - 0x0003
     - STATUS
     - RO, W1C on 7:0
     - 0
     - 0 SHORT_SYMBOL, 1 LONG_SYMBOL, 2 MAP_CONFLICT, 3 SYMBOL_COUNT,
       4 NO_SUBFRAME, 5 PROFILE_ERROR, 8 COMMIT_PENDING, 9 PROFILE_ACTIVE
   * - 0x0010
     - PROFILE_SYMBOLS
     - RW shadow
     - 0
     - 11:0 symbols in a subframe, S
   * - 0x0011
     - PROFILE_CELLS
     - RW shadow
     - 0
     - 15:0 data cells of a normal symbol
   * - 0x0012
     - PROFILE_FIRST_CELLS
     - RW shadow
     - 0
     - 15:0 data cells of symbol 0
   * - 0x0013
     - PROFILE_LAST_CELLS
     - RW shadow
     - 0
     - 15:0 data cells of symbol S - 1
   * - 0x0100 + 4e
     - MAP_START[e]
     - RW shadow
     - 0
     - 23:0 START
   * - 0x0101 + 4e
     - MAP_SIZE[e]
     - RW shadow
     - 0
     - 23:0 SIZE
   * - 0x0102 + 4e
     - MAP_SPACING[e]
     - RW shadow
     - 0
     - 23:0 SPACING
   * - 0x0103 + 4e
     - MAP_CONTROL[e]
     - RW shadow
     - 0
     - 31 ENABLE, 30 LAYER, 29:28 PIPE, 13:0 COUNT

Reads of shadow registers return the shadow. Sticky status bits 7:0 are set by
the events above and cleared by writing 1 to them or by ``COMMAND.CLEAR_STATUS``;
an event in the same cycle as the clear wins. An input event (bits 0, 1, 3, 4
and 5) is set no later than the edge at which the block takes the next input
cell after the cell that causes it, and ``MAP_CONFLICT`` is set before the
conflicting cell is read from memory. ``PROFILE_ACTIVE`` is 1 from the subframe
start that takes the first committed profile until the next cell reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read and a write of one memory cell in one cycle
     - cannot happen: a write waits until the read of the cell's old value has
       been issued, and a read and a write of one bank never share a cycle
   * - two enabled entries of one pipe on one cell
     - the lower-numbered entry's layer and last, one copy, ``MAP_CONFLICT``
   * - entries of different pipes on one cell
     - each pipe receives the cell
   * - ``COMMIT`` while a subframe is in flight
     - takes effect at the next subframe start, as described above
   * - a profile or map write while its subframe runs
     - lands in the shadow only; refused while ``COMMIT_PENDING``
   * - a ring access during a cell reset
     - answered ERROR, and nothing is replayed after the reset. An access that
       was done before the reset began is answered OK instead, a read with the
       value from before the reset, when its header leaves before the reset
       has passed its synchronizer into ``clk_ring`` (two to three ``clk_ring``
       edges after ``rst_cell_n`` falls). The reset clears whatever such a
       write set.
   * - a ring frame during a ring reset
     - not forwarded and not answered; a write whose request the cell side had
       already seen lands whole, otherwise it does not land
   * - a W1C write and a status event on one bit in one cycle
     - the bit stays set

Resets
------

Both resets assert asynchronously and release through a two-stage synchronizer
in their own clock domain. ``test_mode`` bypasses the synchronizers. With
``test_mode`` at 1 a frame for this node in the first three ``clk_ring`` cycles
after ``rst_ring_n`` rises can be answered ERROR, because the cell-reset flag
still passes its synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - other domain
   * - ``rst_cell_n``
     - 400 ns
     - stored symbols, profiles, map (to disabled), MODE, STATUS, FIFOs;
       ``in_ready`` and every ``pipe<k>_valid`` low
     - the ring keeps running and answers frames for this node with ERROR
       until the release has passed its two-stage synchronizer in
       ``clk_ring`` (two to three ``clk_ring`` edges); a pending access is
       dropped and answered ERROR
   * - ``rst_ring_n``
     - 400 ns
     - the forwarding pipeline and the ring side of the handshake;
       ``ring_out_valid`` low and ``ring_in_*`` ignored. Words that arrive in
       the first three ``clk_ring`` cycles after the release may be dropped
       whole, and later words are forwarded.
     - the cell side keeps running; an access that it had already seen
       completes with the data held on the ring side

Each minimum covers the two synchronizer stages of the slower clock, the
longest handshake and a margin, and is derived in the specification. An
access that arrives from the fourth ``clk_ring`` cycle after the release of
either reset is handled normally. After a cell reset the input stays not ready
until the host commits a profile.
