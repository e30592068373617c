Area and power recovery, trials of release 1.3
==============================================

Release 1.2 placed 41,544 standard cells in each partition and 20,346 at the
top, 186,522 over both levels against the 110,000 of the requirements. The
record Area and power by class gives its cells, area and power by class.
Three causes stood out in the partition: 2,648 hold cells on scan shift
paths, 2,709 on input paths and about 5,900 buffers and inverters from the
repair inside timing-driven global placement. At the top, 519 buffers gave
sharper edges to nets into and over the partitions, which no limit asks for.
The trials below put the fixes into one layout, then varied the clock tree
and the hold settings. Each trial built both levels from a copy of the
working tree in a scratch folder with ``make gds`` at seven or eight
threads. Figures are the flow's own stage reports (setup at SS, hold at FF,
standard cells without taps and fill) and ``make cell-classes``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change against the previous one
     - partition cells / hold cells / repair buffers
     - partition setup / hold (ps)
     - top cells / hold cells
     - top setup / hold (ps)
   * - release 1.2
     - release run of d42caa3
     - 41,544 / 5,787 / 5,263
     - +44.2 / +5.7
     - 20,346 / 1,800
     - +58.2 / +10.1
   * - r1
     - global placement keeps the netlist, input hold margin 0
     - 38,996 / 5,394 / about 2,700
     - +55.5 / +3.6
     - 21,479 / 3,938
     - +9.0 / +4.2
   * - r2
     - chains ordered along the tree's leaves, margin 20 ps, leaves aim at
       50 ps, no buffering of block nets against coupling, extraction read
       before the constraints in the ECO and final stages
     - 38,270 / 4,839 / 2,396
     - +5.7 / +11.1
     - 18,084 / 795
     - +33.0 / +10.0
   * - r3
     - the partition's tree may copy its clock gates
     - 37,876 / 3,641 / 3,291
     - +46.2 / +10.9
     - 18,136 / 696
     - +48.0 / +9.1
   * - r3b
     - r3 with release 1.2's tree settings
     - 38,112 at global route
     - +30.7 / +10.4
     - 18,624 at global route
     - +19.4 / +0.1 after routing
   * - r4a
     - r3 with an input hold margin of 15 ps
     - 37,557 / not counted
     - +15.6 / +10.7
     - 18,417
     - +41.9 / +10.2
   * - r4b
     - r4a, hold repair pads only missed endpoints
     - 36,112 / not counted
     - +27.8 / +5.7
     - 18,259
     - +7.9 / +10.3
   * - r5
     - r3, and the top's ECO keeps 18 ps of hold and mends each endpoint
       that its repair leaves under it with a delay cell
     - 37,876 / 3,641 / 3,336
     - +46.2 / +10.9
     - 18,471 / 1,031
     - +48.0 / +18.0

Trial r3 is the partition and r5 the top carried into the release (65cf0e7,
e6512ad and d106fde hold their flow). The release run of 21167f5 gave the
same figures (record Release 1.3), with the partition's repair buffers
counted as 3,336 once the 46 buffers on the gate copies' enables were
classed.

Hold cells by path in the partition (all stages):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.2
     - r1
     - r2
     - r3
   * - from input ports
     - 2,709
     - 1,420
     - 3,255
     - 3,121
   * - to SRAM inputs
     - 197
     - 469
     - 266
     - 208
   * - scan shift paths
     - 2,648
     - 2,776
     - 258
     - 95
   * - other register paths
     - 242
     - 729
     - 1,055
     - 223

Scan order
----------

Chains stitched by location before the tree crossed between leaf buffers
5,778 times in the partition. Ordered along the leaves once the tree is
built, they cross 386 to 426 times, about once per leaf, and the shift
paths need 95 hold cells instead of 2,648. The top's chains went from 983
to 195 crossings on ``clk`` and 61 to 37 on ``pclk``. The longest chains hold
320 flops in the partition and 453 (``pclk``) at the top.

Placement repair
----------------

