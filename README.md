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

Every figure comes from the release run of release 1.3, which built commit
21167f5 from a new clone with an empty `build/` (`make signoff
SIGNOFF_ARGS=--record THREADS=8`, `make handoff`, then `signoff run
signoff/LEVEL.toml --release` on each level; `runs/release_1_3.rst`, which
also gives release 1.2's figures beside them). Timing is setup at SS and
hold at FF, with 5% derate and 28 ps uncertainty.

| item | target | measured |
|---|---|---|
| `tile_column` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; with the release bars 28 |
| `line_store` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with the release bars 29 |
| setup at SS, `func` | WNS >= 0 (release aim +25 ps) | `tile_column` +55.1 ps, `line_store` +44.0 ps, flat over both levels +28.4 ps; TNS 0 |
| hold at FF, `func` and `shift` | >= 0 | `tile_column` +10.1 ps, `line_store` +12.4 ps, flat +10.9 ps |
| partition utilization | 53%, within 1 point | 52.15% |
| die area | 39,700 to 40,900 um2; 214,000 to 222,100 um2 | 40,280 um2 (265 x 152 um); 217,464 um2 (1,326 x 164 um, 8.1:1) |
| cells, synthesized and placed | about 24,000, 14,000 and 110,000 (estimates) | partition 28,072 and 37,876; top 9,554 and 18,471; both levels 121,842 and 169,975 |
| hold cells | release aims: under 2,000 a partition, 1,000 at the top | 3,641 a partition (3,121 on input paths, 95 on scan shift paths), 1,031 at the top with the ECO's 359 |
| channels | at most 12 um | 8.02 um at most between partitions and edge stores, 6.05 um north and south |
| SRAM macros | 50 | 50 (11 per partition, 6 in the top) |
| one CTU's 32 groups on an uncontended port | 32 cycles | 32 |
| global-route overflow | none | none against the layers' capacity; over the capacity that the layer adjustments leave, `tile_column` 1 gcell edge at the first global route and 4 after repair, `line_store` 1 and 3 (open) |
| ECO after routing | under 1% of the level's cells | none in the partition; 359 hold cells, one resize and one clock gate moved up the tree in the top (1.9%, open) |
| DRC, LVS | clean | 0 markers on the windows that the deck ran, LVS passes |
| static IR drop | 1.5% a level | `tile_column` 0.45%, `line_store` 1.31% at the bump pads with the partitions' power |
| `clk` port registers from the mean | 30 ps | 26.4 ps in the partition; 25.3 ps over both levels at SS |
| RC correlation, median per layer M2 to M7 | within 8% | `tile_column` within 7.4%; `line_store` resistance within 6.1%, capacitance +15.0% M3, +10.8% M4, +8.6% M5 (open) |
| slack correlation, 200 worst endpoints | within 30 ps | `tile_column` largest 84.1 ps, median 6.2 ps; `line_store` largest 34.5 ps, median 1.2 ps (open) |
| SLVT share | at most 35% | 2.3% of the top's cells, 1.3% of the partition's |
| scan chains | at most 500 flops | 144 chains of 247 to 453 flops over both levels, all shift |
| coverage | 90% of lines and branches | 100% and 100% on both levels |
| testbench mutants | 26 of 30, 14 of 20 in control | all caught on both levels (100% and 100%) |
| power | none set | `tile_column` 66.7 mW (logic 9.37 mW), `line_store` 307.3 mW with the partitions (own logic 3.18 mW), at TT |

## Status

Release 1.3 is not signed off as a whole: the items listed as open below
stand in `signoff/pending`. Each level passes the sign-off command in the
whole run and with the release bars. The floorplan and scan checks, the
scan shift, the reset checks, flat timing, the clock arrivals, the input
hold margin, the measurements and the cell and power classes pass. `make
signoff` itself fails, because `make correlation` fails on three figures.
Release 1.3 changed the layout flow only: global placement keeps the
netlist, the chains follow the clock tree's leaves, the partition's tree
copies its clock gates, the input hold margin comes from flat timing, and
the top's ECO keeps 18 ps of hold. Its aims for area and power were missed
in part: 169,975 placed cells against 160,000, 3,641 hold cells a partition
against 2,000, and the logic's power 4.9% higher rather than 10% lower,
from the partition's clock gate copies (`runs/release_1_3.rst`). Release 1.3
changed no RTL and no testbench.

Closed:

* the specification, the interface, and the review of the plan, of the
  outline change and of the changes after release 1.0,
* the Murphi models of the ordering rules (`make model`),
* the RTL of both levels at full size, and the testbench with its reference
  model, in Verilator and in the four-state simulator, with runs for the
  status registers across resets and snapshots, and the same runs with a
  synchronizer model that misses crossing edges at random,
* both levels laid out to GDS at 265 x 152 um and 1,326 x 164 um, with the
  partition's bank pairs by shared write data and their address drivers by
  the macros, the status blocks by column, the top's clock trunk on its own
  routing rule, scan chains ordered along the clock tree's leaves, and an
  ECO after routing,
* the clock arrival of every port register within 30 ps of the mean
  (25.3 ps at most),
* the whole sign-off of both levels from a clean build, releases 1.0, 1.1,
  1.2 and 1.3,
* own checks over both levels, each seen to fail on bad inputs,
* the hand-off views of both levels (`make handoff`, `runs/handoff.rst`),
* CI (`make ci`).

Open (`signoff/pending`):

* Slack correlation. Global route against sign-off over the 200 worst
  endpoints misses 30 ps on its largest difference: 84.1 ps in
  `tile_column`, on write-data nets of a left-column SRAM that the detailed
  router draws on M2 and M4 where the global route had M6, and 34.5 ps in
  `line_store`, on one scan input. None is an output port. The medians are
  6.2 and 1.2 ps.
* RC correlation of the top: capacitance of M3 to M5 is 8.6 to 15.0% high
  per micron of the top's sparse wires, with the partition's layer rows,
  which the top keeps because its own rows made the slack correlate worse
  (`runs/rc_fit.rst`). Resistance is within 6.1% on every layer.
* Gcell edges over the capacity that the layer adjustments leave: 4 in the
  partition after repair (none in release 1.2), in its north-west read
  selects, and 3 at the top, none over the layers' own capacity. Both
  levels routed with no violation.
* The sign-off command reads output-port paths better than they are. Both
  timers give the reference register of an output budget the same early and
  late clock arrival, but sign-off counts setup from the late one and hold
  from the early one. On this release's top it reads the output ports 42 to
  105 ps better in setup and 7 to 46 ps better in hold than flat timing,
  which stands in and passes (setup +28.4 ps, hold +10.9 ps).
* The DRC deck ran on the windows it drew, a fifth of each die.
* The top's ECO added 359 cells, 1.9% of its cells against the 1% aim, and
  the flow's hold of the finished top reads 5.6 ps above sign-off's, from
  the clock nets' extraction (traced in `runs/release_1_3.rst`).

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
