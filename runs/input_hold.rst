Input hold margin from flat timing
==================================

Every input of ``tile_column`` has a budget with a minimum of 0 ps from the
mean clock arrival at its registers. In the top, the clock reaches the
partition's registers through the trunk and the partition's tree, while the
logic that drives the input hangs on the top's own tree, and the early and
late derates of those unshared clock paths take hold from the partition's
input paths. The partition's hold repair therefore keeps its inputs a
margin past their budget. Release 1.2 set it to 30 ps from the top's
sign-off on the partition's timing view. This record derives it from flat
timing at FF with the partitions in gates.

Method
------

``make input-hold`` runs ``scripts/input_hold.tcl`` twice. In the partition
alone (its final database, parasitics and own constraints at FF, ``func``),
it takes for each input port the worst hold slack at the loads of the
port's net. In flat timing of the top with all four copies in gates, it
takes the same at the same leaf pins in each copy, together with the delay
of any hold cell of the top on that worst path. ``scripts/input_hold.py``
then gives each input's loss: the partition's own slack less the flat slack
without the top's hold cells. The derived margin is the largest loss, plus
the amount by which the flow's finished-layout hold (``hold_wns_ff_ps`` of
the final report) reads better than the partition session's worst input,
plus the amount by which it reads better than sign-off's hold at FF. The
target fails if the derived margin exceeds the margin that the layout was
built with, and ``make input-hold-test`` checks that a cut or unparsed
table, a missing table and a margin below the derived one each fail.

Built without a margin (trial r1)
---------------------------------

Both levels were built with the margin at 0 (trial r1 of the record Area and
power recovery, trials of release 1.3). The tables below are per input
group over the four copies. "Bare" is the flat slack less the top's hold
cells, "top cells" counts inputs with a hold cell of the top in front.

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - largest loss (ps)
     - median loss (ps)
     - flat slack, least (ps)
     - bare, least (ps)
     - top cells
   * - recon
     - 1,440
     - 12.1
     - 3.5
     - 40.5
     - -3.5
     - 1,079
   * - pred
     - 84
     - 13.6
     - 5.4
     - 25.5
     - 3.0
     - 63
   * - filter
     - 576
     - 14.5
     - 3.3
     - 19.8
     - -0.2
     - 401
   * - edge
     - 1,299
     - -7.1
     - -25.1
     - 16.5
     - 12.2
     - 77
   * - cfg
     - 8
     - -19.5
     - -42.0
     - 41.8
     - 32.3
     - 1
   * - rst
     - 4
     - -47.0
     - -120.4
     - 62.4
     - 62.4
     - 0
   * - scan
     - 126
     - 10.2
     - 5.4
     - 38.0
     - -8.6
     - 62

The largest loss was 14.5 ps, at ``u_column0/filter_rsp_ready``. The
partition session read its worst input at -1.9 ps where the flow read the
finished layout at +3.6 ps, 5.5 ps apart, and no sign-off ran on this
layout. That gives 14.5 + 5.5 = 20 ps. Without the margin the top itself
padded 1,543 of the pipe and filter inputs and 62 scan inputs, and its
setup at SS fell to +9.0 ps on pipe inputs of ``u_column0`` that carry those
cells. The edge, configuration and reset inputs lose nothing: they come from
registers beside the partition over real wire, and read at least 7 ps
better flat than alone.

Built with 20 ps (trial r3)
---------------------------

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - largest loss (ps)
     - median loss (ps)
     - flat slack, least (ps)
     - top cells
   * - recon
     - 1,440
     - 13.2
     - 9.1
     - 23.7
     - 0
   * - pred
     - 84
     - 14.2
     - 9.2
     - 26.5
     - 0
   * - filter
     - 576
     - 14.7
     - 9.5
     - 21.6
     - 0
   * - edge
     - 1,299
     - -11.8
     - -33.3
     - 49.4
     - 0
   * - scan
     - 126
     - 10.1
     - 9.0
     - 23.9
     - 8

The loss stays at most 14.7 ps with the margin in place, so it comes from
the clock paths and not from the padding, and the top pads none of the
pipe and filter inputs. Every partition input holds at least 21.6 ps in
flat timing. The margin of 15 ps was tried as well (trial r4a): it saved 87
hold cells and the partition's setup fell by 30 ps on that layout, so 20 ps
stays.

The release run of release 1.3 runs ``make input-hold`` on the released
layouts with sign-off's hold of the partition (record Release 1.3).
