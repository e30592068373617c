line_store to GDS
=================

The top was taken from placement through the clock tree, routing, fill and
the GDS merge on the abstract of the routed partition (route-1), at 8
threads. Five runs on 20 December decided the present flow. Each row gives
the router's markers after detailed routing and the final setup slack at SS.

.. list-table::
   :header-rows: 1

   * - run
     - markers
     - setup WNS SS (ps)
     - hold FF (ps)
     - cause and fix
   * - ls-1
     - 7,267
     - not read
     - not read
     - 4,700 shorts at the partitions' south edges. The abstract covered
       each layer over its bounding box, which the grid's via stacks on the
       south rail push 23 nm below the die, over the pins. The blockages now
       end at the die, and the supply shapes outside it are blockages of
       their own.
   * - ls-2
     - 1,219
     - not read
     - not read
     - All in the north margin over ``u_column1``, where the top's APB,
       snapshot and status registers (about 1,200 flops) sat at 40 to 50%
       density beside the pipe ports. Lower placement density made it worse
       (0.35 gave 5,219 markers, 0.45 gave 5,097). The partition's
       ``status_*`` pins moved to its south edge, and those registers
       followed to the south margin.
   * - ls-3
     - 53
     - not read
     - not read
     - M5 spacing faults and M6 shorts between the top's wires and the
       partition's blockage, at pins right beside the partition's M5 straps.
       North and south pins now keep 0.15 um from the straps.
   * - ls-4
     - 0
     - -5.9
     - +10.9
     - The worst paths are pipe and filter inputs into the partitions,
       which carry hold cells.
   * - ls-5
     - 0
     - +0.2
     - +8.3
     - Timing repair after detailed routing.

In ls-5 the mean clock arrival at the top's registers is 452 ps at SS and
289 ps at FF, with a spread of 44.6 ps and 41.6 ps, and the port registers
lie within 2.9 ps of the mean. The partition's model asks about 120 ps of
hold after its clock pin at FF on those inputs, and the top's deeper tree
loses about 28 ps to the early and late derates against it, so the inputs
into the partitions stay the tightest paths. A hold margin of 3 ps in place
of 8 gave -2.1 ps of setup, which is within the noise of the repair.

The partition moved its ``status_*`` pins for ls-2. Its own layout after
that change (route-3) routed with no marker, +29.7 ps of setup at SS and
+8.3 ps of hold at FF.

Not run yet on this layout: the whole sign-off of ``line_store``, flat timing
across the hierarchy, and the IR drop of the two levels together.

Sign-off of the layout and timing
---------------------------------

The ls-5 layout went through the sign-off command's timing and layout groups
(``signoff run signoff/line_store.toml --only timing,layout``), with the
partition's abstract and its per-corner views. Placement, macros, the grid,
routing, power, IR drop (0.58% against 1.5%), corners, parasitics, clocks,
the electrical checks and the constraint checks passed. Setup failed on two
endpoints::

    slack  setup/func/SS -0.005039 ns (at least 0), filter1_req_valid to u_column1/filter_req_valid; 2 of 14502 endpoints miss, by 0.008319 ns in all

Hold at FF was +10.4 ps. The two misses are the pipe and filter inputs into
the partitions described above, where hold cells meet the early and late
derates of the top's deeper tree. DRC, LVS and the function checks were not
part of that run.
