Correlation of the global-route estimates with extraction and sign-off
======================================================================

The flow repairs setup and hold on global routes (``5_1_grt``), so its
margins are only as good as the estimate it times there. We compare that
estimate with what sign-off sees on the finished layout, for each level:
the wire resistance and capacitance by layer, against OpenRCX extraction,
and the setup slack of the 200 worst signed-off endpoints. ``make
correlation`` runs both checks on both levels, and fails when a figure is
over its limit or cannot be measured. ``make correlation-test`` shows each
check refusing bad inputs and passing small good ones.

The figures below come from ``make correlation`` at commit 8b4de5d. The
``tile_column`` layout was written on 20 December at 22:42 with the flow of
c7b47b6, and the ``line_store`` layout on 21 December at 01:34 at 5d54e27.
The signed-off slack of ``tile_column`` is that of the whole sign-off run
of the same DEF. The whole run of the top had stopped before its timing was
complete, so ``make`` ran the sign-off's slack check alone on the current
DEF (``signoff run signoff/line_store.toml -j 3 --only slack``), which it
does whenever the whole run is unfinished or was made on another DEF. Both
checks fail on both levels.

How the estimate is made
------------------------

Both checks load ``5_1_grt.odb`` with the flow's own set-up and read the
two modes as the route stage does, with the built clock tree, and estimate
from the global routes. The route stage reads the kit's extraction rules
(``set_extraction_rules_file``) before its estimates, and from then on the
router's estimates follow those rules rather than the flow's RC file with
its ``set_layer_rc`` values. The RC file alone is only used for placement
and the clock tree. The first version of the checks (9450f3b) estimated
from the RC file alone and saw a much worse correlation, which is given
below for reference. ``rc_layer_rc.txt`` keeps that comparison, unjudged.
That version also left the clock nets out of the RC comparison, because
it estimated with ideal clocks.

Wire resistance and capacitance
-------------------------------

The extraction is OpenRCX in OpenROAD, on ``final.def`` with the kit's
rules. The rules and the technology LEF give vias no resistance, so each
cut layer takes the kit's value from the flow's RC file, as the sign-off
extraction does. On ``tile_column`` the result equals the sign-off's SS
parasitics line for line, apart from the date. The router's own extraction
(``final.spef``) was not used. Over all 44,990 nets of ``tile_column`` its
median net capacitance is 0.384 fF, against 0.324 fF from OpenRCX (+19%).

We compare whole nets. Each net's total capacitance (couplings included)
and the sum of its resistors are taken from the estimate and from the
extraction. Nets are matched by name and must have the same pins in both,
which leaves out six nets of the top and none of the partition. Each
net counts for the layer that carries most of its drawn wire, and the
figure is the difference of the medians, relative to the extraction. We
chose this over the per-micron values of single-layer nets because it
compares what the timer sees, with the route's length and vias. Fewer than
4% of the nets lie nine tenths on one layer over 10 um or more (199 of
12,996 M2 nets in ``tile_column``), too few to stand for a layer's nets.
Their extracted capacitance and resistance per micron are printed beside
the medians. The global route puts most of the wire of 40% of the nets on
another layer than the router does (17,896 of 44,990 in ``tile_column``,
17,558 of 37,170 in ``line_store``), mostly short nets between M2 and M3.
They stay in. Each level is judged on its own signal layers within M2 to
M7, so ``tile_column``, which routes on M2 to M6, has no M7 figure.

Estimate minus extraction, as medians of each layer's nets (limit 8%):

.. list-table::
   :header-rows: 1

   * - layer
     - ``tile_column`` nets
     - C
     - R
     - ``line_store`` nets
     - C
     - R
   * - M2
     - 12,996
     - +21.2%
     - +8.4%
     - 9,032
     - +29.1%
     - +7.1%
   * - M3
     - 19,446
     - +17.5%
     - +7.7%
     - 14,767
     - +16.6%
     - +2.3%
   * - M4
     - 6,525
     - +6.5%
     - -1.7%
     - 5,289
     - +10.9%
     - +6.9%
   * - M5
     - 3,397
     - +0.8%
     - +9.2%
     - 5,973
     - +12.1%
     - +21.2%
   * - M6
     - 2,626
     - -1.6%
     - +7.4%
     - 1,607
     - +0.2%
     - +2.9%
   * - M7
     - not routed
     -
     -
     - 502
     - -6.5%
     - +25.9%

