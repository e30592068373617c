# Line store

The line store keeps the neighbor data that an HEVC/VVC tile-column decoder
needs from the CTU row above and from the CTU to the left. Four
reconstruction pipes write it on the north edge and read it back for
prediction, and their deblocking and SAO filters read and update it on the
south edge. One hardened partition, `tile_column`, serves each pipe and is
placed four times under the top, `line_store`, which adds the APB registers
and three edge stores that carry each tile's right-edge column to the tile on
its east. The block runs at 1.06 GHz (`clk`, 943 ps) on ASAP7, with APB on
`pclk` at 10 ns, in a 1,326 x 164 um strip with 50 SRAM macros.

![line_store routed](doc/images/line_store_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the notes for chip integration in `doc/integration.rst`. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each
one runs are listed in `tools/README.rst`.

## Targets and results

Every figure comes from the release run of release 1.4, which built commit
9a00f5b from a new clone with an empty `build/` (`make signoff
SIGNOFF_ARGS=--record THREADS=8`, `make handoff`, then `signoff run
signoff/LEVEL.toml --release` on each level; `runs/release_1_4.rst`, which
also gives release 1.3's figures beside them). Timing is setup at SS and
hold at FF, with 5% derate and 28 ps uncertainty.

| item | target | measured |
|---|---|---|
| `tile_column` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; with the release bars 28 |
| `line_store` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with the release bars 29 |
| setup at SS, `func` | WNS >= 0 | `tile_column` +30.6 ps, `line_store` +38.3 ps, flat over both levels +7.7 ps; TNS 0 |
| hold at FF, `func` and `shift` | >= 0 | `tile_column` +10.6 ps, `line_store` +9.0 ps, flat +10.6 ps |
| partition utilization | 53%, within 1 point | 52.53% |
| die area | 39,700 to 40,900 um2; 214,000 to 222,100 um2 | 40,280 um2 (265 x 152 um); 217,464 um2 (1,326 x 164 um, 8.1:1) |
| cells, synthesized and placed | about 24,000, 14,000 and 110,000 (estimates) | partition 28,490 and 38,791; top 11,212 and 20,805; both levels 125,172 and 175,969 |
| hold cells | release 1.3's aims: under 2,000 a partition, 1,000 at the top | 4,012 a partition (3,206 on input paths, 162 on scan shift paths), 1,138 at the top with the ECO's 548 |
| channels | at most 12 um | 8.06 um at most between partitions and edge stores, 6.05 um north and south |
| SRAM macros | 50 | 50 (11 per partition, 6 in the top) |
| one CTU's 32 groups on an uncontended port | 32 cycles | 32 |
| global-route overflow | none | none against the layers' capacity; over the capacity that the layer adjustments leave, `tile_column` none, `line_store` 1 gcell edge at the first global route and 1 after repair (open) |
| ECO after routing | under 1% of the level's cells | none in the partition; 548 hold cells, one buffer and three resizes in the top (2.6%, open) |
| DRC, LVS | clean | 0 markers on the windows that the deck ran, LVS passes |
| static IR drop | 1.5% a level | `tile_column` 0.47%, `line_store` 1.31% at the bump pads with the partitions' power |
| `clk` port registers from the mean | 30 ps | 13.2 ps in the partition; 15.1 ps over both levels at SS |
| RC correlation, median per layer M2 to M7 | within 8% | `tile_column` within 8%; `line_store` resistance within 5.4%, capacitance +13.1% M3, +10.7% M4, +8.3% M5 (open) |
| slack correlation, 200 worst endpoints | within 30 ps | `tile_column` largest 62.4 ps, median 8.1 ps (open); `line_store` largest 27.0 ps, median 18.1 ps |
| input hold margin from flat timing | at most the 20 ps that the partition is built with | 21.6 ps (open) |
| SLVT share | at most 35% | 2.3% of the top's cells, 1.1% of the partition's |
| scan chains | at most 500 flops | 144 chains of 298 to 453 flops over both levels, all shift |
| coverage | 90% of lines and branches | 100% and 100% on both levels |
| testbench mutants | 26 of 30, 14 of 20 in control | all caught on both levels (100% and 100%) |
| power | none set | `tile_column` 66.8 mW (logic 9.45 mW), `line_store` 308.0 mW with the partitions (own logic 3.49 mW), at TT |

## Status

Release 1.4 is not signed off as a whole: the items listed as open below
stand in `signoff/pending`. Each level passes the sign-off command in the
whole run and with the release bars. The floorplan and scan checks, the
scan shift, the reset checks, flat timing, the clock arrivals, the
measurements and the cell and power classes pass. `make signoff` itself
fails, because `make input-hold` misses by 1.6 ps and `make correlation`
fails on two figures. Release 1.4 gives each side of a column's tile-edge
writes its own buffer and port to the edge store, so that a side held at
the store's four-row limit no longer holds the other side's writes and
stops the block (`runs/release_1_4.rst`). The interface now gives the
numbers that a testbench needs for resets, read credits, the edge store's
row limit, errors, commands and the clocks. Release 1.3 stays rebuildable
from 21167f5. Commit ac9f573, with release 1.4's RTL and the partition's
write-data pins left to the pin placer, also signs off at both levels (its
figures are in the same record), but its top left 96 gcell edges over the
adjusted capacity.

Closed:

* the specification, the interface, and the review of the plan, of the
  outline change, of the changes after release 1.0 and of the edge-store
  write paths of release 1.4,
* the Murphi models of the ordering rules (`make model`), with the shared
  edge-store path as a broken rule that deadlocks,
* the RTL of both levels at full size, and the testbench with its reference
  model, in Verilator and in the four-state simulator, with runs for the
  status registers across resets and snapshots, the same runs with a
  synchronizer model that misses crossing edges at random, and runs in
  which one side of a column's tile-edge writes is four rows ahead of the
  other or a row's edge fetches meet both sides' streaming writes,
* both levels laid out to GDS at 265 x 152 um and 1,326 x 164 um, with the
  partition's bank pairs by shared write data and their address drivers by
  the macros, the status blocks by column, the top's clock trunk on its own
  routing rule, scan chains ordered along the clock tree's leaves, and an
  ECO after routing,
* the partition's gcell edges over the adjusted capacity (none),
* the top's slack correlation (27.0 ps at most),
* the clock arrival of every port register within 30 ps of the mean
  (15.1 ps at most),
* the whole sign-off of both levels from a clean build, releases 1.0 to
  1.4,
* own checks over both levels, each seen to fail on bad inputs,
* the hand-off views of both levels (`make handoff`, `runs/handoff.rst`),
* CI (`make ci`).

Open (`signoff/pending`):

* Slack correlation of the partition. Global route against sign-off over
  the 200 worst endpoints misses 30 ps on its largest difference, 62.4 ps
  on write-data pins of the left column's reconstruction SRAM, whose long
  nets the detailed router draws on M2 and M4 where the global route had
  M6. The median is 8.1 ps.
* RC correlation of the top: capacitance of M3 to M5 is 8.3 to 13.1% high
  per micron of the top's sparse wires, with the partition's layer rows,
  which the top keeps because its own rows made the slack correlate worse
  (`runs/rc_fit.rst`). Resistance is within 5.4% on every layer.
* The input hold margin that flat timing derives is 21.6 ps, over the 20
  ps that the partition is built with. Flat hold passes at +10.6 ps.
* One gcell edge over the capacity that the layer adjustments leave at the
  top, none over the layers' own capacity. The top routed with no
  violation.
* The sign-off command reads output-port paths better than they are. Both
  timers give the reference register of an output budget the same early and
  late clock arrival, but sign-off counts setup from the late one and hold
  from the early one. On release 1.3's top it read the output ports 42 to
  105 ps better in setup and 7 to 46 ps better in hold than flat timing,
  which stands in and passes (setup +7.7 ps, hold +10.6 ps in release 1.4).
* The DRC deck ran on the windows it drew, a fifth of each die.
* The top's ECO added 549 cells, 2.6% of its cells against the 1% aim.

The records in `runs/` give the commit, command and figures of every run
that decided something (`runs/runs.rst`).

## Building

The build needs the installed ASAP7 platform of the OpenROAD flow
(`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys, Verilator, KLayout,
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design description, testbench, coverage and mutants on both levels, the testbench in the four-state simulator, the reset check and its test, `tile_column` through global route with the floorplan check and its test, equivalence of the placed netlist, and early sign-off of both levels |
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
| `make cell-classes` | the cells of each level by class after each layout stage |
| `make rc-fit`, `make rc-stages` | the layer RC fit to extraction, and the slack of each stage against sign-off |
| `make handoff-check-test` | the hand-off checks on bad views |

Each own check has a test on bad inputs (`make scan-shift-test`,
`reset-check-test`, `flat-timing-test`, `correlation-test`, `measure-test`,
`handoff-check-test`). The equivalence proofs of mutants that the testbench
cannot see are made by a target listed in `tools/README.rst`.

`.ci/run` installs what CI needs and calls `make ci`.
