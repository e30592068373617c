Area and power by class, release 1.2
====================================

This is the baseline of release 1.2 for later changes to area and power. It
gives, for each level, the placed cells and their area by class, the hold
cells by path, the share of registers behind a clock gate, the threshold
voltage mix, the power at TT by class and the clock insertion delay. Every
figure comes from the build of the release run of d42caa3 (record Release
1.2), read again with the scripts of this commit. Nothing was rebuilt.

The runs
--------

The cell classes are the commands that ``make cell-classes`` runs, given by
hand with ``CELLS_THREADS=2`` on the stage databases ``build/LEVEL/1_floorplan.odb``
to ``6_final.odb`` of the release build. Make itself was not run there,
because its stage stamps would have rebuilt the layouts. The results went to
``build/cells13`` and ``build/power13`` of that build, so the release run's
own results stay as they were. The tables down to the port buffers equal,
line for line, those that the release run's own ``make cell-classes``
wrote, and the new tables of the final stage follow.

The power is ``make power-classes``, which runs ``scripts/power_classes.py``
on each level. It reads ``build/signoff/LEVEL_full/power/instances.tsv``
(the timer's power of every instance at TT on the testbench's
``test=workload`` run), the figures of ``build/signoff/LEVEL_full/report.json``
and the stated SRAM power of ``signoff/LEVEL.toml`` and its limits. It takes
its name rules from the cell class script, so both scripts class a cell
alike. We ran it in the release build's tree, on that tree's
configuration, and ``make power-classes`` from this tree with ``BUILD`` set
to the release build gave the same tables. Both levels pass, and the totals
agree with the sign-off::

    figure                                      report      here   percent
    power_mw                                    66.108    66.108     +0.00
    macro_power_mw                              57.225    57.225     +0.00
    power_mw                                   305.152   305.152     +0.00
    macro_power_mw                             301.934   301.934     +0.00

The instance table alone sums to 42.1 mW in the partition and 21.2 mW in
the top. The sign-off adds to it the power that the configuration states for
each SRAM copy (2.5, 1.5 and 1.0 mW for ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram7_128x64``, 4.0 mW for
``fakeram7_256x256``) and, at the top, 66.108 mW for each partition copy from
the partition's own run. The script adds the same, so the 0.5% check against
``power_mw`` holds with no margin used.

Cells and area
--------------

Placed cells and their area at the final stage. Shares are of the standard
cells without taps and fill, whose area equals ``cell_area_um2`` of
``report.json`` (6,286.1 and 2,812.9 um2).

.. list-table::
   :header-rows: 1

   * - class
     - ``tile_column`` cells
     - um2
     - ``line_store`` cells
     - um2
   * - synthesized flops
     - 10,195
     - 3,731.8 (59.4%)
     - 4,163
     - 1,521.8 (54.1%)
   * - synthesized clock gates
     - 33
     - 22.7 (0.4%)
     - 20
     - 14.0 (0.5%)
   * - synthesized other logic
     - 17,085
     - 1,413.4 (22.5%)
     - 5,311
     - 339.6 (12.1%)
   * - tie cells
     - 229
     - 10.0 (0.2%)
     - 666
     - 29.1 (1.0%)
   * - port buffers
     - 1,924
     - 140.5 (2.2%)
     - 4,915
     - 361.5 (12.9%)
   * - repair buffers
     - 5,263
     - 413.6 (6.6%)
     - 2,980
     - 289.4 (10.3%)
   * - rebuilt logic
     - 549
     - 51.7 (0.8%)
     - 38
     - 3.6 (0.1%)
   * - clock tree
     - 479
     - 111.9 (1.8%)
     - 453
     - 108.4 (3.9%)
   * - hold cells, with the route ECO's
     - 5,787
     - 390.6 (6.2%)
     - 1,800
     - 145.5 (5.2%)
   * - standard cells without taps and fill
     - 41,544
     - 6,286.1
     - 20,346
     - 2,812.9
   * - SRAM and partition macros
     - 11
     - 14,709.2
     - 10
     - 173,712.4
   * - taps
     - 5,045
     - 147.1
     - 10,963
     - 319.7
   * - decaps and fillers
     - 85,324
     - 16,397.7
     - 136,643
     - 35,644.1

The top's 1,800 hold cells include the 94 of the route ECO (5.5 um2). The
route ECO added no other cell at either level.

Hold cells added over all stages, by the path they sit on:

.. list-table::
   :header-rows: 1

   * - path
     - ``tile_column``
     - ``line_store``
   * - from input ports
     - 2,709
     - 24
   * - to output ports
     - 0
     - 0
   * - from partition and SRAM outputs
     - 0
     - 304
   * - to partition and SRAM inputs
     - 197
     - 813
   * - scan shift paths
     - 2,648
     - 257
   * - other register paths
     - 242
     - 402
   * - added in all
     - 5,796 (9 later removed)
     - 1,800

Clock gating and threshold voltage
----------------------------------

A register counts as gated when its clock pin, traced back through clock
buffers and inverters, reaches a clock gate (``ICG*``) before a clock port.
No register's clock comes from any other cell.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_column``
     - ``line_store``
   * - registers behind a clock gate
     - 8,534 of 10,195 (83.7%)
     - 3,976 of 4,163 (95.5%)
   * - SLVT cells (``_SL``), by count and by area
     - 336 (0.8%), 47.9 um2 (0.8%)
     - 651 (3.2%), 90.3 um2 (3.2%)
   * - LVT cells (``_L``)
     - 1,415 (3.4%), 214.1 um2 (3.4%)
     - 1,077 (5.3%), 197.8 um2 (7.0%)
   * - RVT cells (``_R``)
     - 39,793 (95.8%), 6,024.1 um2 (95.8%)
     - 18,618 (91.5%), 2,524.8 um2 (89.8%)

