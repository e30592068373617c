Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases 12 to 17. The specification as changed by those fixes was reviewed
again in the same way, which gave cases 18 to 30. The outline change at RTL
freeze was reviewed in the same way and gave cases 31 to 35. The table keeps
every failing case that held, with the fix now in the specification and the
test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench. The Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Reconstruction writes that wait on the filter fill a shared queue, the
       filter's next write is refused, and it never reaches the CTU that
       would release them. The partition hangs in the second CTU row.
     - high
     - Filter writes have their own two-entry buffer, apart from the
       reconstruction queue. The filter must read or release a CTU's above
       row and left column before the pipe writes that CTU's bottom row and
       the next CTU's right column.
     - message model (deadlock); ``test=filter_lag`` with the filter one and
       two CTUs behind
   * - 2
     - A left-column half is freed only when the filter starts the CTU after
       the one that read it, so right-column writes of CTU 2 hang in the first
       tile row.
     - high
     - Left-column groups have per-group pending bits cleared by release,
       like the above row.
     - message model; ``test=filter_lag``
   * - 3
     - Prediction left reads before and after the CTU's first write fall on
       opposite sides of the half swap, and one set reads the wrong column.
     - high
     - Every left-column request carries ``ctu_odd``. Writes use the CTU's
       half, reads the other.
     - ``test=quadrants``
   * - 4
     - With a lagging filter, a prediction left read returns the column of
       two CTUs back while the new one still waits.
     - high
     - A read waits until its own reader's pending bit is set (case 15
       replaced the plan's written bit by this rule).
     - pipeline model; ``test=filter_lag``
   * - 5
     - At the first row of a picture, tile or slice no read with release
       arrives, so the first bottom-row write waits forever.
     - high
     - Release-only requests for a group or a CTU, and the rule that each
       reader releases every group once per write of it.
     - ``test=pictures``
   * - 6
     - ``meta`` does not fit the 64-bit word of the left-column metadata
       macro, so a left-column access takes two cycles.
     - high
     - ``meta[15:0]`` lies beside ``pend``, ``meta[79:16]`` in the 128x64
       macro and ``meta[105:80]`` in a 64 x 26 flip-flop array. Edge-store
       reads are below port rate (see case 17).
     - ``FIGURE ctu_port_cycles`` in ``test=workload``
   * - 7
     - Crossing a tile edge is on in one picture and off in the next while
       neighbouring columns are in different pictures, so a register setting
       leaves stale rows in the edge store.
     - medium
     - ``tile_edge`` travels on each left-column request. No per-picture
       setting is kept in registers.
     - ``test=tile_edges``
   * - 8
     - Four mirrored macro pairs and the left-column stack need about 227 um,
       more than the first 226 um partition core.
     - medium
     - The partition core is 236 x 152 um and the die 1,210 x 164 um.
     - floorplan check in CI
   * - 9
     - Three streaming ports need nine macro accesses a cycle against eight,
       so a write never finds its macros free during a read burst.
     - medium
     - A write that has waited 8 cycles for a macro takes the next slot. The
       testbench reports the rate with every port busy.
     - ``test=streaming`` (progress bound)
   * - 10
     - Clock insertion of 400 to 450 ps leaves little of the 490 ps output
       budget of the filter ports.
     - medium, no change
     - Port budgets count from the mean register arrival, so insertion
       cancels. Port registers stay within 30 ps of the mean, and the top's
       registers are balanced to the partitions'.
     - sign-off clock check; flat timing across the hierarchy
   * - 11
     - Neighbouring partitions stand 78 um apart against the 12 um channel
       limit.
     - medium, no change
     - The boundary stores stand between the partitions by requirement. A
       channel is the gap between a partition and the next placed object.
     - floorplan check in CI
   * - 12
     - A CTU row with fewer than 32 groups (the last row of a 4,320-line
       picture, or every row with 64x64 CTUs) never completes an edge-store
       row, and ``release_ctu`` clears 32 groups, some of another CTU.
     - high
     - Tile-edge writes and edge fetches carry ``last``, which ends and frees
       the row. ``release_ctu`` carries the number of groups.
     - ``test=short_rows``
   * - 13
     - The filter response has 70 bits of ``meta``, fewer than the 98 that
       deblocking needs for a bi-predicted block.
     - high
     - ``meta`` and ``fctx`` are defined field by field. The filter keeps
       the 28 bits that do not fit in ``fctx`` when it processes the block.
     - specification (field tables); no change to the store
   * - 14
     - An above-row read returns the previous row's data when the row's write
       still waits, and a release that comes before a queued write retires
       leaves a pending bit that nobody clears.
     - high
     - Pending bits are set when a write stops waiting. A read or release
       waits until its own reader's bit is set.
     - pipeline model; ``test=ordering``
   * - 15
     - A slow filter reading the left column deadlocks against the written
       bit of the next CTU's write, which waits for the same filter.
     - high
     - The written bit is removed. A left-column read waits for its own
       reader's pending bit, as in case 14.
     - message model (deadlock); ``test=filter_lag``
   * - 16
     - After reset all pending bits are clear, so a late first-row release
       clears the protection of new data, while skipping it hangs the next
       picture.
     - high
     - Above-row bits reset to 1 and readers release every group of every
       first row. Left-column half 1 resets to 1 and half 0 to 0, and the
       first CTU after reset has ``ctu_odd`` 0.
     - ``test=pictures``; message model from reset
   * - 17
     - Filter reads across a tile edge come from the edge store at one group
       every two cycles, half the port rate.
     - high
     - An edge fetch copies the west tile's row into the left-column half
       that the first CTU reads, once the filter has released the old
       contents and every earlier write of the group has reached the macros.
       The filter then reads it at one group a cycle.
     - ``test=tile_edges``; ``FIGURE ctu_port_cycles``
   * - 18
     - An edge fetch that waits for the pipe's release of the old left column deadlocks when the pipe releases it after its bottom-row writes, which wait for the same filter.
     - high
     - The fetch waits only for the filter's bit and for earlier writes of the group. A prediction read of that left column is unspecified, because the pipe never predicts across a tile edge.
     - ``test=tile_edges`` with the pipe releasing late
   * - 19
     - A partial last CTU row, or a change from 64x64 to 128x128 CTUs, leaves left-column groups whose bits disagree between the halves, so a fetch or the next CTU's read deadlocks or returns another CTU's samples.
     - high
     - The left column always spans 32 groups: every CTU writes all 32 and every reader releases all 32.
     - ``test=short_rows``
   * - 20
     - After a reset with 64x64 CTUs, groups 16 to 31 of half 1 stay owed forever, and later 128x128 CTUs read the column of two CTUs back.
     - medium
     - Covered by the fix of case 19.
     - ``test=short_rows`` from reset
   * - 21
     - An edge fetch could land before the filter's own buffered write, or a visible reconstruction write, of the same group, and the read would return the local data.
     - medium
     - The fetch is ordered after every earlier write of the group and counts as a write of all four fields.
     - ``test=ordering`` (edge fetches after a queued write and a filter write of the group)
   * - 22
     - The order table promised the older data whether or not the reader's bit was set, which contradicts the ownership rules.
     - medium
     - The table's rows depend on the reader's bit. A reader holds a release it still needs, such as the next CTU's above-left group.
     - ``test=ordering``
   * - 23
     - VVC's long luma filter and the chroma strong filter at vertical edges read up to 8 luma and 4 chroma columns on the west side, more than the store keeps.
     - medium, no change
     - The requirements fix the store's contents at four luma and two chroma rows per edge. Inside a tile the filter keeps the wider columns of the CTU it has just filtered. Long filters across a tile edge are not served, and the specification says so.
     - specification
   * - 24
     - A filter request that both reads and writes the left column needs its filter macro twice, and edge fetches give one group every two cycles, so not every stream reaches one group a cycle.
     - low
     - Both rates are stated. Separate read and write streams, and fetches that run ahead of reads, keep the port rate.
     - ``test=workload`` figures
   * - 25
     - It was not said that the pipe writes the bottom row of a picture's last CTU row, and if it does not, the next picture's first-row releases consume the wrong writes.
     - low
     - Every CTU row writes its bottom row in every group of the tile's width.
     - ``test=pictures``
   * - 26
     - ``STATUS`` and the applied enable disagree after a reset of one domain, and the outcome of a command in flight during a reset was open.
     - low
     - The reset values and the outcomes are stated. Software applies again after a reset of either domain.
     - ``test=main_reset``, ``test=apb``
   * - 27
     - An error and the clear of the errors in one cycle, and unaligned APB addresses, had no stated outcome.
     - low
     - The error wins, and every address that no register decodes gives ``apb_pslverr``.
     - ``test=apb``, ``test=ordering``
   * - 28
     - ``tile_edge`` on a filter request with both a write and a release could mean both a write to the east and an edge fetch.
     - low
     - An edge fetch needs ``read`` and ``write`` clear. With ``write`` set the release is a plain one.
     - ``test=tile_edges``
   * - 29
     - A column disabled while one of its reads waits for a write cannot complete that read, although accepted requests were said to complete.
     - low
     - Stated: such a read waits until the column is enabled again.
     - ``test=apb`` checks that a disabled column holds its readies low. No
       run disables a column while one of its reads waits.
   * - 30
     - The edge store's four rows of skew hold in one direction only.
     - low
     - Stated: the west column may lead by up to four CTU rows, and the east column waits at the tile edge.
     - ``test=tile_edges``
   * - 31
     - A configuration bus pin at the east end of ``u_column3`` lies about
       1,320 um from the west region (about 1,200 um before the change). At
       SS the best repeated wire of ``BUFx12f`` takes 640 ps on M6 and 850 ps
       on M4. After 28 ps uncertainty, 78 ps of clock derate (case 32), 30 ps
       port spread and the 6 ps offset of the top's mean, the path meets by
       4 ps on M6 and fails by 229 ps on M4 (by 41 ps at 1,050 um, the west
       end of ``u_column3``).
     - medium
     - Each column's enable and clear are registered once more at the top
       (``column_enable_q``, ``column_clear_q``), and the placer puts these
       registers along the north margin between x = 356 and 971 um, so no
       run crosses the whole strip in one cycle.
     - flat timing across the hierarchy at SS in the clean build of
       18e418b: every path meets setup, worst +5.4 ps
   * - 32
     - The top's tree and the trunk part at the ``clk`` pin, so the whole
       insertion is non-common. At SS that is the trunk (330 ps on M6, 385 ps
       on M4) plus the partition's own 400 to 450 ps, and the 5% derate takes
       about 39 ps of every port budget and 78 ps of every path between the
       top and a partition. At FF an edge-store register 40 um from a port
       register delivers its data after 53 ps, against the 87 ps that hold
       needs (1 ps hold time, 8 ps uncertainty, 42 ps derate, 30 ps port
       spread and 6 ps offset), so every edge-store input misses hold by about
       35 ps.
     - medium
     - Port budgets count 5% of the insertion on each side. The partition's
       hold repair keeps every input 30 ps past its budget, so the partition
       adds the hold delay itself, and the trunk is balanced to the four
       partition clock pins after routing.
     - flat timing across the hierarchy at FF in the clean build of
       18e418b: worst hold +10.4 ps, +32.6 ps on paths across a
       partition's edge; the top's sign-off hold +10.1 ps at FF
   * - 33
     - An edge slot faces the 523 signal pins of its 256x256 macro and the
       267 of its 256x128 macro into one 12 um channel with the store's logic,
       790 pins on 770 vertical tracks (M3, M5 and M7). The pair channels of
       a partition overflowed at 12 um with 534 pins on 583 tracks (M3 and
       M5), a lighter load.
     - medium
     - None. In the six top layouts at the new outline no gcell edge of a
       slot channel was over the adjusted capacity. The overflow lay in the
       6 um margins, where the status counts ran west, and splitting the
       status pins between the partition's edges took it from 1,377 to 433
       and 692 edges.
     - the top's global-route congestion report (record of the layouts at
       the frozen outline)
   * - 34
     - The macro row needs 4 x (2 x 16.72 + 18) + 26 + 33.25 = 265.01 um,
       0.01 um more than the partition. The backs of the first macro and of
       the stack then lie on the west and east edges, and because the macros
       block M1 to M4 up to their outline, no M4 pin can be placed along 84 um
       of the west edge and 115.2 um of the east edge.
     - low
     - The stack is placed from the east edge, so the channel before it is
       25.9 um and the row fits. The pin placement keeps the east and west
       pins off the spans behind the end macros.
     - floorplan check in CI (pins); the partition's layouts
   * - 35
     - The 500 south pins cannot carry the filter port, whose read and write
       data alone take 430 + 120 = 550 pins before its request fields and
       handshakes, so the room between the M5 straps was worked out for too
       few pins.
     - low
     - The specification gives each edge's count from the port list: 703
       north, 610 south, 320 east and 440 west, with the status counts split
       between north and south. All are placed between the M5 straps.
     - floorplan check in CI (pin sides); the partition's layouts

