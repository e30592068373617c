Release 1.3
===========

Release 1.3 recovers area and power at the causes that the baseline of
release 1.2 named (record Area and power by class, release 1.2): global
placement keeps the netlist instead of repairing it, repair no longer
buffers nets into and over the partitions against coupling, the scan chains
are ordered along the clock tree's leaves once the tree is built, the
partition's tree aims at 50 ps at its leaves and may copy its clock gates,
the partition's input hold margin is derived from flat timing (20 ps in
place of 30 ps), the ECO and final stages read the extraction before the
constraints, and the top's ECO keeps 18 ps of hold and mends with a delay
cell each endpoint that its repair leaves under the margin. The trials that
chose these are in the record Area and power recovery, trials of release
1.3. The RTL, the testbench, the ports, the register map and the outline
are those of release 1.2.

The run
-------

A new clone of 21167f5 with an empty ``build/`` ran, on this machine (15
cores), from 12:48:

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - time
   * - ``make signoff SIGNOFF_ARGS=--record THREADS=8``
     - 2 (``make correlation`` fails)
     - 72 min
   * - ``make handoff THREADS=4``
     - 0
     - under 1 min
   * - ``signoff run signoff/tile_column.toml --release``
     - 0
     - 19 min
   * - ``signoff run signoff/line_store.toml --release``
     - 0
     - 25 min

For the first 20 minutes CI ran beside it in a clone of its own (``.ci/run``
with an empty HOME: 8 passed, 0 failed, 20 min). Both whole sign-off runs
gave SIGNOFF PASS::

    SIGNOFF PASS tile_column: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS line_store: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

With the release bars::

    SIGNOFF PASS tile_column: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS line_store: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The whole run took 118 minutes.

``--record`` rewrote ``runs/signoff.csv``, which is committed with this
record. Of the own checks, the floorplan and scan checks of both levels,
the scan shift through all 144 chains, the reset checks on the RTL and on
both routed netlists, flat timing, the clock arrivals, the input hold
margin, the measurements, the cell classes and the power classes pass.
``make correlation`` fails on three figures (below). Both layouts equal, by
their stage reports, those of trial r3 (partition) and r5 (top) in the
trials' record: the same flow, inputs and thread count gave the same
figures.

Figures
-------

Timing is setup at SS and hold at FF, with 5% derate and 28 ps
uncertainty, from the sign-off reports of this run, against the release run
of release 1.2 (d42caa3).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_column`` 1.2
     - ``tile_column`` 1.3
     - ``line_store`` 1.2
     - ``line_store`` 1.3
   * - setup WNS / TNS at SS, ``func``
     - +56.3 / 0
     - +55.1 / 0
     - +56.8 / 0
     - +44.0 / 0
   * - setup WNS at SS, ``shift``
     - +3,476.0
     - +3,570.9
     - +1,673.9
     - +999.1
   * - hold WNS at FF, ``func`` and ``shift``
     - +5.8, +5.8
     - +10.1, +10.1
     - +1.7, +1.7
     - +12.4, +12.4
   * - the flow's hold of the finished layout at FF
     - +5.7
     - +10.9
     - +10.1
     - +18.0
   * - gcell edges over the adjusted capacity, first global route / after repair
     - 0 / 0
     - 1 / 4
     - 1 / 2
     - 1 / 3
   * - DRC markers, static IR drop
     - 0, 0.448%
     - 0, 0.449%
     - 0, 1.297%
     - 0, 1.308%
   * - utilization
     - 52.58%
     - 52.15%
     - 81.4% with macros
     - 81.3% with macros
   * - cells synthesized / placed (without taps and fill)
     - 28,072 / 41,544
     - 28,072 / 37,876
     - 9,547 / 20,346
     - 9,554 / 18,471
   * - standard cell area (um2)
     - 6,286.1
     - 6,111.9
     - 2,812.9
     - 2,614.8
   * - power at TT
     - 66.1 mW
     - 66.7 mW
     - 305.2 mW with the partitions
     - 307.3 mW with the partitions
   * - clock insertion at SS / FF (``clk``)
     - 215.7 / 135.3 ps
     - 208.1 / 127.9 ps
     - 486.6 / 311.3 ps
     - 485.8 / 307.8 ps
   * - clock slew, port register skew
     - not read
     - 36.8 ps, 26.4 ps
     - not read
     - 25.4 ps, 16.8 ps
   * - SLVT share of the cells
     - 0.8%
     - 1.3%
     - 3.2%
     - 2.3%
   * - ECO after routing
     - 1 cell resized, none added
     - none
     - 94 hold cells, one clock gate moved up the tree
     - 359 hold cells (327 HB1, 28 HB2, 4 HB3), one cell resized, one clock gate moved up the tree