Power at TT
-----------

Power in mW on ``test=workload`` (5,361 ns at 943 ps), mode ``func``. The
leakage column is part of the total. The partition row at the top is four
times the partition's own total, whose leakage (1.432 mW a copy) is not
split out there.

.. list-table::
   :header-rows: 1

   * - class
     - ``tile_column``
     - leakage
     - ``line_store``
     - leakage
   * - clock network (tree buffers and clock gates)
     - 2.165
     - 0.005
     - 1.536
     - 0.004
   * - registers
     - 3.971
     - 0.003
     - 0.399
     - 0.003
   * - hold cells
     - 0.412
     - 0.000
     - 0.035
     - 0.000
   * - repair buffers
     - 1.155
     - 0.002
     - 0.088
     - 0.010
   * - port buffers
     - 0.428
     - 0.000
     - 1.117
     - 0.003
   * - other logic
     - 0.753
     - 0.003
     - 0.043
     - 0.001
   * - logic, all of the above
     - 8.883 (13.4%)
     - 0.014
     - 3.218 (1.1%)
     - 0.022
   * - SRAMs
     - 57.225 (86.6%), 24.000 of it stated
     - 1.418
     - 37.501 (12.3%), 19.500 of it stated
     - 0.773
   * - partitions
     -
     -
     - 264.433 (86.7%)
     -
   * - total
     - 66.108
     - 1.432
     - 305.152
     - 0.795

Taps and fill draw nothing. The clock network, the registers and the rest of
the logic equal the sign-off's ``clock_power_mw``, ``sequential_power_mw``
and ``combinational_power_mw`` to the third decimal, so our classes split
the logic as the sign-off's timer does. Over the whole block the logic of
both levels draws 38.75 mW (four partitions at 8.883 and the top's 3.218),
12.7% of the 305.2 mW, and the SRAMs the rest. In the partition the
registers and the clock network take 6.14 of the logic's 8.88 mW. In the
top the clock network and the port buffers, which drive the long wires to
the partitions' pins, take 2.65 of 3.22 mW.

Clock insertion delay
---------------------

The sign-off's figures ``clock_arrival_CLOCK_func_SS_ns`` and ``_FF_ns``,
in ps:

.. list-table::
   :header-rows: 1

   * - level and clock
     - SS
     - FF
   * - ``tile_column``, ``clk``
     - 215.7
     - 135.3
   * - ``line_store``, ``clk``
     - 486.6
     - 311.3
   * - ``line_store``, ``pclk``
     - 654.9
     - 449.6

Each is the mean arrival at the clock pins of the level's own registers,
from its clock port. At the top that leaves out every register inside the
partitions, so 486.6 ps is the insertion delay of the top's own registers on
``clk`` only. For all registers, the release run's ``make clock-arrival``
gives 463.0 ps at SS and 304.9 ps at FF over both levels (flat, midway
between early and late arrival), with the partitions' ``clk`` pins at 223.8
to 226.2 ps at SS. The same flat run puts the top's own registers at 473.5
ps at SS, against 486.6 ps in the sign-off. We did not trace that
difference.

Tests
-----

``make power-classes-test`` passed, run from this tree with ``BUILD`` set
to the release build and ``POWER_DIR`` to its ``build/power13``. Each case
takes the partition's instance table, and each failed with its expected
line (paths below from the build's root).

.. list-table::
   :header-rows: 1

   * - case
     - line
   * - first 100,000 lines only
     - ``FAIL tile_column: the instances give 0.621 mW, report.json's power_mw is 66.108 mW (-99.06%)``
   * - header only
     - ``FAIL build/power13/test/empty.tsv: no instances``
   * - a column renamed in the header
     - ``FAIL build/power13/test/header.tsv: the header is 'instance cell internal_w switching_w leak_w total_w', not ...``
   * - a line with ``n/a`` for a number
     - ``FAIL build/power13/test/unparsed.tsv: 1 lines could not be parsed, such as line 131926 ...``
   * - an instance of an unknown macro
     - ``FAIL tile_column: 1 instances of no class, such as u_patch (patch_macro)``
   * - no instance table
     - ``FAIL build/power13/test/missing.tsv is missing``

A class added to the cell class script's name rules, in a copy of it, made
the power script fail (``the class spare of added_names has no power class
here``). ``make cell-classes-test`` passed its four cases with the new
tables, with ``CELLS_DIR`` set to ``build/cells13`` and the paths of the
expected lines changed to match. The new figures were seen to fail once, by hand, with one
register's clock pin disconnected at the final stage (``FAIL final: the
clock of 1 registers was not traced to a driver``). That case is not among
those of ``make cell-classes-test``.

Not checked
-----------

The SRAM power is the Liberty's figure plus the stated values, so it is an
estimate, and the sign-off's activity comes from a run without cell delays,
which leaves out glitch power. The clock gate share is structural and says
nothing of how often the gates are open in the workload. The failures on a
cell of no area or of no threshold suffix were not exercised.
