Outlines at 53% utilization
===========================

The partition is at 59.36% of its 236 x 152 um core, against the plan's
53%. Here we derive the outline that 53% would need, for the partition and
for the top that holds four copies of it. Utilization is counted as the
plan counts it: standard cells, taps and macros over the core (see the
record Own measurements of the finished layouts).

Cell area
---------

We take the cell area of the final layout, which holds the clock tree, the
hold buffers and the repairs after routing that a smaller partition would
need again. The area after detailed placement is given beside it. Both come
from ``make measure`` at commit d42614c on the layouts named in that record
(the placement figure from the same script run on ``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - stage
     - logic cells (um2)
     - taps (um2)
     - macros (um2)
     - total (um2)
     - total at 53% (um2)
   * - final (``6_final.odb``), used below
     - 6,401
     - 144
     - 14,709
     - 21,254
     - 40,102
   * - detailed placement (``3_place.odb``)
     - 5,871
     - 144
     - 14,709
     - 20,724
     - 39,102

The taps are the count of the present rows. A wider core has more rows'
worth of taps, about 18 um2 more at the width below, which the rounding up
covers.

Partition
---------

The strip's height is fixed by the pipes on its north edge and the filters
on its south edge, so we keep the partition's core height and widen it. The
plan's aspect (236:152) would instead give 249.5 x 160.7 um and a strip 9 um
taller than its neighbours allow.

.. list-table::
   :header-rows: 1

   * - item
     - now
     - at 53%
   * - core (rows) height (um)
     - 151.74
     - 151.74
   * - core width (um)
     - 235.98
     - 40,102 / 151.74 = 264.3
   * - partition die (um)
     - 236 x 152
     - 265 x 152
   * - utilization
     - 59.36%
     - 52.9%

With the area after placement the width would be 257.7 um, so 258 x 152.
The record of the partition's placement gave 262 x 152 from an earlier
netlist at queue depth 4.

Top
---

The top keeps its height of 6 + 152 + 6 = 164 um and its west region of
24 um. Edge slots stay 62 um wide, which is the pixel SRAM (33.25 um), the
12 um channel between the two SRAMs and the metadata SRAM (16.72 um). The
die width is then 24 + c + 4 x 265 + 3 x (c + 62 + c) for a channel of c.

.. list-table::
   :header-rows: 1

   * - channel
     - die (um)
     - aspect
   * - 8 um, as in the plan and the layout
     - 24 + 8 + 1,060 + 3 x 78 = 1,326 x 164
     - 8.1:1
   * - 12 um, the requirement's limit
     - 24 + 12 + 1,060 + 3 x 86 = 1,354 x 164
     - 8.3:1

Against the present 1,210 x 164 um die that is 116 um (9.6%) wider with the
plan's channels. The requirements fix the height and ask for a strip of
about 7:1. The present die is 7.4:1, and the wider one would be 8.1:1.

Counted as row density (cells and taps over the rows that the flow cuts
around the macros and their halos), the partition is at 35.5% and already
meets 53% in its present outline. The wider outline is needed only for the
plan's count, which includes the macros.

Open
----

The outlines were computed, not laid out. No layout has been made at
265 x 152 um, so neither timing nor routing at that size has been seen, and
the top's die width of 1,210 um still stands in its settings.
