tile_column placement
=====================

The partition was taken from synthesis through the floorplan, the supply
grid, scan flop swap, global placement, chain stitching and detailed
placement, with ``make tile_column-place`` at 8 threads. Timing is at SS with
5% derate and 28 ps uncertainty in ``func``, hold at FF, before the clock
tree.

First run and port buffers
--------------------------

The first run (queue depth 4, the netlist of the first synthesis) placed
37,900 cells and 4,925 taps at 58.7% of the core and met setup by 82.5 ps.
Hold at FF was -6.9 ps. The floorplan check failed on utilization alone,
against the plan's 53% within 3 points.

The electrical check of sign-off wants a buffer at each port, so the second
run buffered every port (1,007 input and 1,112 output buffers) and put a
buffer tree on ``scan_en`` by hand, because the port buffering skips it.

.. list-table::
   :header-rows: 1

   * - run
     - cells + taps
     - cell area (um2)
     - utilization
     - WNS / TNS (ps)
     - hold FF (ps)
     - SLVT
   * - place-1
     - 37,900 + 4,925
     - 6,303
     - 58.7%
     - +82.5 / 0
     - -6.9
     - 3.1%
   * - place-2
     - 39,854 + 4,925
     - 6,432
     - 59.0%
     - +90.7 / 0
     - +5.3
     - 2.8%

The worst place-2 paths are the 32-bit filter transfer counter into
``filter_count[29]`` (16 levels, +90.7 ps), the queue's entry index into the
edge fetch's in-flight flags (+94.2 ps) and the filter port's request
register into the left-column filter macro (+109.0 ps). None needs an RTL
change at this slack.

Utilization
-----------

The plan's 53% assumed about 4,300 um2 of standard cells. The placed netlist
has 6,432 um2, because the partition has about 32,000 cells where the plan
counted 24,000 (see the record of the first synthesis). The die of the top is
fixed at 1,210 um, so the core stays at 236 x 152 um and the floorplan check
holds the placed figure, 59% within 3 points. At 53% the same cells would
need a core of 39,900 um2, that is 262 x 152 um, and a die of 1,314 um. The
scratch global route of place-2 ended without overflow at 23.5% usage, with
8.4% of the core above what detailed routing can fill and the tightest gcell
at 121%, so 59% is routable as far as global routing can tell.

Placement density trials on scratch copies of place-2, each followed by a
global route, gave no reason to move from 0.6:

.. list-table::
   :header-rows: 1

   * - density
     - WNS (ps)
     - wire (mm)
     - core over 100%
   * - 0.45
     - +79.5
     - 761
     - 9.1%
   * - 0.6, kept
     - +90.7
     - 713
     - 8.4%
   * - 0.7
     - +65.7
     - 702
     - 7.8%

Not checked here: hold in ``shift``, which the stages after the clock tree
repair, and 109 supply vias between M4 and M5 that the grid could not drop
at the west edge of ``u_above_even0``, where the strap runs on the macro's
edge. The macro's other straps connect it, and the grid check passes.
