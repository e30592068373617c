First synthesis and the queue depth
===================================

Both levels were synthesized at SS with the full macro set, scan ports in
the RTL and the clock gates of the wrappers, with a write queue of four
entries, as the plan sizes it. The RTL is that of commit 4b85c99 and the
run is ``make synth`` of commit 30a65df. ``line_store`` keeps
``tile_column`` as a black box, so its count is the top's own logic.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SLVT share
     - worst slack (ps)
   * - ``tile_column``, depth 4
     - 31,659
     - 10,985
     - 35
     - 11.4%
     - +74
   * - ``line_store`` own logic
     - 11,107
     - 4,873
     - 14
     - 0.3%
     - +288

The plan estimated about 26,500 cells for a partition at depth 4 and
24,000 as the size to aim at. We are 7,700 over that aim. The largest
contributors named by the synthesis log are the pending bits (about 18% of
the gates), the meta array of the left column (1,664 register bits, 11%), the
response buffers' spare entries (1,290 bits, 9%) and the queue's data slots
(1,384 bits, 7%). The pending bits and the 64 x 26 array are flip-flops by
the plan, and the response buffers hold what a response port must keep while
its ready is low, so none of this is padding.

A queue entry costs about a thousand cells, so the depth that comes nearest
24,000 within 2 to 6 is 2. The depth-2 figures and the throughput check that
follows from them are in the record of the depth choice.

The worst synthesized path runs from the prediction request register through
the bank select and the arbiter into a 256x128 macro's address (22 levels,
791 ps of 865 ps). It is the first path to watch after placement.