Changes after release 1.0
-------------------------

The two changes after release 1.0, the pairing of the above-row banks by
the write data they share and the status read path by column, were
reviewed in the same way before they were specified, which gave cases 36 to
39. The status read path was then reviewed again from the changed
specification (Line store specification, Registers and crossings), which
gave cases 40 to 44. That review also asked what happens to a second
``COMMAND`` written before the first acknowledge has fallen. The Line store
interface (Registers) answers it, because such a command is written while
the snapshot is still busy and is ignored. The four ``status_`` runs are a
second bench of the sign-off (its design list holds the twelve runs that
the bench check allows), so they count for coverage and mutants outside a
release, and ``make bench`` and the four-state simulator run them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 36
     - With the snapshot registers read from the ``clk`` holding flops, a
       snapshot leaves ``RECON_COUNT0`` at 5,000 and ``presetn`` alone then
       leaves it reading 5,000 instead of 0. With ``rst_n`` during a busy
       snapshot the flops load every cycle, and a read can take a
       half-changed word.
     - high
     - Each column's status block keeps a ``clk`` copy, loaded under the
       synchronized request, and a ``pclk`` copy, loaded under the
       synchronized acknowledge and cleared by ``presetn``. Only the
       ``pclk`` copy is read, over one 32-bit bus that runs from block to
       block.
     - ``test=apb`` (``presetn`` soon after a snapshot command, then every
       register reads 0); ``test=main_reset`` (``rst_n`` during a busy
       snapshot, which completes after it); ``test=status_reads`` (every
       counter read while a snapshot is busy gives a whole word of the
       snapshot before or the new one); ``test=status_presetn``.
   * - 37
     - Until placement one tie net reaches the unused write-data bits of
       banks 0 to 3 in both parities, so pairing each bank with the first
       one it shares a net with pairs ``even0`` with ``even1`` again.
     - medium
     - Only nets with exactly two bank pins and no tie driver count, and the
       floorplan stops unless they give four disjoint pairs.
     - the partition's floorplan, which reports each pair and its shared
       nets; the floorplan check in CI, with its failing case on a bad
       partition layout
   * - 38
     - After the pairing removes the 198 um write-data net, the partition's
       next differences are SRAM address and enable inputs at -28 to -38 ps,
       one in the left-column stack, and the top's ten largest come from the
       sign-off command's reading of its output ports. Neither change
       reaches them.
     - medium
     - None in the design. Both are separate causes, each with its own
       attempt.
     - ``make correlation`` in the release run of release 1.1: the
       partition's largest difference 49.7 ps (address pins of the west
       pair), the top's 37.2 ps (inputs of ``u_column2``), both still open
   * - 39
     - The partition had 64 status pins on its north edge and 34 on its
       south edge, 152 um apart, so a status block beside the north pins
       would take the south bits over the partition on M7 or through the
       8 um channels.
     - low
     - Every status pin is on the north edge. The overflow seen when they
       were all north came from four columns converging on one block, which
       the blocks by column remove.
     - floorplan check in CI (pin sides); the top's first global route in
       the release run of release 1.1, 9 gcell edges over the adjusted
       capacity (11 after repair) against 1,040 in the clean build of
       18e418b
   * - 40
     - The request rose one ``pclk`` cycle after the write of ``COMMAND``.
       When the first synchronizer stage missed the ``clk`` edge on which
       the request arrived, the ``clk`` copy loaded on the fifth ``clk``
       edge after the request, past the interface's bound of one ``pclk``
       and four ``clk`` cycles (13.77 ns) by up to the request's
       clock-to-output plus the stage's setup time.
     - high
     - The request rises on the ``pclk`` edge that completes the write. The
       copy is taken on the fourth ``clk`` edge after it, or the fifth after
       a missed edge, at most about 3.9 ns after the write. The block flops
       of equal depth stay.
     - ``test=apb`` and ``test=main_reset`` check each snapshot against the
       bound, with a synchronizer that never misses an edge. The jitter
       runs of ``make bench`` add the missed edge (below).
   * - 41
     - ``rst_n`` asserted after the ``clk`` copies loaded and released
       before the ``pclk`` copies loaded made the old request look new, and
       the ``clk`` copies could load again on the edge that loaded the
       ``pclk`` copies, so a register could mix counts from before and after
       the reset or go metastable.
     - medium
     - The request falls on the ``pclk`` edge that first sees the
       synchronized acknowledge, and the copy strobe, now a flop, loads the
       ``pclk`` copies one ``pclk`` cycle later. A load from the old request
       lands at most 2.9 ns after the fall, 7 ns before the ``pclk`` copies
       load. Such a snapshot holds the counts of one cycle from before or
       after the reset.
     - ``test=main_reset`` asserts ``rst_n`` once, just after a snapshot
       command; ``test=status_main_reset`` asserts it at six points of a
       busy snapshot and accepts only whole words of one cycle. Neither
       sweeps the release of ``rst_n`` edge by edge from the load to the
       copy, and simulation cannot show a metastable bit.
   * - 42
     - It was not said what ``presetn`` does to the ``pclk`` half of the
       handshake. Under one reading an acknowledge left in the synchronizer
       raised the copy strobe after the reset, so the counts read 0 and
       then the snapshot from before the reset, with no new request.
     - medium
     - ``presetn`` resets the request, the busy and acknowledged flags, the
       copy strobe and the ``pclk`` copies. The synchronizer keeps no reset,
       and its output counts only while the request is high. The ``clk``
       side lowers the acknowledge within 3.8 ns, before the first command
       after the reset can complete.
     - ``test=apb`` (``presetn`` once while a snapshot is busy, after its
       load edge, then every register reads 0); ``test=status_presetn``
       (``presetn`` of one or three ``pclk`` cycles at five points of a busy
       snapshot, and every register still 0 about 40 cycles later);
       ``test=status_first_cycle`` (accesses in the first ``pclk`` cycle
       after ``presetn``).
   * - 43
     - The specification counted 40 signals along the north margin and left
       out the ``pclk`` scan chain that runs through the four blocks. Its
       12% more room for pins was the gain in edge length, not per pin,
       after 34 status pins moved to the north edge.
     - low
     - The margin carries 41 or 42 signals with the scan chain. The edges
       are 12% longer, which gives each pin 7% more room on the north edge
       and 19% more on the south edge.
     - specification only. Routing capacity was not at risk.
   * - 44
     - The edge on which the ``pclk`` copies change was given two ways that
       could differ by a ``pclk`` cycle, the copy time of a snapshot
       requested while ``rst_n`` is asserted was missing, and register
       addresses and bit positions were repeated from the interface.
     - low
     - The specification counts the edges once, in two tables. The
       registers change on the fourth ``pclk`` edge after the acknowledge
       rises, and a snapshot requested in reset is copied on the fourth
       ``clk`` edge after ``rst_n`` rises. Register facts are cited from the
       Line store interface.
     - No run yet checks either edge.

