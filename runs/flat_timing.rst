Flat timing and clock arrival over both levels
==============================================

The sign-off of ``line_store`` times the top on the partition's abstract, and
the partition's own sign-off times ``tile_column`` alone. Neither sees a path
that starts inside one ``u_column`` copy and ends at the top with the real
clock tree of both levels, nor the insertion delay of the two trees together.
We timed the whole strip flat in the timer of the place-and-route tool, with
both final netlists, the top's parasitics and the partition's parasitics read
at each of the four copies, and measured the clock arrival at every register
and SRAM of both levels.

The run was ``make flat-timing clock-arrival flat-timing-test`` at commit
a28fc1b, 3 threads, on the routed layouts that were current on 21 December.
The same commands at 5a775b8, after the checks gained a time limit and the
list of shut clock gates, gave the same figures.
The sessions name their inputs by checksum in ``build/timing/layout.stamp``:
``line_store`` final netlist 9dcd81fb and parasitics 3d837244, ``tile_column``
final netlist 7e913e30 and parasitics 35f6ac9c, which is the layout of the
partition's whole sign-off run. A flat session took 21 s and 2 GB, an abstract
one 3 s.

Set-up
------

Each session reads one mode at one corner: the kit's cells and the SRAMs at
SS for setup or at FF for hold, ``line_store`` linked with its hierarchy kept,
the top's SPEF, and the partition's SPEF once for each of ``u_column0`` to
``u_column3`` under that instance. The committed ``line_store_func.sdc`` or
``line_store_shift.sdc`` is read with the clock tree marked as built, so both
clocks are propagated and the derates (5% on cells and nets, 10% on the
SRAMs) and uncertainties (28 ps setup, 8 ps hold) are those of sign-off. The
port budgets then count from the register nearest the mean clock arrival of
all 45,167 ``clk`` registers, where the top's sign-off takes the mean of the
top's own registers. The parasitics are read again after the constraints, so
that the output loads count.

Every net that has a load was annotated. The 1,026 drivers without
parasitics are unused SRAM read outputs that drive no net, and they are
counted apart.

A session fails on negative setup or hold slack, on a missing input, on a
loaded net without parasitics, on a copy that is not linked to the
partition's netlist, and on constraints that match nothing. The same script
times the top on the partition's abstract (``tile_column_ss.lib`` and
``_ff.lib``) with the same parasitics, for the comparison.

Slack
-----

Every session passed. Worst slack in ps, from ``build/timing/flat_timing.txt``.
The flat paths are split into those inside one partition copy, those that
cross a partition's boundary (into or out of a copy, or between copies) and
those at the top alone. The top alone on the abstract is the same session
with the abstract in place of the copies. The partition alone is its whole
sign-off report.

.. list-table::
   :header-rows: 1

   * - mode, check
     - flat WNS
     - flat TNS
     - inside a partition
     - across the boundary
     - top
     - top on the abstract
     - partition alone
   * - ``func``, setup SS
     - +15.4
     - 0
     - +33.3
     - +15.4
     - +21.4
     - +18.0
     - +31.2
   * - ``func``, hold FF
     - +9.2
     - 0
     - +9.2
     - +25.2
     - +11.2
     - +11.2
     - +7.9
   * - ``shift``, setup SS
     - +2,453.7
     - 0
     - over 150
     - over 150
     - over 150
     - +2,453.7
     - +3,912.0
   * - ``shift``, hold FF
     - +9.2
     - 0
     - +9.2
     - +23.9
     - +11.2
     - +11.2
     - +7.9

The whole sign-off run of ``line_store`` that was under way on the same top
layout had written its timing step by then. With its own extraction it gave
+27.9 ps of setup at SS and +11.0 ps of hold at FF in ``func``, against +18.0
and +11.2 on the abstract here. The 10 ps of setup lie between the two
extractions, not between the views.

