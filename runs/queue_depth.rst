Queue depth
===========

The write queue's depth is set within 2 to 6 to come nearest 24,000 cells
per partition. Every allowed depth is above that, so the depth is 2. Each
figure below is from ``make synth-tile_column`` at SS with ideal clocks.
"Old" is the queue of commit 7ecf085, "new" the queue of commit 9b848d9.

.. list-table::
   :header-rows: 1

   * - depth
     - queue
     - cells
     - flops
     - clock gates
     - SLVT
     - worst slack (ps)
     - ``ctu_port_cycles``
   * - 4
     - old
     - 31,659
     - 10,985
     - 35
     - 11.4%
     - +74.0
     - 32
   * - 3
     - old
     - 30,542
     - 10,605
     - 34
     - 10.5%
     - +111.7
     - not run
   * - 2
     - old
     - 28,336
     - 10,229
     - 33
     - 7.7%
     - +65.2
     - 60
   * - 4
     - new
     - 31,724
     - 10,987
     - 35
     - 7.5%
     - -33.7
     - not run
   * - 3
     - new
     - 30,839
     - 10,607
     - 34
     - 7.0%
     - +64.5
     - not run
   * - 2
     - new, commit 9aba725
     - 28,884
     - 10,303
     - 33
     - 10.0%
     - +114.7
     - 32

At depth 2 the old queue missed the port rate. A CTU's 32 groups took 60
cycles in the workload run, because a slot stayed busy for four cycles from
push to retirement. The new queue makes a write that finds both pending bits
clear a retire candidate in the cycle it is pushed, so it can retire in the
next cycle. That brought the figure back to 32, which is the limit.

A queue entry costs about 1,100 cells, close to the plan's thousand. Depths
5 and 6 were not synthesized, because they can only move further from the
aim. The worst slack moves by tens of picoseconds between runs of nearly the
same RTL (from +47 to +124 ps at depth 2), so the slack column says little
about the depth. The final depth-2 netlist proves equal to its RTL
(``make equivalence-tile_column``, which passes).

The partition stays about 4,900 cells above the aim of 24,000. The reasons
are in the record of the first synthesis.