Lines from ``rc.txt`` of ``tile_column``::

    layer   nets  C_est_fF  C_ext_fF   C_pct R_est_ohm R_ext_ohm   R_pct L_grt_um L_drt_um   C_fF/um  R_ohm/um
    M2     12996     0.207     0.171   +21.2     113.1     104.4    +8.4     2.28     1.04    0.1286     32.69
    M3     19446     0.242     0.206   +17.5     134.4     124.8    +7.7     2.28     1.30    0.1576     40.18

The M2 and M3 groups are mostly short nets, and global routing counts a
whole gcell for each wire. The median M2 net is 1.04 um drawn and 2.28 um
at global route, which makes the capacitance of these groups 17 to 29%
high on both levels. Among longer nets the partition is within 8% on M4 to M6 except
for M5 resistance. At the top, M4 and M5 capacitance and M5 and M7
resistance are also over. We did not look into the top's M5 and M7 nets
further.

With the RC file alone (``rc_layer_rc.txt``) nearly every figure is worse.
The file gives M2 0.185 fF/um, where long M2 nets extract at 0.129 fF/um,
and capacitance comes out 6 to 23% high on ``tile_column`` and up to 40%
high on ``line_store``, resistance up to 20% and 35% high.

Slack after global routing
--------------------------

The slack check times every endpoint on the global routes, setup at ss and
hold at ff in the functional mode, with the extraction rules in force as
above. The signed-off side is the per-endpoint slack that the sign-off
timer writes for ``func`` at SS and FF. We take the 200 worst signed-off
setup endpoints, match each by name, and judge the largest and the median
absolute difference (limit 30 ps each). Hold is compared on the 200 worst
signed-off hold endpoints in the same way, for the margin, and is not
judged. Every one of the 200 endpoints was found at global route on both
levels.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``tile_column``
     - ``line_store``
     - limit
   * - signed-off setup slack of the 200
     - +31.2 to +80.2
     - +27.9 to +70.4
     -
   * - setup, largest difference
     - 47.5
     - 43.2
     - 30
   * - setup, median difference
     - 16.9
     - 8.3
     - 30
   * - setup, median of global route minus sign-off
     - -16.7
     - -8.3
     -
   * - setup, optimistic at global route
     - 6 endpoints, up to 42.6
     - 2 endpoints, up to 8.5
     -
   * - signed-off hold slack of the 200
     - +7.9 to +12.3
     - +11.0 to +18.0
     -
   * - hold, largest and median difference
     - 8.5, 1.0
     - 13.7, 1.0
     -
   * - hold, optimistic at global route
     - 180 endpoints, up to 8.5
     - 151 endpoints, up to 13.7
     -

Lines from ``slack.txt`` of ``tile_column``::

    u_fetch.write_data[391]$_DFF_P_/D              62.4      105.0      +42.6
    u_queue.left_candidate[1]$_SDFFE_PP0P_/D       70.8       23.3      -47.5
    u_left.u_left_meta.u_macro/addr_in[0]          69.5       23.8      -45.7

The medians pass, the largest differences do not. They are not all error
of the estimate, because the flow repairs setup and hold again on
extracted wires after detailed routing, and the endpoints that this repair
touched differ most. The ``line_store`` register
``column_pred_count_q[126]`` went from +9.3 ps at global route to +52.5 ps
signed off, and the ``tile_column`` register ``write_data[391]`` lost 42.6
ps after global routing. We did not separate the two parts.

The first version of the checks (9450f3b), which estimated from the RC
file alone, found global route far more pessimistic.

.. list-table::
   :header-rows: 1

   * - setup figure (ps)
     - RC file alone, 9450f3b
     - extraction rules, 8b4de5d
   * - ``tile_column`` largest, median difference
     - 73.3, 24.2
     - 47.5, 16.9
   * - ``line_store`` largest, median difference
     - 98.5, 53.1
     - 43.2, 8.3