Runs for cases 40 and 41
~~~~~~~~~~~~~~~~~~~~~~~~

For case 40, ``make bench`` now runs every status run a second time with a
simulation model in place of the synchronizer. When a synchronizer's input
differs from its first stage at an edge of the destination clock, the model
lets the stage miss that edge with a chance of one half, and the change
arrives one destination cycle late. This applies to all six synchronizers:
the two requests, the two acknowledges and both reset synchronizers. The
model does not look at when the input changed, so it also delays changes
that a real first stage could not miss, which makes it pessimistic. Each run
has its own seed and repeats exactly, and a run that delays no edge fails.

These runs check each snapshot twice. The interface's bound asks for the
counts of one ``clk`` cycle no later than one ``pclk`` and four ``clk``
cycles after the write of ``COMMAND``. The specification's own count is
tighter: the copy is taken on the fourth ``clk`` edge after the write, or on
the fifth after a missed edge. Both held in all five runs, and every read
gave a whole word of the snapshot before or of the new one. They also held
with every edge delayed and with 20 other seeds per run. When the model
delays the ``rst_n`` synchronizer, the reset takes effect one ``clk`` edge
later, so these runs allow five edges where the other runs allow four. The
testbench drops ``rst_n`` a third of a period after a ``clk`` edge, where a
real first stage cannot miss.

