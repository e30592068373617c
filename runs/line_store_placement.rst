line_store placement
====================

The top was synthesized with the partition's slow-corner view (11,141 cells,
4,873 flops) and placed in the 1,210 x 164 um strip with the four partitions
from the placed ``tile_column`` abstract (queue depth 4), the three edge
slots and the west region, with ``make line_store-place`` at 8 threads.

The first run stopped at the floorplan, because the checks found the first
stages of the two reset synchronizers unconstrained. ``rst_n`` and
``presetn`` had a ``set_max_delay`` bound but no input delay. They now have
an input delay of 0 on the clock of their synchronizer, and the 943 ps bound
and the hold false path stay as they were.

.. list-table::
   :header-rows: 1

   * - run
     - cells + taps
     - own cell area (um2)
     - utilization of the top's rows
     - WNS / TNS (ps)
     - hold FF (ps)
     - SLVT
   * - line_store place-2
     - 19,266 + 10,863
     - 3,104
     - 80.3%
     - +94.2 / 0
     - -1.9
     - 0.4%

The worst path runs from the head register of ``u_edge12`` to its pixel
macro's address. Channels measure 7.9 to 8.1 um, and the floorplan check
passes. A scratch global route used 6.5% of the tracks and ended without
overflow. Two nets miss the 320 ps slew limit by under 4 ps after repair.
Hold is not repaired before the clock tree.
