Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases 12 to 17. The table keeps every failing case that held, with the fix
now in the specification and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench. The Murphi models are run
by ``make model``.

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
     - Filter writes have their own two-entry buffer and never wait. The
       filter must read or release a CTU's above row and left column before
       the pipe writes that CTU's bottom row and the next CTU's right column.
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
     - ``test=left_quadrants``
   * - 4
     - With a lagging filter, a prediction left read returns the column of
       two CTUs back while the new one still waits.
     - high
     - A read waits until its own reader's pending bit is set (case 15
       replaced the plan's written bit by this rule).
     - pipeline model; ``test=left_lag``
   * - 5
     - At the first row of a picture, tile or slice no read with release
       arrives, so the first bottom-row write waits forever.
     - high
     - Release-only requests for a group or a CTU, and the rule that each
       reader releases every group once per write of it.
     - ``test=first_rows``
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
     - ``test=crossing_switch``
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
     - ``test=all_busy`` (progress bound)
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
     - message model (deadlock); ``test=left_lag``
   * - 16
     - After reset all pending bits are clear, so a late first-row release
       clears the protection of new data, while skipping it hangs the next
       picture.
     - high
     - Above-row bits reset to 1 and readers release every group of every
       first row. Left-column half 1 resets to 1 and half 0 to 0, and the
       first CTU after reset has ``ctu_odd`` 0.
     - ``test=first_rows``; message model from reset
   * - 17
     - Filter reads across a tile edge come from the edge store at one group
       every two cycles, half the port rate.
     - high
     - An edge fetch copies the west tile's row into the left-column half
       that the first CTU reads, as soon as both readers have released the
       old contents. The filter then reads it at one group a cycle.
     - ``test=crossing_switch``; ``FIGURE ctu_port_cycles``
