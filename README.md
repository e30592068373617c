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
The layouts are those of commit 7a73b78: `tile_column` route-4 (flow of
c7b47b6) and `line_store` ls-11.

| item | target | measured | run |
|---|---|---|---|
| `tile_column` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | whole run, recorded at c13e622 |
| `line_store` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | whole run, recorded at 7a73b78 |
| cells per partition | about 24,000 (bar 48,000) | 28,873 synthesized at queue depth 2, 42,585 placed with the clock tree, hold and port buffers | `tile_column` whole run |
| top's own cells | about 14,000 (bar 28,000) | 11,142 synthesized, 28,385 placed | `line_store` whole run |
| cells over both levels | about 110,000 placed | 198,725 placed (4 x 42,585 + 28,385) with clock trees, hold and port buffers; 126,280 logic cells synthesized | whole runs |
| SRAM macros | 50 | 50 (11 per partition, 6 in the top) | synthesis |
| one CTU's 32 groups on an uncontended port | 32 cycles | 32 | testbench workload run |
| setup at SS, `func` | WNS >= 0 | `tile_column` +31.2 ps, `line_store` +19.6 ps, flat over both levels +22.7 ps | whole runs; flat timing |
| hold at FF, both modes | >= 0 | `tile_column` +7.9 ps, `line_store` +12.1 ps, flat +9.2 ps | same |
| global-route overflow | none | none against the layers' capacity; 432 (`tile_column`) and 2,726 (`line_store`) gcell edges over the capacity that the layer adjustments leave | route logs |
| DRC, LVS | clean | 0 markers on the windows that the deck ran (77 of 384 in each of five draws, and 412 of 2,057 in each of two), LVS passes | whole runs; drc with further seeds |
| static IR drop | 1.5% a level | `tile_column` 0.38%, `line_store` 1.14% at the bump pads with the partitions' power | whole runs |
| `clk` port registers from the mean arrival | 30 ps | 16.0 ps in the partition; over both levels 31.8 ps at SS (open) and 18.1 ps at FF (sign-off's port skew: 16.0 and 18.0 ps against 47.2 ps) | clock arrival; whole runs |
| top's registers against each partition's, mean `clk` arrival | 20 ps | -9.3 to +17.3 ps at SS | clock arrival |
| partition utilization | 53% | 59.4% (open) | measurements |
| channels | at most 12 um | 8.06 um at most between partitions and edge stores, 6.05 um north and south | measurements |
| SLVT share | at most 35% | 8.1% of the top's cells, 0.2% of the partition's | measurements |
| scan chains | at most 500 flops | 176 chains of 294 to 452 flops, all shift | scan shift |
| coverage | 90% of lines and branches | 100% and 100% on both levels | whole runs |
| testbench mutants | 26 of 30, 14 of 20 in control | `tile_column` 30 and 18, `line_store` 28 and 18 | whole runs |
| power | none set | `tile_column` 66.6 mW, `line_store` 308.4 mW with the partitions, at TT | whole runs |

## Status

Both levels are signed off: each whole run of the sign-off command gave
SIGNOFF PASS on the layouts of commit 7a73b78 (`tile_column` recorded at
c13e622, `line_store` at 7a73b78; `runs/line_store_signoff_1.rst`). Own
checks beside the command cover what it leaves out. Those that miss their
limits are listed in `signoff/pending` and below.

RTL freeze is declared at commit 134e102. Later RTL changes need a reason
from a report, a review or a failing test.

Closed:

* the specification, the interface and the review table of the plan in
  `doc/`, with the partition port budgets derived from the top's,
* the Murphi models of the ordering rules (`make model`, both under five
  minutes; see `model/README.rst`),
* the RTL of both levels at full size with all 50 macros, the write queue
  depth set to 2 from the synthesized cell counts, and RTL freeze,
* the testbench with its reference model, 12 runs that pass in Verilator and
  in the four-state simulator,
* both levels laid out to GDS: scan chains stitched by location after global
  placement, clock trees with the macros on the register tree and the top's
  registers balanced to the partitions, routing with no router marker,
  fill, the GDS merged with KLayout, and the partition's LEF and per-corner
  Liberty, each view written in a session of its own,
* the power grid of the top fed at bump pads every 40 um on pairs of M9
  straps,
* the whole sign-off of both levels,
* own checks over both levels, each seen to fail on bad inputs: the scan
  shift through all 176 chains (`runs/scan_shift.rst`), the four-state
  reset check of every control output on the RTL and the routed netlists
  (`runs/reset_four_state.rst`), flat timing of the top with the four
  partition copies in gates and the clock arrival over both levels
  (`runs/flat_timing.rst`), the utilization, channels, SLVT share and IR drop
  split (`runs/measurements.rst`), the outlines at 53% (`runs/outlines.rst`)
  and the correlation figures (`runs/correlation.rst`),
* CI (`make ci`), with coverage since RTL freeze.

Open:

* The partition's utilization is 59.4% against the plan's 53%, since the
  partition holds about 4,900 cells more than the size aim of 24,000 even at
  the smallest queue depth. At 53% the same cells need a 265 x 152 um
  partition and a 1,326 x 164 um top (`runs/outlines.rst`). No layout has
  been made at that size.
* The global-route estimates miss their correlation limits on both levels
  (`runs/correlation.rst`). Wire capacitance on M2 and M3 reads up to 27%
  high, since global routing counts a whole gcell for each short wire. The
  largest setup difference over the 200 worst endpoints is 47.5 ps
  (`tile_column`) and 43.1 ps (`line_store`) against 30 ps, with medians of
  16.9 and 9.3 ps. The top now repairs with a setup margin of 15 ps from
  these figures; the partition keeps 10 ps, since its global route is
  pessimistic at the median.
* Over both levels, one port register of `u_column2` lies 31.8 ps from the
  mean `clk` arrival at SS (limit 30 ps), because the top's trunk reaches
  `u_column2` up to 26 ps after the other partitions. Within its own level
  each port register is at most 18.0 ps from that level's mean.
* The design has 198,725 placed cells against the plan's 110,000 or so,
  since each partition is above its size aim and the clock trees, hold and
  port buffers add about 47% to the synthesized cells.
* The sign-off DRC deck runs on the windows it draws, a fifth of each die.
  `tile_column` was also checked with four more draws (seeds 2 to 5) and
  `line_store` with one (seed 2), all without a marker; other windows were
  not checked.
* Six mutants survive, two in the control draw of `tile_column` and two in
  each draw of `line_store`, with no test yet that shows them at the ports
  (`runs/line_store_signoff_1.rst`). The bars are met.

Each figure in the table names its run; the records in `runs/` give the
commit of each.

## Building

The build needs the installed ASAP7 platform of the OpenROAD flow
(`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys, Verilator, KLayout,
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design description, testbench, coverage and mutants on both levels, the testbench in the four-state simulator, the reset check and its test, `tile_column` through placement with its checks, equivalence of the placed netlist, and early sign-off of both levels |
| `make bench` | the testbench runs in Verilator (`make bench-four-state` in the four-state simulator) |
| `make model` | the Murphi models of the ordering rules (needs Debian's `rumur`) |
| `make synth` | synthesis of both levels |
| `make tile_column-place`, `make line_store-place` | layout through detailed placement |
| `make tile_column-check`, `make line_store-check` | the floorplan and scan check of a placed level |
| `make gds` | both levels to GDS |
| `make signoff` | both levels to GDS, the whole sign-off of each (`build/signoff/LEVEL_full`), then the own checks below |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, parasitics and constraints of each level in `build/handoff` |
| `make scan-shift`, `make reset-check`, `make reset-check-netlist` | scan shift through every chain, and the four-state reset check on the RTL and the routed netlists |
| `make flat-timing`, `make clock-arrival` | flat timing of the top with the partitions in gates, and the clock arrival over both levels |
| `make correlation`, `make measure` | the correlation figures, and the utilization, channels, SLVT share and IR drop split |
| `make power-sources` | copies the top's bump feed points from its grid stage into the sign-off configuration |

Each own check has a test on bad inputs (`make scan-shift-test`,
`reset-check-test`, `flat-timing-test`, `correlation-test`, `measure-test`).

`.ci/run` installs what CI needs and calls `make ci`.
