tile_column: second whole sign-off
==================================

The partition's layout after its ``status_*`` pins moved to the south edge
(route-3, layout scripts of commit eb7eee1) went through the whole sign-off
again, with the committed testbench and the read registers listed for the
random runs. The run took 65 minutes at 4 cores.

Every check passed except ``record``, because that run was made without
``--record`` and ``runs/signoff.csv`` had no row for the partition. The
first whole run failed on the apb run of a testbench in flux, which
stopped coverage, mutants and the gate-level runs, and on the register
comparison with the RTL. Both are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (route-1)
     - second run (route-3)
     - limit
   * - setup WNS, ``func``, SS
     - +35.4 ps
     - +39.4 ps
     - 0
   * - hold WNS, both modes, FF
     - +7.5 ps
     - +5.5 ps
     - 0
   * - clock skew / port registers
     - 25.9 / 16.0 ps
     - 28.4 / 17.0 ps
     - port registers 47.2 ps
   * - static IR drop
     - 0.50%
     - 0.41%
     - 1.5%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0
   * - placed cells, cell area
     - 43,249, 6,413 um2
     - 41,409, 6,317 um2
     - 48,000 cells
   * - utilization
     - 59.4%
     - 59.1%
     - 53% planned
   * - power on the workload run, TT
     - 66.7 mW
     - 66.5 mW
     - none

Lines from the report::

    coverage   lines pass 100 % (at least 90), 527 of 527 covered
    coverage   branches pass 100 % (at least 90), 226 of 226 covered
    mutants    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 2 set aside)
    mutants    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    rtl        registers pass 10303 of 10307 registers' next states proved equal to the RTL
    slack      setup/func/SS pass 0.039381 ns (at least 0), filter_rsp_ready to u_filter_read.u_response.spare[1].u_gate.u_cell/ENA
    ir         drop/VDD pass 0.41157 % (at most 1.5), 2.88 mV at clkbuf_leaf_8_clk
    record     run runs/signoff.csv has no row for tile_column: run once with --record, and commit it

The worst setup path runs from the ``filter_rsp_ready`` input into the
enable of a response-buffer clock gate, so the port budget of 495 ps and the
gate's early clock set the partition's margin.

Third run, with the record
--------------------------

The same layout and sources were run whole once more with ``--record`` at 8
cores (44 minutes). It gave the same figures and ``SIGNOFF PASS
tile_column: 27 passed``. That run wrote ``runs/signoff.csv``, which the
sign-off command generates and later runs compare against.
