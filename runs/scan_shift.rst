Scan shift of both levels
=========================

This run shifts a pattern through every scan chain of the routed netlists of
``tile_column`` (32 chains) and ``line_store`` (144 chains) in the four-state
simulator. Each chain's expected length and inversion come from the netlist
itself, and the simulation must reproduce them exactly. The figures below come
from ``make scan-shift`` and ``make scan-shift-test`` at commit d687b2f, on
these netlists:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - written
     - sha256 (first 16)
     - layout
   * - ``tile_column``
     - ``build/tile_column/final.v``
     - 20 December, 22:42
     - ``7e913e30477abb73``
     - flow of c7b47b6
   * - ``line_store``
     - ``build/line_store/final.v``
     - 21 December, 01:34
     - ``9dcd81fb773f7266``
     - flow of c7b47b6, with a change of the top's power grid script
       (``flow/line_store/grid.tcl``) that was not committed yet

Method
------

The trace starts at each ``scan_out`` bit and walks back through the driver
of each net. A scan flop's ``QN`` adds one to the length and one inversion,
and the walk goes on from its ``SI``. Buffers pass through, and inverters add
an inversion. At the top, a partition's ``scan_out[j]`` adds the length and
inversion of that partition's chain ``j`` and the walk goes on from its
``scan_in[j]``. A chain passes the trace only when it ends at the
``scan_in`` bit of its own index, holds 1 to 500 flops, shares none with
another chain and has all its flops clocked from one port, and every scan
flop of the netlist must lie on a chain. A flop's clock is followed back
through buffers, inverters and clock gates to the port, so the trace checks
the clock but not its edge. Any other cell on the way fails the trace, and
so does a text that the reader can't parse.

The bench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` at 1, ``rst_n`` and
``presetn`` at 1 and every other input at 0, and runs ``clk`` and ``pclk``
from one 10 ns clock, which is the period of the shift constraints. Each
cycle it sets ``scan_in`` after the falling edge and writes ``scan_out`` to
a file just before the rising edge. Every flop and macro word starts at X.
Each chain gets its own 56-bit pattern, followed by ones:

* 16 alternating bits, with a phase set by the chain's parity,
* 32 bits with a single one at position 4 + (chain mod 24),
* the chain index in 8 bits.

The run is as long as the longest chain plus the pattern plus 16 cycles, so
every chain shifts out its whole pattern and some fill. A chain of length
``L`` passes when ``scan_out`` equals its stimulus delayed by ``L`` cycles,
inverted where the trace says so, in every cycle from ``L`` to the end. The
verdict also searches for the delay and inversion that would match, and
reports that as the measured length. Since the walking one and the index
differ between chains, a chain fed from another chain's input can't match.

The cells are the kit's Verilog models, without their specify blocks. The
kit has RVT models only, so the LVT and SLVT cells are copies under their own
names, made at run time. In these copies each flop and latch output has a
delay of 50 ps, because with zero-delay cells the language leaves open
whether a flop on a deeper clock branch sees its neighbor's old or new
value. The clock gates are the kit's ICG models, which pass the clock while
their test input is high. The SRAM macros run as ``models/*.sv``, and at the
top the four columns run as ``build/tile_column/final.v``, so the partition
chains shift through the top's gates as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - length min / max
     - inverted chains
     - buffers / inverters between flops
     - shift cycles
     - time (``make``, 4 threads)
     - result
   * - ``tile_column``
     - 32
     - 10,303
     - 321 / 322
     - 1 (chain 6)
     - 2,897 / 180
     - 394
     - 13.4 s, 250 MB
     - 32 passed
   * - ``line_store``
     - 144
     - 46,085 (4,873 of the top's own)
     - 294 / 452
     - 15
     - 1,520 / 0 at the top
     - 524
     - 20.6 s, 690 MB
     - 144 passed

Most of the time goes to reading the netlists, and the times vary by a few
seconds with the load of the machine. The simulation itself took 0.9 s for
``tile_column`` and 2.3 s for ``line_store``. Every inversion comes
from an odd number of flops, because the inverters on the chains come in
pairs.

.. list-table:: Chains of ``line_store``
   :header-rows: 1

   * - chains
     - clock
     - length
     - inverted
   * - 0 to 127 (column n has 32n to 32n + 31)
     - ``clk``
     - 322, and 321 for 6, 38, 70 and 102 (chain 6 of each column)
     - 6, 38, 70 and 102
   * - 128 to 142
     - ``clk``
     - 295, and 294 for 131, 135, 139 and 142
     - the 11 chains of 295
   * - 143
     - ``pclk``
     - 452
     - no

The report lines look like this (``build/scan/line_store/report.txt``)::

  chain clock length inverted buffers     measured  verdict
      6   clk    321      yes       2      321 inv  pass
    142   clk    294       no      40          294  pass
    143  pclk    452       no      85          452  pass

  scan shift line_store: 144 chains, 46085 flops, lengths 294 to 452, 15 inverted, 144 passed, 0 failed

Bad inputs
----------

``make scan-shift-test`` makes eight bad cases from the partition's netlist
(Bad netlists for the scan shift check, in ``tests/cases/scan_bad``) and
passes only when the check fails on each of them, at the place that the
case expects. It passed, 8 of 8, in 69 s.

.. list-table::
   :header-rows: 1

   * - case
     - what the check printed
   * - cut
     - ``scan trace: chain 5: net 1'b0 has no driver`` and
       ``161 of 10303 scan flops are on no chain``
   * - swap
     - ``scan trace: chain 9: reaches input scan_in[20]`` and
       ``chain 20: reaches input scan_in[9]``
   * - two_clocks
     - ``scan trace: chain 22: flops on clk, edge_rsp_valid``
   * - clock
     - ``scan trace: chain 26: flops on 1'b0, clk``
   * - enable
     - ``13 clk 322 no 171 none FAIL from cycle 322, scan_out x``
   * - falling_edge
     - ``17 clk 322 no 198 321 FAIL from cycle 322, scan_out 0``
   * - unknown_pin
     - ``scan judge: the simulation ended with status 1``
   * - missing
     - ``scan prepare: netlist build/scan/bad/missing/final.v is missing``

In the two simulated cases the other 31 chains passed. The falling-edge flop
shifts together with the flop before it, so its chain read one cycle short
with known values.

What was not checked
--------------------

Only the shift was simulated. Capture with ``scan_en`` low, the scan
constraints' timing and the hold of the chains at real delays are outside
this run. ``clk`` and ``pclk`` rose together, and clocks run apart were not
simulated. The partition netlist used at the top is the one in
``build/tile_column``, and whether it matches the abstract that the top was
laid out with is not checked here. The run was not repeated in Verilator.