What the margins should be
--------------------------

Both levels repair at global route with a setup margin of 10 ps and a hold
margin of 8 ps. For setup, global route is pessimistic on most of the
worst endpoints (a median of 16.7 and 8.3 ps), and the only optimism over
10 ps is on the two ``tile_column`` endpoints with 62.4 and 79.6 ps signed
off. The 10 ps setup margin is therefore enough on both levels, and we see
no reason to raise it. Lowering it would save some repair at global route,
but the 8.5 ps optimism at the top leaves little room.

For hold, global route is optimistic on most endpoints, by up to 8.5 ps in
``tile_column`` and 13.7 ps in ``line_store``, where five of the six
endpoints over 8 ps are in ``u_status_snapshot``. The 8 ps margin covers
the partition but for 0.5 ps on one endpoint, and sign-off passes at both
levels because the repair after routing closes the rest. If global route
alone is to hold at sign-off, the hold margin would be 10 ps for
``tile_column`` and 15 ps for ``line_store``. The flow files are
unchanged.

The RC limit is missed mainly through the length of short nets at global
route, which no layer value can correct. Scaling the RC file would only
matter for placement and the clock tree.

Figures on the signed-off layouts
---------------------------------

``make correlation`` ran again at 224da1e on the layouts of the first whole
sign-off: ``tile_column`` is unchanged, and ``line_store`` is ls-10, compared
with its whole run.

.. list-table::
   :header-rows: 1

   * - ``line_store`` layer
     - C estimate minus extraction
     - R estimate minus extraction
   * - M2
     - +30.5%
     - +8.2%
   * - M3
     - +14.1%
     - +3.7%
   * - M4
     - +9.8%
     - +11.4%
   * - M5
     - +11.2%
     - +22.7%
   * - M6
     - +0.3%
     - +6.2%
   * - M7
     - -10.8%
     - +27.5%

On ls-10 the setup slack at global route is optimistic on all 200 worst
endpoints: a median of 14.4 ps and at most 46.6 ps, against 30 ps. Hold
differs by 0.7 ps at the median and 7.4 ps at most. Unlike ls-8, the top's
10 ps setup margin at global route is below the median optimism, so the
next layout of the top should repair with 15 ps, the median rounded up.

The partition's figures are those above.

The top's setup margin was then raised to 15 ps (79039ae), and the
signed-off layout ls-11 gave these figures at 7a73b78: capacitance +26.9%
on M2, +13.8% on M3, +8.1% on M4, +11.3% on M5, +0.5% on M6 and -11.2% on
M7, resistance +7.5%, +1.1%, +6.8%, +22.7%, +4.4% and +22.6%. Setup at
global route reads 9.3 ps more than sign-off at the median, within the new
margin, and 43.1 ps at most (FAIL against 30 ps). Hold differs by 0.5 ps at
the median and 5.4 ps at most. The partition keeps 10 ps, since its global
route is pessimistic at the median.

Tests
-----

``make correlation-test`` runs each comparison on bad inputs and expects
the line given in ``tests/cases/correlation_bad/expected.txt``. The bad RC
case reads the flow's RC file with every capacitance 20% high, in place of
the extraction rules, on the partition's real global routes. It fails on
M6 capacitance (+30.1%), which passes with the rules (-1.6%). The other
cases are small made-up inputs, written by
``tests/cases/correlation_bad/cases.tcl`` when the test runs: a layer
without nets, slack shifted by 36 ps, only 150 endpoints, a sign-off list
without its end line, and a missing file. One RC and one slack case within
the limits must pass. All eight gave the expected result at 8b4de5d.

What was not checked
--------------------

- The shift mode and the TT corner, and hold against any limit.
- The top's endpoints inside the partitions, which sign-off, like the flow,
  times through the partition's Liberty view.
- Six nets of the top, three whose pins changed after global routing and
  three that it does not estimate.
- Resistance split into wire and vias, and a cause for the top's M5 and M7
  figures.
- How much of each slack difference is the estimate and how much the
  repair after routing.
