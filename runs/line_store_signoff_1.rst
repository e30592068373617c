line_store: first whole sign-off
================================

The top was taken to its first whole sign-off run in six more layouts
(ls-6 to ls-11), each on the abstract and per-corner views of the routed
partition. The whole runs on ls-6 and ls-9 each failed on items that the
layout or the configuration caused, and each fix went into the next layout.
``tile_column`` kept its layout of the input hold margin (route-4, flow of
c7b47b6) throughout and was signed off again on the RTL of 134e102.

.. list-table::
   :header-rows: 1

   * - run
     - from stage
     - markers
     - setup WNS SS (ps)
     - hold FF (ps)
     - cause and fix
   * - ls-6
     - clock tree
     - 0
     - +21.8
     - +10.1
     - The partition's hold repair keeps its inputs 30 ps past their budget
       (c7b47b6), which took the hold cells off the top's filter and pipe
       inputs. Whole run: 24 checks passed, six failed (below).
   * - ls-7
     - grid
     - 0
     - +28.9 (sign-off)
     - +11.9 (sign-off)
     - Via arrays of the grid at the cut pitch that the deck wants, and M8
       and M9 straps widened to 1.9 um. DRC and LVS pass.
   * - ls-8
     - grid
     - 0
     - +19.7
     - +11.2
     - M8 straps in pairs. The second M9 strap of each pair was dropped
       without a message, which came to light only later.
   * - ls-9
     - grid
     - 0
     - +15.0
     - +9.2
     - M9 pairs 6 um apart, and the feed points of each bump over the 16 um
       of its pad. In its whole run the crossing check failed, and the run
       was stopped once routing, LVS and IR drop had passed.
   * - ls-10
     - floorplan
     - 0
     - +15.5
     - +10.8
     - Scan stitching looks through buffers and inverters for the first
       stages of synchronizers.
   * - ls-11
     - floorplan
     - 0
     - +25.7
     - +11.7
     - Setup margin of 15 ps in the top's repairs, from the correlation of
       ls-10. Signed off.

Failures of the whole run on ls-6
---------------------------------

``drc`` and ``lvs`` found ``tile_column`` not drawn as in its own GDS. The
top's generated via ``VIA45_1_2_58_58`` and the partition's via of the same
name are drawn apart, and the merge took the top's for both, which also gave
about 29,000 M4 markers along the partitions' south rows. The merge now gives
a design cell a new name when it clashes with a block's by name and not by
drawing (5d54e27). The deck also found 91,769 V6 spacing markers in the via
stacks of the top's grid (M2 to M7) and of the edge-store SRAMs (M4 to M7),
which the cut pitch of 0.08 um in both directions removes.

``ir`` read 1.75% on VDD and 1.89% on VSS once the partitions counted with
the 66.6 mW of their own run, against the 0.58% of the timing and layout run,
which had left them out. In that run the sign-off fed the top over the whole
length of its M9 pin shapes, since the configuration named no sources. Fed
at one point a bump, as the grid stage wrote them, ls-8 read 2.50% on VDD and
1.93% on VSS, most of it in the thin M9 around each point. The second M9
strap of each pair was missing, since straps 1.1 um apart are dropped. With
the pairs 6 um apart and each bump feeding its pair over its pad, the
configuration includes the feed points (``signoff/line_store.sources.toml``,
copied from the grid stage by ``make power-sources``).

``structure`` found 27 unread inputs, the bits of ``apb_pwdata`` that no
register field defines. They are listed under ``[[allow]]``, and the
interface specification says that such bits are ignored on writes and read
as 0.

``gatesim`` stopped every run at time 0 on the assertion
``expected_response`` of ``edge_fetch``. The gate simulation of the top runs
the partition's RTL from random and all-ones starts, and the assertions were
enabled whenever the partition's reset register read 0, which a start-up
value fakes before the real reset has come through its four registers. The
assertions now wait until reset has been high for four cycles in a row
(134e102), and the synthesized netlist is unchanged, byte for byte.

``record`` had no row of ``line_store``.

Failure of the whole run on ls-9
--------------------------------

``crossings`` failed one item::

    fail synchroniser/u_control_crossing.acknowledge_q: ... stage 1 of 2
    (u_registers.u_apply_acknowledge_sync.stage_q[0]) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[143],
    u_registers.u_apply_acknowledge_sync.stage_q[1]