The worst flat setup path crosses the boundary. It leaves the filter response
register of ``u_column3``, the easternmost copy, behind a clock gate, and
ends at the ``filter3_rsp_data`` port with its 425 ps budget::

    Startpoint: u_column3/u_filter_read.u_response.out_data[51]$_DFF_P_
    Endpoint: filter3_rsp_data[51] (output port clocked by clk)
      447.2 ^ u_column3/u_filter_read.u_response.u_out_gate.u_cell/GCLK (ICGx4DC_ASAP7_75t_L)
      558.4 ^ u_column3/u_filter_read.u_response.out_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      969.4   data arrival time
       -28.0 1404.0   clock uncertainty
         5.8 1409.7   clock reconvergence pessimism
      -425.0  984.7   output external delay
        15.4   slack (MET)

The reference register of the budget is in ``u_column0``, so launch and
reference share only the first buffers of the top's tree, and 5.8 ps of
pessimism come back. On the abstract the same port had +28.7 ps. The worst
top path, +21.4 ps, runs from ``u_edge23.recon_row_q[0]`` to the address of
the edge store's SRAM, the same as on the abstract.

Inside the partition, setup was +33.3 ps in each of the four copies (from
``u_filter_port.u_buffer.out_data[139]``). The partition's own worst path,
+31.2 ps, starts at its ``filter_req_ctu_odd`` input and is a boundary path
here. The worst hold path is the same flat and alone, a scan input inside
the filter response buffer (``u_filter_read.u_response.spare[2].value[13]``
to ``spare[1].value[36]``), at +9.2 ps flat against +7.9 ps alone. Hold
inside the block came out 1.3 ps better flat, so the 4 to 6 ps that the
ASAP7 notes of ``signoff help closing`` report for a flat run did not appear
here.

At the top's endpoints that both views time within 150 ps, the flat slack
was on average 8.8 ps better at setup and equal at hold. The largest losses
came from the reference register of the budgets. The worst is
``scan_out[135]``, from ``u_edge12.spare_q[174]`` at the top: +96.5 ps flat
and +149.1 ps on the abstract, with the same data arrival. On the abstract the
reference register is ``u_edge12.head_q[325]``, close to the launch in the
tree, and 57.7 ps of clock reconvergence pessimism come back. Flat it is in
``u_column0``, and 5.8 ps come back. Both registers lie near the mean
arrival, so the budget's pessimism removal depends on which one is picked,
by up to 53 ps of slack at setup and 44 ps at hold (``scan_out[129]``, 49.8 ps on the
abstract against 3.4 ps flat). The flat figure is the safer of the two,
because the outside of the chip shares none of our tree.

In ``func``, 466 registers of ``u_column0`` are not timed. They are the
landing register of the edge fetch, behind ``u_fetch.u_land_gate``, whose
enable is tied off at the top because ``u_column0`` has no west edge store.
The clock never reaches them in functional operation. In ``shift`` the scan
enable opens the gate and they are timed. The clock arrival check names this
gate and fails on registers behind any other gate that passes no clock.

Clock arrival
-------------

Arrival is the rising edge of ``clk`` at each clock pin, midway between the
early and the late arrival, in ``func`` (``make clock-arrival``). Clock gates
are left out. The 466 held-off registers are counted apart.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - top registers
     - 4,421
     - 531.6
     - 505.1
     - 559.8
     - 343.0
     - 316.9
     - 362.1
   * - top SRAMs
     - 6
     - 531.3
     - 527.2
     - 536.9
     - 340.3
     - 334.3
     - 346.1
   * - ``u_column0`` registers
     - 9,837
     - 525.0
     - 513.0
     - 542.2
     - 340.3
     - 329.6
     - 352.3
   * - ``u_column1`` registers
     - 10,303
     - 537.3
     - 524.8
     - 553.9
     - 347.7
     - 336.5
     - 361.0
   * - ``u_column2`` registers
     - 10,303
     - 540.1
     - 527.6
     - 556.8
     - 347.2
     - 336.0
     - 360.5
   * - ``u_column3`` registers
     - 10,303
     - 521.9
     - 509.4
     - 538.6
     - 337.0
     - 325.8
     - 350.3
   * - SRAMs of the copies
     - 44
     - 522.1 to 540.3
     - 513.3
     - 545.1
     - 335.7 to 346.4
     - 329.8
     - 350.6
   * - all ``clk`` registers
     - 45,167
     - 531.2
     - 505.1
     - 559.8
     - 343.0
     - 316.9
     - 362.1
   * - ``pclk`` registers
     - 452
     - 379.9
     - 370.2
     - 391.6
     - 256.7
     - 247.8
     - 268.5

