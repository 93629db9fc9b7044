Bloater-FDI design review
=========================

Each row is a fault shown by working a concrete case through the architecture
before the design work. DR1 to DR7 came from the first review, DR8 to DR12 from
a second reading of the corrected architecture. Every case held for the
architecture as it then stood. All are fixed in the design except DR4, which is
a conflict inside the requirements. The specification gives the rules and
bounds that the fixes rely on, and the runs are the testbench's plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - A pair with unequal counts, even N = 4, odd N = 3, candidate stream
       (2, 0, 3, 1). With one count a pair the odd cells land at 2, 0 and 3, a
       tail read sends e1 a second time and o2 is never read. With N_odd >
       N_even cells are dropped by rule.
     - high
     - The read and write sides each run a copy of the generator over the
       pair's one stream, rejecting at the even and the odd count. Each count
       comes from a subframe profile taken at the input's subframe start and
       checked against the counted cells (short symbols completed with zero
       cells, long ones cut, a status bit for each).
     - ``pair_unequal``
   * - DR2
     - ``in_valid`` falls for 100 cycles after odd cell 500 while the sinks
       accept. The reads catch up to candidate 600, and a single generator has
       moved past the addresses that odd cells 501 to 600 need.
     - high
     - The write side has its own generator copy, and a write at stream
       position p waits until the read side has passed p.
     - ``gaps``
   * - DR3
     - The first cell of subframe n + 1 is issued at t and matched over t to
       t + 2 against subframe n's map, which is replaced at t + 2. The cell goes
       to the old pipe or none, and an entry whose window starts at 0 never
       opens. The issue rule needs the cell's pipes, known only two edges later
       at the far end of the strip, so one stopped sink stops every pipe.
     - high
     - The match stage runs ahead of the read issue on the output count and
       queues a 4-bit pipe mask with ``layer`` and ``last``. A read issues only
       with a credit on every pipe of its mask. The active map loads and the
       window trackers restart when the match stage reaches the subframe's
       first cell.
     - ``map_switch``, ``sink_stop``
   * - DR4
     - A 32K subframe ends on a lone symbol of 27,000 cells and the next
       subframe starts with 27,000. Only 5,768 cells are free, so the input
       waits for about 21,000 cycles while the lone symbol drains. Under the
       first memory schedule a fall from 32K to 8K at complete pairs stalled
       for about 20,000 cycles.
     - high, conflict inside the requirements
     - The ring of symbol regions with a per-write free-space rule, eight
       descriptors and a read and a write each cycle keeps the full rate for
       every fall and every early close that fits, the 32K to 8K fall
       included. No fix within the requirements for a lone 32K symbol over
       21,788 cells: one 32K symbol of storage and one output cell a cycle
       leave no other schedule. The bound is 2 N_lone - 32,768 cycles (21,232
       for 27,000), and the design's figure about 2.984 N_lone - 65,024
       (about 15,550). The README lists it as a known limit.
     - ``workload``, ``early_close_32k`` (with ``early_close_32k_8k``),
       ``fall_32k_8k``
   * - DR5
     - The cell reset is held for 1 us while the ring writes a shadow word, and
       the write lands two cycles after the release, so a transfer accepted
       during reset is replayed. Or the ring reset asserts 20 ns after ``req``
       rises and clears the hold register, and the cell side captures 0 or a
       mix of old and new data.
     - high
     - The hold register has no reset. The cell reset is synchronized into
       ``clk_ring``, and while it is set the ring slave answers ERROR and drops
       a pending request. The cell reset clears the profiles, and the input
       stays not ready until a commit. Each reset lasts at least 400 ns.
     - ``reset_cell``, ``reset_ring``, ``reset_both``
   * - DR6
     - The SRAM input hold was taken from A_ADDR (0.85 ns). The slow Liberty
       gives A_DIN and A_BM 1.05 ns (0.37 ns at fast), so with a 0.5 ns clock
       advance less OCV, banks 0 and 1 near the write-bus register miss hold by
       about 0.15 ns on up to 256 pins.
     - medium
     - The SRAM clock branch leaves the tree inside each channel and reaches
       the macros about 0.8 ns ahead of the flops, with the transition at A_CLK
       below 0.2 ns. Delay cells on the near banks' write nets pay the rest
       from the write bus's setup slack. The advance is part of the base tree,
       since the ECO freezes the tree.
     - post-tree timing run at slow and fast, with the worst hold paths to
       A_DIN and A_BM of every bank in its record
   * - DR7
     - 520 cells an entry and 8,000 for the rest give 24,640 cells at 32
       entries and only 26,720 at 36, against 31,000. Scan takes each of about
       9,500 flops from 52.6 to 68.9 um2, and the tree and repair add 15 to 20%
       more, against 20% growth in all.
     - medium
     - MAP_ENTRIES is a parameter of the RTL, model and testbench, set by the
       first synthesis within 16 to 36, and the estimated size is corrected if
       36 is still short. Growth is budgeted at 40%, so the final utilization
       is near 56%.
     - first synthesis cell count, utilization after scan, tree and repair,
       each in its run record
   * - DR8
     - A commit written while the input is already in subframe n + 1 and the
       match stage still in subframe n. The map switches where the match stage
       starts n + 1, but the profile is taken only at the input's start of
       n + 2, so subframe n + 1 gets the new map one subframe before its
       profile.
     - high
     - A commit arms the profile and the map together. The map switch flag goes
       into the descriptor of the first symbol of the subframe that takes the
       profile, and the map is copied when the match stage reaches that
       symbol. Shadow writes and a second commit are refused until then.
     - ``map_switch``
   * - DR9
     - The cell reset was asserted asynchronously into the running ring logic.
       Asserted just before a ``clk_ring`` edge, it reaches the slave's flops
       in different cycles, so a request can be dropped while its frame is
       answered OK, or kept while it is answered ERROR.
     - high
     - An ordinary two-flop synchronizer for both edges, and the ring logic
       uses only the synchronized flag. A pending request ends only with an
       acknowledge or that flag. The answer registers (status and returned
       data) have no reset and are read only after an acknowledge, so an
       answer read while the flag still shows the cell side alive keeps its
       value.
     - ``reset_both``, the read across a cell reset in ``reset_cell``,
       crossings check of sign-off
   * - DR10
     - A 32K pair of 27,000 and 25,000 cells at a subframe end. While the odd
       symbol arrives over 50,000 cycles, 27,000 reads and 25,000 writes are
       due, 52,000 accesses for a memory that makes one a cycle.
     - high
     - One read and one write each cycle in different banks, with the bank on
       address bits 3:1 and an address select at each bank. At RTL freeze the
       write went first on a bank conflict. A linear read beside linear
       writes in the same banks then kept step with them at one cell every
       two cycles, and the workload's output measured 2.0067 cycles a cell
       against the specification's 2.0. After RTL freeze the rule was
       changed for that reason. A write now steps aside for one cycle for a
       due read in its bank and goes in the next, so neither side waits two
       cycles in a row. The output now measures 1.9752 cycles a cell in
       the RTL and in the schedule model, with no input stall.
     - ``workload``, the bank rule's assertions in every run, the model's
       tests of the bank rule
   * - DR11
     - One stopped pipe blocks all four, although the architecture promised
       that a stopped sink holds only its own cells. Reads leave one stream in
       output order, so once the stopped pipe's FIFO is full, its next cell
       can't be read and every later cell waits behind it.
     - medium
     - The promise is replaced by the stall rule (cells already read are
       delivered, later cells wait) and by an integration rule: the time
       deinterleaver never makes one pipe's ``ready`` depend on another pipe's
       data. Letting other pipes pass would need storage for the skipped cells,
       which the block does not have.
     - ``sink_stop``
   * - DR12
     - Falling counts stall the input while the memory has room. 16K symbols
       of 13,000, 12,000 and 12,000 cells: the third waits about 2,000 cycles
       with 7,768 cells free, because the whole symbol had to fit at its start.
       A 32K symbol of 24,000 cells followed by 8K symbols of 6,000: five
       symbols are live, and a queue of four descriptors stops the input.
     - high
     - The free-space rule is checked for every write against the frontier,
       with unwrapped addresses, and the queue holds 8 descriptors. Reads at
       nearly one a cycle (DR10) drain the backlog.
     - ``workload``, the model's random runs of the memory schedule

