Four-state reset check
======================

This run checks that no control output of ``tile_column`` or ``line_store``
is unknown after reset. The testbench ``reset_check_tb`` runs each level in
the four-state simulator, where every register and macro word starts at X.
The inputs are held at idle values, both resets are applied from time 0 and
released, and each control output is sampled at every falling edge of its own
clock. The results below come from ``make reset-check``,
``make reset-check-test`` and ``make reset-check-netlist`` at commit e3ffec0.

Set-up
------

The idle inputs are the ones a quiet neighbor would drive. Every request
valid is low, every response ready is high, ``apb_psel`` and ``apb_penable``
are low, ``scan_en`` is low, and all data, group and count inputs are 0. On
``tile_column`` the configuration inputs take their reset values
(``cfg_enable`` 1, ``cfg_clear_errors`` 0), the edge readies are high,
``edge_rsp_valid`` is low and both ``edge_*_present`` inputs are 1.

``rst_n`` rises a quarter period after rising edge 64 of ``clk``, and
``presetn`` 2.5 ns after rising edge 8 of ``pclk``, about 18 ns later. The
main domain therefore leaves reset while the APB domain is still in it, and
the crossings between them are exercised from both sides of a release.

The Resets section of the Line store interface says that a reset takes effect
at most 4 cycles after ``rst_n`` falls, and that from then on every ready and
every response valid of the main domain is low. We take 4 cycles as the
delay in both directions and in both domains. The readies, the response
valids and ``apb_pready`` must be 0 from cycle 4 of the hold until the
release, and every control output must be known (neither X nor Z) from
cycle 4 after release for 400 ``clk`` cycles and 200 ``pclk`` cycles. The
interface gives no count for ``presetn``. Its synchronizer has two stages,
so 4 ``pclk`` cycles leave margin. Outputs whose value in reset the interface
does not give (the edge valids, ``status_error`` and ``apb_pslverr``) are
checked after release only.

Outputs checked
---------------

.. list-table::
   :header-rows: 1

   * - level
     - outputs on ``clk``
     - outputs on ``pclk``
     - low in reset
     - cycles checked in reset
     - cycles checked after release
   * - ``tile_column``
     - ``recon_ready``, ``pred_req_ready``, ``pred_rsp_valid``,
       ``filter_req_ready``, ``filter_rsp_valid``, ``edge_wr_valid``,
       ``edge_rd_valid``, ``status_error[1:0]`` (9 bits)
     - none
     - the first 5
     - 60 (4 to 63)
     - 400 (4 to 403)
   * - ``line_store``
     - ``pipe<n>_recon_ready``, ``pipe<n>_pred_req_ready``,
       ``pipe<n>_pred_rsp_valid``, ``filter<n>_req_ready``,
       ``filter<n>_rsp_valid`` for the four columns (20)
     - ``apb_pready``, ``apb_pslverr``
     - 21, all but ``apb_pslverr``
     - 60 on ``clk``, 4 on ``pclk`` (4 to 7)
     - 400 on ``clk``, 200 on ``pclk``

The data buses, ``apb_prdata``, the status counters, ``scan_out`` and the
sideband outputs of the edge ports (``edge_wr_filter``, ``edge_wr_last``,
``edge_rd_last`` and the groups) are not checked.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - design
     - ``tile_column``
     - ``line_store``
     - time
   * - ``reset-check``
     - RTL as the design descriptions list it, with the SRAM models
     - PASS
     - PASS
     - 5.0 s for both levels from an empty build folder
   * - ``reset-check-netlist``
     - routed netlists, kit cell models, no timing
     - PASS
     - PASS
     - 14.0 s for both levels
   * - ``reset-check-test``
     - RTL with ``response_buffer`` without reset of its stored count
     - check fails, 2 of 9 outputs
     - check fails, 8 of 22 outputs
     - 5.6 s for both levels and both bad inputs

Lines from the logs::

    RESET CHECK PASS tile_column: 9 control outputs known from cycle 4 after release for 400 clk cycles, 5 of them low in reset
    RESET CHECK PASS line_store: 22 control outputs known from cycle 4 after release for 400 clk and 200 pclk cycles, 21 of them low in reset

On the RTL of ``line_store`` a probe that printed the outputs every cycle
(not kept) showed every ``clk`` output unknown up to cycle 3 of the hold and
0 from cycle 4, which is exactly the bound of the interface. ``apb_pready``
is 0 from ``pclk`` cycle 2. In the routed netlist of ``tile_column`` the
readies and response valids are already 0 at cycle 1, because they are
cleared straight from the reset pin.

Bad input
---------

With the stored count of ``response_buffer`` left without reset, the
response valid of every read port stays unknown after release, and the check
fails on exactly those outputs::

    FAIL pred_rsp_valid: unknown at 400 of 400 cycles after release, first x at cycle 4
    FAIL filter_rsp_valid: unknown at 400 of 400 cycles after release, first x at cycle 4
    RESET CHECK FAIL tile_column: 2 of 9 control outputs

At ``line_store`` the same eight lines appear for the four columns, first at
cycle 5, because the top registers the synchronized reset once more before
the partitions. The in-reset check does not fire, because the valids are
cleared from the reset pin and not from the count. The test also runs the
check without ``response_buffer`` at all. That run stops at compilation with
exit 1 and is judged a failure, as a check that cannot run must be.

What was not run
----------------

The netlists are those of the layouts route-4 (``tile_column``) and ls-8
(``line_store``) as they stood at commit e3ffec0. They run without SDF
timing, and the kit's RVT cell models stand in for the LVT and SLVT cells
under their names. The netlist target depends on the netlists as make
targets, so an out-of-date layout is run first. This run was made with
``make -o`` on both netlists so that no layout ran. The bad input was run on
the RTL only. A reset that falls in the middle of traffic is left to the
``main_reset`` and ``apb`` tests of the main testbench. The three targets are
not yet steps of ``make ci``.