Over both levels 169,975 standard cells are placed (four partitions of
37,876 and the top's 18,471), against 186,522 in release 1.2 and the aim of
160,000. The top's ``pclk`` insertion is 650.1 ps at SS and 444.0 ps at FF
(654.9 and 449.6 ps).

Flat timing over both levels reads setup +28.4 ps at SS (at the output port
``scan_out[138]``, which the top's sign-off reads at +118.7 ps) and hold
+10.9 ps at FF (+54.5 and +5.5 ps in release 1.2). The partitions' internal
paths read +56.5 ps, their boundary +60.3 ps. The ``clk`` port registers lie
at most 25.3 ps from the mean arrival at SS and 13.4 ps at FF (21.3 and 12.3
ps), within the 30 ps limit and 0.3 ps over the aim of 25 ps; the ``pclk``
port registers 18.4 and 8.7 ps. The partitions' ``clk`` pins lie at 220.3
to 226.0 ps at SS.

Cells and area by class
-----------------------

Placed cells at the final stage (``make cell-classes``). The partition's
clock gates include the 187 copies that its tree makes, and its repair
buffers the 46 that the tree puts on the copies' enables.

.. list-table::
   :header-rows: 1

   * - class
     - ``tile_column`` 1.2
     - ``tile_column`` 1.3
     - ``line_store`` 1.2
     - ``line_store`` 1.3
   * - synthesized flops
     - 10,195
     - 10,195
     - 4,163
     - 4,163
   * - clock gates
     - 33
     - 220
     - 20
     - 20
   * - other synthesized logic
     - 17,085
     - 17,536
     - 5,311
     - 5,326
   * - tie cells
     - 229
     - 229
     - 666
     - 666
   * - port buffers
     - 1,924
     - 2,072
     - 4,915
     - 4,929
   * - repair buffers
     - 5,263
     - 3,336
     - 2,980
     - 1,777
   * - rebuilt logic
     - 549
     - 299
     - 38
     - 44
   * - clock tree
     - 479
     - 348
     - 453
     - 515
   * - hold cells, with the ECO's
     - 5,787
     - 3,641
     - 1,800
     - 1,031
   * - all
     - 41,544
     - 37,876
     - 20,346
     - 18,471

Area in um2 at the final stage:

.. list-table::
   :header-rows: 1

   * - class
     - ``tile_column`` 1.2
     - ``tile_column`` 1.3
     - ``line_store`` 1.2
     - ``line_store`` 1.3
   * - synthesized flops
     - 3,731.8
     - 3,734.8
     - 1,521.8
     - 1,524.5
   * - clock gates
     - 22.7
     - 84.8
     - 14.0
     - 14.0
   * - other synthesized logic
     - 1,413.4
     - 1,463.4
     - 339.6
     - 351.2
   * - tie cells
     - 10.0
     - 10.0
     - 29.1
     - 29.1
   * - port buffers
     - 140.5
     - 158.7
     - 361.5
     - 360.4
   * - repair buffers
     - 413.6
     - 314.1
     - 289.4
     - 153.2
   * - rebuilt logic
     - 51.7
     - 28.3
     - 3.6
     - 3.6
   * - clock tree
     - 111.9
     - 69.1
     - 108.4
     - 105.0
   * - hold cells, with the ECO's
     - 390.6
     - 248.7
     - 145.5
     - 73.9
   * - all
     - 6,286.1
     - 6,111.9
     - 2,812.9
     - 2,614.8

Hold cells added over all stages, by the path they sit on:

.. list-table::
   :header-rows: 1

   * - path
     - ``tile_column`` 1.2
     - ``tile_column`` 1.3
     - ``line_store`` 1.2
     - ``line_store`` 1.3
   * - from input ports
     - 2,709
     - 3,121
     - 24
     - 38
   * - to output ports
     - 0
     - 0
     - 0
     - 0
   * - from partition and SRAM outputs
     - 0
     - 0
     - 304
     - 213
   * - to partition and SRAM inputs
     - 197
     - 208
     - 813
     - 366
   * - scan shift paths
     - 2,648
     - 95
     - 257
     - 68
   * - other register paths
     - 242
     - 223
     - 402
     - 346
   * - added in all
     - 5,796
     - 3,647 (6 later removed)
     - 1,800
     - 1,031

The top's 1,031 include the ECO's 359: 207 on other register paths, 78 to
partition and SRAM inputs, 61 on scan shift paths, 12 after partition
outputs and one from an input port. The registers behind a clock gate are
83.7% of the partition's and 95.5% of the top's, as in release 1.2.

Power at TT
-----------

``make power-classes``, in mW on ``test=workload``, mode ``func``. The
partition row at the top is four times the partition's own total.

.. list-table::
   :header-rows: 1

   * - class
     - ``tile_column`` 1.2
     - ``tile_column`` 1.3
     - ``line_store`` 1.2
     - ``line_store`` 1.3
   * - clock network (tree buffers and clock gates)
     - 2.165
     - 2.666
     - 1.536
     - 1.553
   * - registers
     - 3.971
     - 3.988
     - 0.399
     - 0.408
   * - hold cells
     - 0.412
     - 0.402
     - 0.035
     - 0.017
   * - repair buffers
     - 1.155
     - 1.119
     - 0.088
     - 0.015
   * - port buffers
     - 0.428
     - 0.451
     - 1.117
     - 1.115
   * - other logic
     - 0.753
     - 0.744
     - 0.043
     - 0.066
   * - logic, all of the above
     - 8.883
     - 9.369
     - 3.218
     - 3.175
   * - leakage of the logic
     - 0.014
     - 0.019
     - 0.022
     - 0.014
   * - SRAMs
     - 57.225
     - 57.282
     - 37.501
     - 37.505
   * - partitions
     -
     -
     - 264.433
     - 266.607
   * - total
     - 66.108
     - 66.652
     - 305.152
     - 307.287

Over both levels the logic draws 40.65 mW (four partitions at 9.369 and
the top's 3.175) against 38.75 mW in release 1.2, 4.9% more, where the aim
was 10% less. The whole rise is the partition's clock network (+0.50 mW):
its 187 gate copies are clock gates whose clock pins toggle every cycle,
and they draw more than the 131 tree buffers that they save. Registers,
hold cells, repair buffers and the rest of the logic moved by under 0.04 mW
each. The clock network and the registers, which no change of this release
removes, draw 6.65 of the partition's 9.37 mW.

Correlation
-----------

RC, global-route estimate against OpenRCX, median over each layer's nets
(limit 8%)::

    layer   nets   C_pct   R_pct        (tile_column)
    M2     11405    +2.7    +2.0
    M3     17292    +4.1    +1.2
    M4      5904    +0.4    +0.1
    M5      3557    -6.8    +4.8
    M6      2087    -7.4    +6.0
    PASS rc correlation tile_column: every layer within 8.0%

    layer   nets   C_pct   R_pct        (line_store)
    M2      3611    +5.4    +1.0
    M3      6807   +15.0    +1.5
    M4      4445   +10.8    +1.6
    M5      7478    +8.6    +2.3
    M6      1418    +5.8    +1.8
    M7      1174    -2.3    +6.1

The top's M3 capacitance is worse than in release 1.2 (+12.6%), and M4 and
M5 better (+11.7% and +10.0%). The M3 error lies in the capacitance per
micron, 0.133 fF/um estimated against 0.116 extracted, while the partition's
M3 extracts at 0.147 fF/um and its resistance agrees within 1.5%. Both
levels share the partition's layer rows, and the top's M3 wires, sparser
still with 1,875 fewer cells in the top, have fewer neighbours than those
rows assume. The per-micron figures of release 1.2 were not measured.

Slack, setup at SS at global route against the signed-off slack over the
200 worst signed-off endpoints (limit 30 ps)::

    slack correlation tile_column ... (signed off 55.1 to 98.9 ps):
      largest difference 84.1 ps, median difference 6.2 ps
      5 endpoints differ by more than 30 ps, 0 of them output ports
        u_left.u_left_recon.u_macro/wd_in[132]      +84.1
        u_left.u_left_recon.u_macro/wd_in[6]        +62.9
        u_left.u_left_recon.u_macro/wd_in[49]       +37.4
        u_recon_port.u_buffer.out_data[60]/D        +35.9
        u_left.u_left_recon.u_macro/wd_in[27]       +34.2
    slack correlation line_store ... (signed off 44.0 to 101.6 ps):
      largest difference 34.5 ps, median difference 1.2 ps
      1 endpoints differ by more than 30 ps, 0 of them output ports
        u_edge01.spare_q[36]/SI                     +34.5

Release 1.2 read 37.4 and 46.6 ps largest, 13.1 and 2.3 ps median. Hold at
FF correlates within 12.5 and 13.7 ps.

The partition's largest difference is worse than in release 1.2 and was
traced by parts on ``wd_in[132]`` of the left column's reconstruction macro,
with the flow's timer on the global-route database (slack 164.2 ps) and on
the final database with the flow's extraction (57.6 ps); sign-off reads
80.1 ps. The path runs from ``u_fetch.write_valid`` through the write-data
select to a BUFx4 at x = 81 um, whose net runs 150 um east to the macro's
pin. Of the 106.6 ps between the flow's two readings, the last net takes
87.8 (66.1 ps at global route, 153.9 ps routed; 34.8 against 44.7 fF, slew
177 against 354 ps), the arrival at that buffer 12.8 ps and the capture
clock 10.9 ps. The net's guides lie mostly on M6 and M4 (57 and 34 um), and
the detailed router draws it on M2 (53 um), M4 (60 um), M6 (37 um), M5 and
M3, 182 um in short pieces with many vias, so that its resistance is
roughly 1.7 times the estimate. The other three write-data pins of that
macro over 30 ps end nets of the same kind. Whether release 1.2's placement
repair had buffered these nets was not checked, since its build was not
rebuilt. The top's nets to partitions and SRAMs keep their layers in both
routers; the partition's SRAM data nets do not, and no layout of this
release tried it.

The top's hold, flow against sign-off
-------------------------------------

The flow's finished-layout hold lies 0.8 ps from sign-off's in the
partition, and 5.6 ps in the top (+18.0 against +12.4 ps), over the 3 ps
that the release asked for. Sign-off's worst top endpoint is
``u_status1.held_filter_count[14]/D``, launched by ``u_column1``, where the
flow's timer reads +21.5 ps. By parts, sign-off's launch reaches the
partition's clock pin 10.7 ps later (163.6 against 152.9 ps) over the
trunk, the partition's clock-to-output is the same (195.7 and 195.6 ps),
and the capture clock reaches the register 20.7 ps later (340.3 against
319.6 ps) over the 16 stages of the top's tree and the status block's clock
gate. Neither path shares a cell past the clock port, so no reconvergence
credit offsets it. Sign-off's extraction gives the trunk and the upper
levels of the tree 6 to 24% more capacitance (``clkbuf_2_0_0_clk`` 25.0
against 20.2 fF, ``trunk_west_buffer_0`` 14.9 against 12.7 fF), and the
leaves within 10%, the same cause that the record of the top's hold on
``apb_psel`` found. The ECO's 18 ps of hold covers it.

Outline
-------

At the frozen outline the partition's utilization is 52.15%, inside 53% +/-
1 point, so the outline stays: the partition 265 x 152 um (40,280 um2), the
strip 1,326 x 164 um (217,464 um2), 8.1:1 against the 7:1 of the
requirements. At 53% the measurement derives a core 260.7 um wide. The
tree, the chain order, the input hold margin and the top's balance were all
made on this outline.

The input hold margin
---------------------

``make input-hold`` on this build: the pipe and filter inputs lose at most
14.1 ps of hold in flat timing against the partition alone (at
``u_column0/filter_rsp_ready``), the partition session and sign-off read 0.0
and 0.8 ps apart from the flow, so the derived margin is 14.9 ps, within the
20 ps built with. The top padded 8 of the partition's scan inputs and none
of its pipe and filter inputs. The input-path hold cells are 3,121 per
partition, 412 more than in release 1.2, although the margin fell from 30
to 20 ps. Built with no margin (trial r1) they were 1,420, and with 20 ps
and the other changes of trial r2, 3,255. The hold repair pads each input
endpoint with cells of its own. Why the count rose from r1 to r2 by more
than the margin explains was not traced.

Aims of the release
-------------------

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.3
     - met
   * - hold cells under 2,000 per partition
     - 3,641 (5,787)
     - no: 3,121 sit on input paths
   * - hold cells under 1,000 at the top
     - 1,031 (1,800)
     - no: the ECO's 359, which mend endpoints under 18 ps
   * - scan shift hold cells under 500 per partition
     - 95 (2,648)
     - yes
   * - input-path hold cells under 1,000 per partition
     - 3,121 (2,709)
     - no
   * - placed cells under 160,000 over both levels
     - 169,975 (186,522)
     - no
   * - logic power 10% lower
     - 4.9% higher
     - no: the partition's gate copies
   * - SLVT share at most 35%
     - 1.3% and 2.3%
     - yes
   * - setup at least +25 ps at each level and flat
     - +55.1, +44.0, flat +28.4 ps
     - yes
   * - hold at least 0 at sign-off, both modes
     - +10.1 and +12.4 ps
     - yes
   * - the flow's hold within 3 ps of sign-off's
     - 0.8 and 5.6 ps
     - the top's traced above
   * - no new gcell edge over the adjusted capacity
     - 4 in the partition (0), 3 at the top (2)
     - no
   * - port registers within 25 ps of the mean
     - 25.3 ps (21.3)
     - no, within the 30 ps limit

The crowded north-west of the partition
---------------------------------------

Three figures of this run point at one area of the partition, about x = 70
to 90 um and y = 90 to 108 um, where the write data's select logic and its
repair buffers sit with the read selects of the queue slots, the left
column and the prediction response. The four gcell edges over the adjusted
capacity lie there, one track over each. The partition's own IR drop share
in ``make measure`` rose from 0.46% to 0.67% (VDD) and from 0.41% to 0.66%
(VSS), with its worst node at ``load_slew64359`` (74.3, 107.7 um), still
inside the 1.5% share. And the write data leaves this area on nets of up
to 150 um to the left column's SRAMs at the east end, which give the
correlation miss above. Sign-off's own IR drop of the partition, with ideal
pins, is unchanged at 0.449%. No layout of this release spread that area.

Trials after the release run
----------------------------

Three trials tried the causes of the partition's correlation miss and its
gcell edges on the release's netlist, each a new clone of 21167f5 with one
setting of the partition changed, laid out with ``make tile_column-gds THREADS=8``.
None is kept, and no top was built.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - gcell edges, first / repaired
     - flow's setup / hold at the ECO
     - result
   * - release 1.3
     - none
     - 1 / 4
     - +46.2 / +10.9
     - slack correlation 84.1 ps, signed off +55.1 ps
   * - t1
     - SRAM nets on M4 to M6 in both routers, and nets of 60 um or more
       routed first, as at the top
     - 3 / 13
     - +36.1 / +10.8
     - slack correlation 25.8 ps (passes), signed off +40.6 ps; hold at
       four ``wd_in`` pins of the second bank pair 42 ps optimistic at
       global route
   * - t2
     - SRAM nets on M4 to M6 in both routers
     - 1 / 3
     - +17.1 / +10.2
     - the finish stopped on two loops in leaf clock nets on M1; not signed
       off
   * - t3
     - the partition's placement density 0.55 in place of 0.6
     - 0 / 4
     - +31.4 / +10.9
     - slack correlation 44.7 ps, signed off +31.4 ps

Holding the SRAM nets' layers removes the correlation miss (t1), but the
crowded north-west then overflows more, and setup loses 14.5 ps at
sign-off. A lower placement density (t3) spread the whole partition, left
the repaired edges at 4 and cost 23.7 ps of signed-off setup. The gcell
edges of t1 lie in the same area as the release's
(x = 74 to 87 um), but for one at x = 178 um. Within the 26 um square of
that area the release places 1,375 cells, 355 of them ``load_slew``
buffers, 136 hold cells and 637 synthesized gates (mostly OAI221, OR2,
OAI22 and OA332 of the read and write selects), so the next step is to
spread or move that logic rather than to route around it.

The tagged commit
-----------------

No tag is set. This record and the documents that give its figures are on
the commits after 21167f5, which change no build input. The layouts were
not built again at the last commit.

What was not run
----------------

The DRC deck ran on 87 of the partition's 432 windows and 453 of the top's
2,261, not on the whole die. The layouts were built once, at eight threads.
The release 1.2 build was not rebuilt, so its figures are those of its
records. The partition's four new gcell edges over the adjusted capacity
were located (``signoff/pending``) but no layout tried to remove them.
