# Line store

The line store keeps the neighbor data that an HEVC/VVC tile-column decoder
needs from the CTU row above and from the CTU to the left. Four
reconstruction pipes write it on the north edge and read it back for
prediction, and their deblocking and SAO filters read and update it on the
south edge. One hardened partition, `tile_column`, serves each pipe and is
placed four times under the top, `line_store`, which adds the APB registers
and three edge stores that carry each tile's right-edge column to the tile on
its east. The block runs at 1.06 GHz (`clk`, 943 ps) on ASAP7, with APB on
`pclk` at 10 ns, in a 1,210 x 164 um strip with 50 SRAM macros.

![line_store routed](doc/images/line_store_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
Timing is setup at SS and hold at FF, with 5% derate and 28 ps uncertainty.

| item | target | measured | run |
|---|---|---|---|
| cells per partition | about 24,000 (bar 48,000) | 28,884 synthesized at queue depth 2, 41,409 placed with the clock tree, hold and port buffers | queue depth (9aba725), recorded sign-off |
| top's own cells | about 14,000 (bar 28,000) | 11,162 synthesized | queue depth |
| SRAM macros | 50 | 50 (11 per partition, 6 in the top) | synthesis |
| write queue depth | 2 to 6, nearest 24,000 cells | 2 | queue depth |
| partition utilization | 53% | 59.1% | recorded sign-off (7046d05) |
| one CTU's 32 groups on an uncontended port | 32 cycles | 32 | testbench workload run |
| `tile_column` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | recorded sign-off (7046d05) |
| `tile_column` setup at SS, `func` | WNS >= 0 at sign-off | +39.4 ps routed and extracted | same |
| `tile_column` hold at FF, both modes | >= 0 | +5.5 ps | same |
| `tile_column` port registers from the mean clock arrival | 30 ps (sign-off bar 47.2 ps) | 17.0 ps (skew 28.4 ps) | same |
| `tile_column` DRC, LVS | clean | 0 markers, LVS passes | same |
| `tile_column` static IR drop | 1.5% | 0.41% | same |
| `tile_column` coverage | 90% of lines and branches | 100% and 100% | same |
| `tile_column` SLVT share | 35% | 2.1% placed | place-2 at depth 2 |
| `line_store` setup at SS, placed | WNS >= -47 ps | +94.2 ps (abstract of the depth-4 partition) | line_store place-2 |
| `line_store` routed, setup at SS and hold at FF | >= 0 | -5.0 ps on 2 of 14,502 endpoints (TNS -8.3 ps) and +10.4 ps in the sign-off's timing group; 0 router markers | ls-5 (eb7eee1) |
| `line_store` static IR drop | 1.5% | 0.58% | same |
| testbench mutants | 26 of 30, 14 of 20 in control | `tile_column` 30 and 18, `line_store` 28 and 18 | sign-off mutant check |

## Status

The partition `tile_column` is signed off: its whole sign-off run gave
SIGNOFF PASS on commit 7046d05 (`runs/tile_column_signoff_2.rst`). The top
`line_store` is not signed off yet, so the design as a whole is not. Commit
c7b47b6 later changed the partition's hold repair on its inputs, for the
top's sake, and the partition has not been through the sign-off again since.

Closed:

* the specification, the interface and the review table of the plan in
  `doc/`, with the partition port budgets derived from the top's,
* the Murphi models of the ordering rules (`make model`, both under five
  minutes; see `model/README.rst`),
* the RTL of both levels at full size with all 50 macros, and the write
  queue depth set to 2 from the synthesized cell counts,
* the testbench with its reference model, 12 runs that pass in Verilator and
  in the four-state simulator, and the sign-off mutant check on both levels,
* the constraints of both levels by mode, the generated technology set-up,
  synthesis, and placement of both levels with placed WNS of +89.4 ps
  (`tile_column`) and +94.2 ps (`line_store`),
* CI (`make ci`): the sign-off checks of lock, design description, testbench
  and mutants on both levels, the testbench in the four-state simulator, the
  `tile_column` flow through placement with its stage checks, the floorplan
  check and its test on bad layouts, the equivalence proof of the placed
  netlist against the RTL, and the early sign-off of both levels,
* `tile_column` routed to GDS with its LEF and per-corner Liberty, and
  signed off.

Open:

* `line_store` has been routed to GDS with no router marker (commit
  eb7eee1). The sign-off's timing and layout groups pass but for two
  partition inputs that miss setup by 5 ps. DRC, LVS and the function
  checks of the top have not been run, nor the whole sign-off.
* Partition utilization is 59%, above the plan's 53%, because the partition
  has about 4,900 cells more than the size aim of 24,000 even at the
  smallest queue depth. The die width is fixed, so the core stays at
  236 x 152 um (see `runs/tile_column_placement.rst`).
* The scan shift simulation through every chain, the four-state check that
  no control output is unknown after reset, flat timing across the
  hierarchy, the RC and slack correlation figures and coverage in CI are not
  done yet, and RTL freeze is not declared.

Each figure in the table names its run; the records in `runs/` give the
commit of each.

## Building

The build needs the installed ASAP7 platform of the OpenROAD flow
(`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys, Verilator, KLayout,
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design description, testbench and mutants on both levels, `tile_column` through placement with its checks, equivalence of the placed netlist, and early sign-off of both levels |
| `make bench` | the testbench runs in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | the Murphi models of the ordering rules (needs Debian's `rumur`) |
| `make synth` | synthesis of both levels |
| `make tile_column-place`, `make line_store-place` | layout through detailed placement |
| `make tile_column-check`, `make line_store-check` | the floorplan and scan check of a placed level |

`.ci/run` installs what CI needs and calls `make ci`.