The skew of ``clk`` over both levels is 54.7 ps at SS and 45.2 ps at FF, and
the widest spread is among the top's own registers. Inside each copy it is
29.2 ps at SS, against 28.1 ps in the partition's sign-off. ``pclk`` spreads
over 21.4 ps.

The top's tree reaches the copies' clock pins at 274.1 to 289.9 ps at SS
(180.1 to 190.9 ps at FF), and the registers of a copy follow 247.4 to
250.2 ps later on average (156.3 to 157.7 ps at FF). The partition alone
gives 255.5 ps and 159.2 ps from its clock port, 5 to 8 ps more, because its
constraints drive the port with a BUFx6f where the top's leaf buffer is a
BUFx12f.

The specification's clocking section asks for the top's own registers to be
balanced to the partitions' insertion delay, within 20 ps of their mean, and
for port registers within 30 ps of the mean arrival. Both hold.

.. list-table::
   :header-rows: 1

   * - limit
     - SS
     - FF
     - limit
   * - top mean minus each copy's mean
     - -8.5 to +9.7 ps
     - -4.7 to +6.0 ps
     - 20 ps
   * - ``clk`` port registers from the mean (7,282)
     - 26.1 ps
     - 26.2 ps
     - 30 ps
   * - ``pclk`` port registers from the mean (48)
     - 11.7 ps
     - 11.8 ps
     - 30 ps

The farthest port registers are in the edge stores (``u_edge23.head_q[48]``
at SS), 4 ps inside the limit. Between launch and capture of timed paths
within 150 ps of slack, the largest difference of ``clk`` arrival was
+37.5 ps at setup (``u_column3/u_counters.pred_count[30]`` to the top's
``column_pred_count_q[126]``, slack +96.4 ps) and +27.7 ps at hold, both
from a copy to the top's status counters.

Bad inputs
----------

``make flat-timing-test`` passed: each case of the bad-input set
(``tests/cases/timing_bad``) failed its session with the expected verdict.

.. list-table::
   :header-rows: 1

   * - case
     - verdict
   * - ``clk`` at 750 ps
     - setup slack -177.6 ps at SS
   * - 60 ps of hold uncertainty
     - hold slack -42.8 ps at FF
   * - partition parasitics missing
     - missing file
   * - ``u_column3`` without parasitics
     - 42,845 drivers without full parasitics
   * - partition netlist not read
     - ``line_store`` does not link
   * - ``pclk`` deleted
     - no clock ``pclk``
   * - ``u_column2``'s tree cut at its root
     - no ``u_column2`` register on ``clk``
   * - ``u_column2``'s landing clock gate held shut
     - 466 registers behind it get no ``clk``

Not checked
-----------

* The TT corner, hold at SS and setup at FF are in each session's summary
  but not tabled or judged separately from the other slack.
* The parasitics are the flow's extraction. The sign-off extracts its own,
  which gave 10 ps more setup slack at the top.
* Classes with no path within 150 ps of slack are given as over 150, not to
  the ps.
* Clock slew at the pins and crosstalk were not measured.
* The top's figure from its sign-off comes from the timing step of a run
  that had not finished when this record was written.