Clock structure of release 1.1
------------------------------

The clock structure section of the specification was rewritten for release
1.1, with each level sized from its load, and reviewed the same way, from
the requirements and the specification alone. CR1 to CR7 are its findings.
The fixes are in the specification, and the covering run is the new base's
build and sign-off (run 021).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR1
     - SRAM input hold is budgeted against the mean register arrival, but
       the launching write bus register may sit early in the spread. In run
       015 the earliest register was 0.29 ns before the mean, which leaves
       0.46 ns of advance: 0.4 + 0.05 + 0.46 - 0.2 - 1.16 = -0.45 ns at
       slow. At fast, with the 0.09 ns of OCV that the budget left out,
       -0.18 ns.
     - medium
     - The budget now takes the advance that an early register sees and the
       fast corner's OCV, and plans one delay cell a near-bank bit (about
       0.6 ns at slow) out of the write bus's 6.6 ns of setup slack. Hold
       repair at the tree and fix stages places them.
     - the tree stage's A_DIN and A_BM hold report, sign-off hold at slow
       and fast, run 021
   * - CR2
     - The fast columns of the SRAM hold table sit at the fast library's
       index points, not at the transitions of the first column. At
       0.192 ns and 0.008 ns the fast A_DIN hold is 0.446 ns, not 0.43 ns.
     - low
     - The specification says so and gives the 0.446 ns figure, and the
       fast hold budget uses 0.45 ns.
     - none needed beyond the corrected text
   * - CR3
     - A spread of 1.0 ns exceeds what a short scan hop absorbs (0.55 ns at
       slow, 0.22 ns at fast), between a free leaf and a gated one.
     - medium
     - Hold repair at the tree and fix stages runs with ``scan_en`` free, so
       shift paths are repaired with the functional ones. The chains are not
       reordered after the tree is built.
     - sign-off hold in ``shift`` at slow and fast, run 021
   * - CR4
     - The ECO round reads only the functional constraints, so a resize that
       speeds up a driver of a scan input could break ``shift`` hold unseen
       by the round.
     - low
     - Not changed. The round's hold repair covers the functional paths, and
       the ECO's sign-off times ``shift`` at both corners and would fail on
       such a path.
     - the ECO's sign-off, run 021
   * - CR5
     - The ``pipe*`` output budget assumed 2 ns of clock insertion, and the
       tree targets set no insertion limit. At about 3.7 ns with OCV the
       budget is about 1.4 ns, not 3.3 ns.
     - low
     - The budget is corrected, and the tree targets add an insertion limit
       at the registers.
     - the tree stage's clock report, sign-off's output slack, run 021
   * - CR6
     - The ``clk_ring`` tree was written as one ``sg13g2_buf_8`` root over
       43 leaves, over the fanout limit of 8, with about 368 fF on one net
       (about 0.3 ns of transition).
     - low
     - The text now gives ``sg13g2_buf_8`` tree levels with a buffer every
       400 um at most and at most 8 loads each, as the builder makes them.
     - the tree stage's fanout and transition figures, run 021
   * - CR7
     - Figures that disagreed: 0.343 ns of uncertainty in the budgets against
       the ECO's 0.357 ns, a transition target of 0.2 ns at A_CLK against
       0.15 ns, the enable's length, and 0.03 ns for a ``sg13g2_buf_16`` leaf
       where the Liberty gives 0.042 ns.
     - low
     - Corrected in the specification.
     - none needed beyond the corrected text