A synchronizer that misses two edges in a row breaks the specification's
count, and the check then fails on every snapshot. The interface's bound
leaves far more room: with every edge delayed by 12 cycles the check still
passes, and with 13 it fails. That is the 9.9 ns the specification leaves
(Line store specification, Snapshot) plus about two edges, because the check
compares the registers with transfers at the ports, which the counters count
two edges later. The figures come from the record Status runs with
synchronizer jitter.

For case 41 we asked whether the ``rst_n`` term of the load pulse in
``status_snapshot`` shows at the ports. It does. When ``rst_n`` is asserted
after the ``pclk`` side has seen the acknowledge and held until the ``pclk``
copies load, the request falls while the main domain is in reset. The design
keeps the ``clk`` copies of the load edge, from before the reset. Without the
term, every cycle of the reset in which the synchronized request is still
high loads the copies again from cleared counters, and every snapshot
register then reads 0. ``test=status_main_reset`` passed that mutant,
because the counts of a cycle in reset are the counts of one cycle too. The
new ``test=status_late_reset`` asserts ``rst_n`` 20 to 27 ``clk`` cycles after
the command, expects the counts and error bits from before the reset, and
fails on the mutant with all 13 registers reading 0. It runs in ``make
bench``, with and without the jitter, and in the four-state simulator, but
not in the sign-off's benches, so the sign-off's mutant draw does not see it.

