Own measurements of the finished layouts
========================================

The sign-off command measures utilization, threshold mix and IR drop of each
level on its own. We measure what it leaves out, or what only makes sense
over both levels: the partition's utilization as the plan counts it, the
channels around the four partition copies in the top, the SLVT share of
each level, and the split of the static IR drop between the top and a
partition. ``make measure`` reads the final database of each level
(``6_final.odb``) and fails when any figure misses its limit or cannot be
measured. ``make measure-test`` shows every check failing on a bad case.

The figures below come from ``make measure`` at commit d42614c. The
``tile_column`` layout was written on 20 December at 22:42, after the
partition's hold repair change of c7b47b6, and the ``line_store`` layout on
21 December at 01:34, at 5d54e27. The layout files were given to make as
old (``-o``), so that it measured them as they stood and rebuilt nothing.

Utilization and SLVT share
--------------------------

The plan counts utilization as the standard cells, taps and macros over the
core, which is how the Floorplan section of the specification arrives at
53% for a 236 x 152 um partition with 14,709 um2 of macros. We hold that
figure to 53%. Fill and decap cells are left out, tie cells count as logic.
As a second figure we give the row density, the cells and taps over the
area of the rows. The flow cuts the rows around each macro and its 2 um
halo, so the rows are the core less the macros and their halos, as the
layout drew them.

The requirement limits SLVT to 35% of the cells, so the check counts cells.
The share of the cell area is given beside it. The top is counted without
its partitions, which are measured at their own level.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``tile_column``
     - ``line_store``
   * - logic cells
     -
     - 42,585
     - 29,781
   * - logic and tap area (um2)
     -
     - 6,401 + 144
     - 3,593 + 317
   * - macro area (um2)
     -
     - 14,709
     - 156,080 (partitions and edge-store SRAMs)
   * - core area (um2)
     -
     - 35,808
     - 198,303
   * - row area (um2)
     -
     - 18,431
     - 37,658
   * - utilization, cells, taps and macros over the core
     - 53%
     - **59.36%, FAIL**
     - not a partition
   * - row density, cells and taps over the rows
     - 53%
     - 35.51%
     - not a partition
   * - SLVT share of cells
     - 35%
     - 0.24%
     - 1.50%
   * - SLVT share of cell area
     -
     - 0.37%
     - 1.45%

The partition is 6.4 points over the plan's utilization, for the reason
given in the record of the partition's placement: it holds about 6,500 um2
of cells where the plan counted 4,300. The outline that 53% needs is derived
in the record Outlines at 53% utilization. The SLVT share was 3.9% of the
cells after placement and 0.5% after the clock tree stage, as the stage
reports of the layout show.

Channels
--------

A channel is measured from each side of a partition to the nearest object
that faces it: another partition, an SRAM of an edge store, the west region
or the die edge. The west region is the 24 um that the top's settings
reserve for the APB registers and crossings. The limit is 12 um.

.. list-table::
   :header-rows: 1

   * - partition
     - west (um)
     - east (um)
     - south (um)
     - north (um)
   * - ``u_column0``
     - 8.06 to the west region
     - 8.04 to ``u_edge01``
     - 5.95
     - 6.05
   * - ``u_column1``
     - 7.91 to ``u_edge01``
     - 8.02 to ``u_edge12``
     - 5.95
     - 6.05
   * - ``u_column2``
     - 7.93 to ``u_edge12``
     - 8.00 to ``u_edge23``
     - 5.95
     - 6.05
   * - ``u_column3``
     - 7.95 to ``u_edge23``
     - 0.18 to the die edge
     - 5.95
     - 6.05

Every channel meets the limit. The channels differ from the plan's 8 um by
up to 0.09 um because the partitions sit on the 0.192 um track grid and the
SRAMs on the site grid. ``u_column3`` ends 0.18 um short of the east die
edge, and the south and north margins are 5.95 and 6.05 um because the
partitions sit on the track grid in y as well.