Found after the review
~~~~~~~~~~~~~~~~~~~~~~

Run 021's sign-off found one fault that the review of the clock structure
did not. It is listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR8
     - The structure balanced each clock gate's pin against the registers,
       and said nothing of the registers on port paths, which sign-off holds
       to 500 ps of the mean arrival at every corner. A map entry's port
       register behind its gate arrived 0.662 ns after the mean at slow.
     - high
     - The tree stage takes balancing buffers off gates whose registers are
       all late, and moves the leaves of port registers more than 0.15 ns
       from the mean to other nodes of their own tree (specification, clock
       structure). The tree stage's target for them is 0.35 ns at slow.
     - the tree stage's port register report and sign-off's clocks check,
       runs 023 and 024 (0.414 ns at slow)

Found in the RTL at the ports
-----------------------------

Cases written from the interface and the requirements, run on the RTL of the
release 1.1 candidate at ``MAP_ENTRIES`` of 16 and 36, found four faults.
The first three are mended in the RTL (commit 0147e45) and the fourth is a
limit of the memory schedule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - PR1
     - One 32K symbol of 32,768 cells in a subframe of its own is taken and
       never read, and the odd partner of such a symbol stops the input after
       six cells. The linear write's free room was judged for the address
       after the current one even when the current write did not go, so the
       last cell, at 32,767 past the frontier, was asked about 32,768.
     - high
     - The room is judged for the address that is current in the next cycle.
     - ``early_close_32k`` (the full 32K symbol and pair)
   * - PR2
     - Clearing ``PIPE_ENABLE`` for a pipe whose sink has stopped left the
       stream waiting for it, because the masks already queued kept the
       pipe's bit for the credit check, the credit count and the FIFO write.
     - high
     - A cleared bit is removed from every queued mask. A set bit enters only
       masks pushed after it, so each change takes effect at one cell of the
       output order, and the interface gives the bound.
     - ``sink_stop`` (the disabled pipe)
   * - PR3
     - A read whose answer passes the node just as a cell reset begins was
       answered OK with data 0, because the reset cleared the answer while the
       ring side still saw the old acknowledge. This broke DR9's fix.
     - high
     - The answer registers have no reset (DR9).
     - ``reset_cell`` (the read across a cell reset)
   * - PR4
     - After a 32K pair of 32,767 cells, an 8K pair of 4,096 and 8,192 cells
       stalls the input 4,093 cycles at the odd symbol's first cells. The 32K
       odd symbol is still being read, so the 8K odd symbol can't go in place
       and must find its whole region free.
     - medium
     - None within 32,768 cells. The odd symbol is written through the
       forward permutation, and the specification (A smaller pair after a
       32K pair) shows that every schedule stalls at least
       N_O1 + N_o - N_e - 32,768 - delta cycles here. Listed open as a
       known limit.
     - ``fall_32k_8k`` (stall against the bound)