Changes for release 1.3
-----------------------

The area and power recovery of release 1.3 changes no RTL. Its plan (the
order of the scan chains along the clock tree's leaves, the input hold
margin from flat timing, a partition width taken from the recovered area)
was reviewed in the same way, and three cases held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 45
     - The partition's width would be decided from a build whose margins it
       then changes, so the tree, the chain order, the input hold margin
       and the top's balance could rest on a layout that no longer exists.
     - medium
     - The tree, the chain order, the margin derivation and the top's
       balance are all made again on the final outline. The recovered
       partition measured 52.1% at the frozen 265 um (trial r3), inside
       53% +/- 1 point, so the outline did not change and the derivation
       ran on the layout that is released.
     - flat hold at FF (``make flat-timing``) and ``make input-hold`` on
       the released layouts, and both sign-offs of the release run of
       release 1.3
   * - 46
     - Chains ordered along the clock leaves can exchange flops, so a
       490-flop chain that takes one more leaf reaches 514, while the scan
       check in CI reads the synthesis order.
     - low
     - The ordering keeps each chain within 500 flops, one level and one
       clock. The floorplan and scan check reads the globally routed
       layout, after the ordering, and ``check_scan_chains`` runs in the
       tree stage right after it.
     - ``make tile_column-check`` in CI and both levels' checks among the
       own checks of ``make signoff``; the check's bad case of a 501-flop
       chain fails (``make floorplan-check-test``, in CI); ``make
       scan-shift`` shifts through every chain of the released netlists
   * - 47
     - The SLVT share rises as buffers go, about 1.36 times if 49,000 are
       removed, and setup repair without buffers leans on threshold swaps.
     - medium
     - No change, since release 1.2 measured 0.8% and 3.2% against the
       35% limit. The share is reported with every layout.
     - the flow's stage reports (``slvt_pct``), ``make measure`` and ``make
       cell-classes`` in the release run of release 1.3