Chain 143 ended on that first stage. Its data came from
``u_control_crossing.acknowledge_q`` through five buffers and an inverter,
and the stitch looked through three gates for the sources of a flop, so it did
not know it as a capture flop. Buffers and inverters no longer count as a
gate, which finds 403 capture flops in the top (was 396) and none in the
partition. Every other check that had finished on ls-9 passed (20 in all,
routing, LVS, gate simulation, power and IR drop among them), and ls-10 was
laid out from the floorplan. ``tile_column`` has one clock and no asynchronous input, so its
chains do not depend on that search, and its layout was not run again.

Whole run on ls-10
------------------

``signoff run signoff/line_store.toml --record`` on the layout of ls-10,
with the partition's views of route-4, gave SIGNOFF PASS with 29 checks
passed (recorded at 224da1e). The partition's own whole run on route-4 and
the RTL of 134e102 had given SIGNOFF PASS with 27 checks (recorded at
c13e622), which the top's ``levels`` check reads. Lines from the report::

    slack  setup/func/SS 0.036133 ns (at least 0), pipe2_pred_req_group[8] to u_column2/pred_req_group[8]
    ir     drop/VDD 1.0994 % (at most 1.5), 7.7 mV at u_column2 (671.226, 97.702)
    ir     drop/VSS 1.1434 % (at most 1.5), 8 mV at u_column0 (43.632, 97.629)
           note: static, with ideal supplies: VDD at the 1920 points of power.sources
    drc    note: the deck ran on 412 of the die's 2057 windows; --seed draws others
    clocks port_skew/func/SS/clk 0.028021 ns (at most 0.04715)
    SIGNOFF PASS line_store: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_column``
     - ``line_store``
   * - setup WNS / TNS at SS, ``func`` (ps)
     - +31.2 / 0
     - +36.1 / 0
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +7.9
     - +10.5
   * - global-route overflow (layers' capacity)
     - 0
     - 0
   * - gcell edges over the adjusted capacity
     - 432 (434 tracks)
     - 2,554 (3,411 tracks)
   * - router markers, DRC markers
     - 0, 0 (77 of 384 windows)
     - 0, 0 (412 of 2,057 windows)
   * - static IR drop, VDD / VSS
     - 0.38% / 0.36%
     - 1.10% / 1.14%
   * - power at TT
     - 66.6 mW
     - 308.4 mW
   * - placed cells, utilization
     - 42,585, 59.4%
     - 27,091 own, 80.6% of the top's rows
   * - coverage, lines / branches
     - 100% / 100%
     - 99.9% / 99.7%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The one line and branch that the top's testbench missed is the default arm
of the counter block's read decoder (``apb_registers.sv`` line 196), which a
read of 0x10C + 0x10n reaches. The ``apb`` run now reads 0x10C and expects 0
with ``apb_pslverr``, as the register table gives for an undecoded address.
``signoff run signoff/line_store.toml --only design,bench,coverage`` then
gave 773 of 773 lines and 330 of 330 branches.

Own checks on the signed-off layouts
------------------------------------

Every own check was run again on these layouts at 224da1e:

* ``make scan-shift``: 32 chains of ``tile_column`` (321 to 322 flops) and
  144 chains of ``line_store`` (294 to 452 flops, 15 inverted) shift, none
  fails.
* ``make reset-check-netlist``: no control output unknown after reset in
  either routed netlist (9 and 22 outputs).
* ``make flat-timing``: setup +18.0 ps at SS and hold +9.2 ps at FF in both
  modes, with TNS 0. The worst setup path crosses the partition boundary, and
  the worst hold path lies inside a partition, as in its own run.
* ``make clock-arrival``: 45,167 registers on ``clk``, mean 491.8 ps and
  skew 55.9 ps at SS (312.6 and 41.6 ps at FF). The top's mean lies between
  17.2 ps below and 2.7 ps above each partition's mean (limit 20 ps), and
  the farthest of 7,282 port registers is 29.3 ps from the mean (limit 30
  ps). The 466 registers of ``u_column0``'s edge fetch get no clock in
  ``func``, since the top ties that partition's edge response low.
* ``make measure``: partition utilization 59.4% (FAIL against 53%), channels
  at most 8.06 um, SLVT 1.5% of the top's cells and 0.2% of the
  partition's, IR drop at the partitions' pins 0.15% (VDD) and 0.43% (VSS),
  the partition's own 0.61% and 0.64%.
* ``make correlation``: fails on both levels (``runs/correlation.rst``).

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - level, draw
     - mutant
   * - ``tile_column``, control
     - ``response_buffer.sv`` line 49, ``write_pointer[1]`` stuck at 0 in the
       increment feeding ``write_held``
   * - ``tile_column``, control
     - ``filter_port.sv`` line 136, ``read`` stuck at 1 in
       ``ready_apart_from_macros``
   * - ``line_store``, all
     - ``edge_store.sv`` line 170, ``u_edge12.prefer_fetch_q`` stuck at 1
   * - ``line_store``, all
     - ``edge_write_port.sv`` line 43, bit 313 of ``u_column1``'s edge write
       FIFO input stuck at 1
   * - ``line_store``, control
     - ``filter_port.sv`` line 136, ``!read`` stuck at 0 in
       ``u_column1``'s ``ready_apart_from_macros``
   * - ``line_store``, control
     - ``status_snapshot.sv`` line 36, ``capture`` stuck at 1

No test shows them yet. Bit 313 of the edge write carries ``meta``, which no
port reads after an edge fetch, and the edge store's preference and the
snapshot's capture cycle change timing that the ports leave open.

Not checked and weaknesses
--------------------------

* The DRC deck runs on the windows that the command draws, about a fifth of
  each die. ``tile_column`` was also checked with seeds 2 to 5, and the top
  with seed 2.
* A run of the IR drop check alone (``--only ir``) while the partition's own
  whole run was being written counted each partition at 0 mW, with no note
  saying so. The whole run above read the partition's 66.63 mW.
* ``tile_column``'s layout was not run again after the change to the scan
  stitch, whose result for one clock and no asynchronous input is unchanged.
* The synthesis warns (FLOW-061) that the assertion enables have start
  values. Only assertions read them, and no cell is built for them.

Whole run on ls-11
------------------

The correlation figures of ls-10 showed the top's global route optimistic
by 14.4 ps at the median of its 200 worst endpoints, against the 10 ps setup
margin of its repairs. ls-11 repairs with 15 ps at every stage and was laid
out from the floorplan (79039ae). Its whole run with ``--record`` gave
SIGNOFF PASS with 29 checks passed (recorded at 7a73b78), and it is the
signed-off layout. The figures that differ from ls-10:

.. list-table::
   :header-rows: 1

   * - figure
     - ls-10
     - ls-11
   * - setup WNS at SS, sign-off (ps)
     - +36.1
     - +19.6
   * - hold at FF, sign-off (ps)
     - +10.5
     - +12.1
   * - setup at global route / final, flow (ps)
     - +23.2 / +15.5
     - +33.6 / +25.7
   * - global-route slack minus signed-off, median / largest (ps)
     - +14.4 / 46.6
     - +9.3 / 43.1
   * - placed cells of the top, SLVT share
     - 27,091, 1.5%
     - 28,385, 8.1%
   * - gcell edges over the adjusted capacity
     - 2,554
     - 2,726
   * - flat setup / hold over both levels (ps)
     - +18.0 / +9.2
     - +22.7 / +9.2
   * - farthest port register from the mean ``clk`` arrival over both levels, SS
     - 29.3 ps
     - 31.8 ps (FAIL, limit 30 ps)

The worst signed-off setup path is ``pipe2_pred_req_group[8]`` into
``u_column2`` in both layouts. In ls-11 the trunk reaches ``u_column2``'s
clock pin at 291 ps at SS against 265 to 275 ps for the other partitions,
which takes that input's budget down and puts one of ``u_column2``'s port
registers 31.8 ps from the mean over both levels. Within its own level every
port register stays within 18.0 ps of the mean (sign-off's port skew), and
the top's mean lies within 20 ps of each partition's (-9.3 to +17.3 ps).
IR drop (1.10% and 1.14%), coverage (100% and 100%), mutants (28 of 30, 18
of 20), power (308.4 mW) and the own checks of scan shift, reset and
measurements gave the figures of ls-10.

``tile_column``'s DRC was also run with seeds 2 to 5 (``signoff run
signoff/tile_column.toml --only drc --seed N``), four more draws of 77 of
its 384 windows, and ``line_store``'s on ls-11 with seed 2, another 412 of
its 2,057 windows, all with no marker.