Timing-driven global placement ran a repair of its own at overflows of 0.3
and 0.18, which added 7.6% of area in the partition and 12.6% at the top.
Without it (trial r1), the repair after placement found 1,969 slew and 542
capacitance violations and inserted 2,673 buffers in 2,002 nets. Those are
the buffers that the limits need, against about 5,900 before, and setup
after placement rose from +67.4 to +86.9 ps.

Clock tree
----------

The partition's tree reached its registers 215 to 232 ps after the clock
pin at SS in release 1.2, in five to six levels of 40 to 50 ps each. 8,534
of its 10,195 registers sit behind 33 clock gates of 106 to 430 registers,
hung two levels below the root, and each gate needs two or three levels of
its own below it. The tree balances every other branch to those. The tree
stage alone was run on the placement of trial r2 with several settings:

.. list-table::
   :header-rows: 1

   * - setting
     - buffers
     - levels
     - latency at SS (ps)
   * - release 1.2's (sink slew 50 ps, leaves at the libraries' 37 ps)
     - 536
     - 5 to 6
     - 215.6 to 237.6
   * - gate copies
     - 375
     - 5 to 6
     - 214.3 to 234.2
   * - gate copies, sink slew 65 ps, leaves at 50 ps
     - 348
     - 5
     - 210.9 to 227.7

On the placement of trial r1 the leaves' aim alone gave 446 buffers at
211.6 to 231.3 ps, and larger clusters, a sink slew of 80 ps or a longer
distance between buffers gave 416 to 581 buffers at 214.9 to 273.6 ps. In
the full flow the leaves' aim alone took the tree to 629 buffers at 253.6
to 269.3 ps (trial r2), and setup fell to +5.7 ps. The gate copies take a
level off the gated branches, and with them the tree has 348 buffers, 187
copies of gates and five levels (trial r3). The insertion delay moved by 4
to 5 ps only, because each level of LVT clock buffers takes 40 to 50 ps at
SS over these wires. A shallower tree would need fewer, larger gated
groups, which is a change of the RTL's clock gating.

Input hold margin
-----------------

The record Input hold margin from flat timing gives the derivation. Built
with no margin (trial r1), the top padded 1,543 of the partitions' pipe and
filter inputs itself, and its setup fell to +9 ps on those inputs. With the
derived 20 ps (trial r3), the top padded none. A margin of 15 ps (trial r4a)
saved 87 cells, and padding only the endpoints that miss the margin (r4b)
saved 1,570 more, but each lost 18 to 40 ps of setup at one level, so both
stay as they were.

The top's hold cells
--------------------

On trial r3 the top has 696 hold cells: 292 to SRAM and partition inputs,
201 after partition and SRAM outputs, 154 on other register paths, 37 from
input ports and 12 on scan shift paths. Three of those after partition
outputs were traced by parts, all on the status counts into ``u_status0``
and ``u_status3``. Global route read the capture clock of the status
registers, behind the status block's own gate, 13 to 26 ps later at FF than
extraction (342 against 316 ps at ``u_status0``), while the launch from the
partition's pin moved by under 6 ps. The paths that global route padded to
its margin (22.8 to 34.0 ps with the cell) hold 41.7 to 57.6 ps once routed.
No hold cell goes to
an output port. Sign-off's reading of output budgets (``timing:*:port_budgets``)
therefore does not decide any padding here.

Flow's hold against sign-off's at the top
-----------------------------------------

Sign-off of trial r3 failed the top's hold by 5.8 ps at FF, in both modes,
on the scan shift path from ``column_clear_q[2]`` to ``column_rst_n_q[1]``,
where the flow's finished layout read +9.1 ps. By parts, sign-off's capture
clock arrives 22.3 ps later (341.3 against 319.0 ps) and its launch clock 8.5
ps later (272.3 against 263.8 ps), the data path and library hold agree
within 1 ps, and CRPR is the same 9.0 ps. The two registers hang on leaves
of the top's tree whose branches part right after ``clkbuf_0_clk``, so
nearly all of both clock paths is unshared, and sign-off's extraction gives
those clock nets more capacitance than the flow's (the record The top's hold
on apb_psel, flow against sign-off, found 3 to 15% more, mostly coupling).
No setting of the flow's extraction removes that, so the top's ECO now
keeps 18 ps of hold in place of 10, which covers the 14.9 ps.