IR drop split
-------------

The specification gives each level 1.5% of the 3% static drop, because the
drops add. We measure each share on its own at the typical corner (0.7 V),
with the extracted wires of the final layout and the layer resistances that
the database holds.

* The partition is fed at its M6 supply pins alone, each ideal, because the
  top joins nothing else. The M1 and M2 pin stubs at its edges are dropped
  from the pins in memory, and the rails they end stay.
* The top is fed at the bump points that its grid stage writes to
  ``power_sources.toml``, one a rail every 40 um on the M9 straps, each the
  width of its strap. Each partition copy draws its own level's power
  through its pins. We take the worst drop at the copies' supply pins as
  the top's share, and give the worst drop at any pin of the top beside it.

The flow keeps no workload activity. We set 0.1 transitions a cycle at
every input, which OpenSTA propagates through the logic, and give every SRAM
the specification's power in place of its view's (2.5 mW for a 256x128,
1.5 for a 64x256, 1.0 for a 128x64, 4.0 for a 256x256), as the limits of
each level list them. A partition then draws 66.97 mW, of which 42.97 mW is
logic and 24.00 mW SRAMs. The sign-off run of the partition, on the
testbench workload, gave 66.6 mW with 9.3 mW of logic. The top draws
297.16 mW in all, 267.86 mW of it in the four partitions.

.. list-table::
   :header-rows: 1

   * - net
     - top, at the partition pins
     - top, worst pin
     - partition, pins ideal
     - sum of the shares
   * - VDD
     - 0.442%
     - 0.693%
     - 0.608%
     - 1.05%
   * - VSS
     - 0.883%
     - 0.883%
     - 0.643%
     - 1.53%

Both shares meet 1.5% on both nets, and the sums meet 3%. VSS is the worse
net at the top, where its worst pin is a partition pin. The analysis warns
that a small piece of each partition's pin metal (0.0% of its area) is
joined to no top wire and is taken as joined to the pin's nearest metal.

The solver gives one voltage for each partition pin. To see what it means,
we wrote the top's VDD network as a SPICE deck (``write_pg_spice``), with
67.0 mW in each partition, and solved it in ngspice, which took 7 minutes.
The worst node on the M6 pins of ``u_column3`` was 3.10 mV down (0.442%),
and for each of the four copies the solver's pin voltage lies within
0.02 mV of the worst node on its pins, so the pin figure is the worst drop
on the pins. This cross-check is not part of ``make measure``.

Bad cases
---------

``make measure-test`` runs each check on a case that must fail, on the
final layouts changed in memory or with tightened limits, and looks for the
expected lines (``tests/cases/measure_bad/``). All six failed as expected.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - seen
   * - channel
     - ``u_column1`` moved 6 um east
     - ``FAIL channel_u_column1_west_um 13.91``
   * - slvt
     - every partition cell swapped to its SLVT variant
     - ``FAIL slvt_cells_pct 100.00``
   * - utilization
     - both utilization limits at 10%
     - ``FAIL utilization_pct 59.36``, ``FAIL row_density_pct 35.51``
   * - ir_partition
     - IR limit at 0.1%
     - ``FAIL ir_VDD_worst_pct 0.608``, ``FAIL ir_VSS_worst_pct 0.643``
   * - ir_top
     - IR limit at 0.1%
     - ``FAIL ir_VDD_at_partition_pins_pct 0.442`` and the other three
   * - no_parasitics
     - a SPEF file that does not exist
     - the read error, and a non-zero exit

Open
----

* Partition utilization is 59.36% against 53%, so ``make measure`` fails.
* The IR figures rest on propagated activity, not on the testbench
  workload. For the partition this overstates the logic power about four
  times, and the total is about the sign-off figure only because the SRAMs
  are counted at the specification's power.
* The top's power grid is being reworked. ``make measure`` measures a new
  layout again, because its reports depend on the final files of each level.