Changes for release 1.4
-----------------------

Release 1.4 gives each side of a column's tile-edge writes its own path to
the edge store: a two-entry buffer in the partition, a port
(``edge_wr_recon_*`` and ``edge_wr_filter_*``) and a two-entry buffer in
the store, which holds back only the side whose write is a fifth row (Line
store specification, Edge traffic and Edge stores). Before, one buffer in
each level carried both sides, and a write held at the row limit held the
other side's writes, including those that would complete the oldest row.
The changed plan was reviewed in the same way, and four cases held. Cases
that were worked and did not fail include the deadlock of the old path in
both directions, a filter side ahead of the reconstruction side, chains of
held columns toward the east (they end at column 3, which ignores tile-edge
writes), the 3-bit row pointers across their wrap, a row freed by the last
fetch while a write waits for its slot, the 447 east pins beside the
left-column stack, the three tied inputs of ``u_column3`` on M6, the scan
chains of both levels with the 250 new flops of each buffer pair, the
partition's utilization, the budgets of the new ports and the reset of the
new buffers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 48
     - The message model gives each side's tile-edge writes a path of its
       own, so it never checked the rule that one side must not hold the
       other, and the ordering rules of the edge store were not
       model-checked against the path that the RTL had.
     - medium
     - The message model gains a broken rule that sends both sides down one
       path. It deadlocks, with the reconstruction side holding its row-1
       write while the filter's row-0 write waits behind it, and the model
       as specified still passes.
     - ``make model`` and its broken-rule run (Line store specification,
       Model checking); ``test=edge_recon_ahead`` and
       ``test=edge_filter_ahead``, which stop on the old RTL
   * - 49
     - With fetches and both write sides waiting, one side's write can wait
       for two fetches and the other side's write, and each side gets one
       group every six cycles, against "neither waits for more than one of
       the other" and one group every three cycles.
     - low
     - The interface gives the bounds for each side: a fetch waits for at
       most one write, a write for at most two fetches and one write of the
       other side, and each side writes one group every six cycles when
       both sides write while fetches stream.
     - ``test=ordering`` measures one side's writes against streaming
       fetches (one group every three cycles), and ``test=edge_fetch_turns``
       a row's 32 fetches against both sides' streaming writes (at most 32
       cycles more than with no write waiting); no run measures the two-side
       write bound
   * - 50
     - The six writes of a fifth row that a port accepts are a maximum.
       Another request accepted between them (an above-row write, or a read
       on the filter port) takes a place in the port's input buffer, and
       the ready falls after five.
     - low
     - The interface says at most six. Both edge runs fail when a port
       takes more than six writes of the fifth row.
     - ``test=edge_recon_ahead`` and ``test=edge_filter_ahead`` (six on
       each port)
   * - 51
     - The interface called an unfinished edge fetch the one case in which
       a filter write waits, while a tile-edge write at the row limit also
       waits and holds the filter port, a later release included.
     - low
     - The interface lists both cases. The row-limit wait depends on the
       east column's fetch of the oldest row, and so on the pipe's
       tile-edge writes of that row. The interface asks the filter to issue
       the releases that those writes need before its write of the fifth
       row.
     - ``test=tile_edges`` (column 2's fifth row waits),
       ``test=edge_filter_ahead``, and the message model. No run issues a
       release that those writes need behind the fifth-row write.
