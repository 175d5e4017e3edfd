# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros. Release 1.1 adds a 900 MHz speed grade of the box-delete revision, which drops into
the same place on the chip.

![Routed top level](runs/layout.png)

The picture shows the base revision's routed top level of the build at `517c91a` with each
partition's routed layout placed inside it, as `make pictures` draws it: the four tiles across the
north and the rebuild partition at the west end of the band below them, the SRAMs and the register
file in orange, the standard cells in grey-blue and every pin of the top on the south edge in red.
Wires and the supply mesh are left out. `runs/layout_tile.png` and `runs/layout_rebuild.png`
show the partitions alone, and `runs/layout_900.png`, `runs/layout_tile_900.png` and
`runs/layout_rebuild_900.png` the 900 MHz grade's layouts of the same build (`make
g900-pictures`).

## State of the design

Release 1.2 is the RTL, constraints and flow of commit `517c91a`, signed off on that commit's
build. It mends two defects of releases 1.0 and 1.1 in every level that
holds them (the tile of both revisions and of the 900 MHz grade, and every top):

- An insert that would go deeper than `MAX_DEPTH` levels is held in its tile for a rebuild job
  and walks again after it. It is refused only when still too deep after the job on its own
  path. A moving map of distinct points had lost inserts to `refused_depth` while its tile's
  request waited for the rebuild partition.
- Every reset reaches the registers of its clock at a clock edge, through two assertion stages
  in each reset synchronizer, so `u_ready`, `q_ready` and `r_valid` change only at edges of their
  own clocks. They had fallen at once, inside the other side's setup window.

The story, the review of both changes and the layout changes that followed (the M7 blockage over
the rebuild partition in every top, a 25 ps setup margin for the grade's top) are in
`runs/depth_reset.rst` and Shortwing-KDT design review. Every level of both revisions and of the
grade was laid out again from a clean checkout of `517c91a` at `THREADS=8`, with the floorplan
scripts of release 1.0 (outline, pins, pin order, macro places and supply grid), to which the top
adds one routing blockage. Sign-off's frozen check on the revision's top and the own checks
`box-frozen` and `grade-frozen` found every pin, macro, tap cell and supply wire of the base of
the same build in place; the layouts were not compared with release 1.0's released ones, whose
build was not at hand. Later commits change documents, run records and the box-delete revision's
bench patch, whose patched bench is the same byte for byte, add the room probe, an own check
outside the sign-off bench, and rework the script of the own bench runs; none changes an input of
a layout, or of a sign-off run other than its record rows.

Every configuration passed the sign-off command's release run on these layouts, and every
partition and the grade's top a whole run as well:

| configuration | whole run | release run |
| --- | --- | --- |
| `kdt_tile` | SIGNOFF PASS, 28 checks (`6116472`) | SIGNOFF PASS, 29 checks (`6116472`) |
| `kdt_rebuild` | SIGNOFF PASS, 28 checks (`517c91a`) | SIGNOFF PASS, 29 checks (`6116472`) |
| `kdt_top` | SIGNOFF FAIL on levels alone, 28 checks passed (`517c91a`) | SIGNOFF PASS, 30 checks (`6116472`) |
| `kdt_tile_box` | SIGNOFF PASS, 29 checks (`6116472`) | SIGNOFF PASS, 30 checks (`c966663`) |
| `kdt_top_box` | SIGNOFF FAIL on levels alone, 29 checks passed (`517c91a`) | SIGNOFF PASS, 31 checks (`c1972d9`) |
| `kdt_tile_900` | SIGNOFF PASS, 29 checks (`6116472`) | SIGNOFF PASS, 30 checks (`c966663`) |
| `kdt_rebuild_900` | SIGNOFF PASS, 29 checks (`6116472`) | SIGNOFF PASS, 30 checks (`6116472`) |
| `kdt_top_900` | SIGNOFF PASS, 30 checks (`6116472`) | SIGNOFF PASS, 31 checks (`c966663`) |

Each run is `signoff run signoff/<config>.toml`, whole with `--record` or with `--release --out
build/release/<config>`, started by hand in lanes of its own in one clean checkout whose build
folder held the build of `517c91a`, with no stage out of date. The commit in the table is the
checkout's. It moved from `6116472` to `c966663` only by the commits of the renewed rows of
`runs/signoff.csv`, and each release run read its configuration's rows as its whole run had
written them. The base and box-delete tops passed only in their release runs, which run every
check of a whole run and the release bars: their whole runs had started beside their
partitions' runs, so the levels check found no passing partition run, and their power figure,
which counts each partition at its own run's power, was renewed alone (`--only power --record`)
once the partitions had passed. Sign-off ran this way rather than as one `make signoff`, to fit
the machine's memory and the time at hand (`runs/signoff.rst`).

Releases 1.0 (RTL, constraints and flow of `79c3a31`, both revisions) and 1.1 (the 900 MHz grade,
`52235b0`) stand as released at their commits, with the two defects above. Their sign-off runs
are recorded in `runs/signoff.rst`.

## Targets and results

Figures of release 1.2 (the build at `517c91a`): sign-off's whole runs, and the release runs
for the base and box-delete tops, as in the table above, and the own checks of that build.
Release 1.0's and release 1.1's figures are in `runs/signoff.rst`.

| target | limit | base revision | box-delete revision | 900 MHz grade | run |
| --- | --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV | 1.25 ns; 1.111 ns for the grade | setup slack +50.9 ps tile, +93.6 ps rebuild, +84.0 ps top; flat +42.9 ps | +50.1 ps tile, +48.4 ps top; flat +34.2 ps | +28.2 ps tile, +23.8 ps rebuild, +20.3 ps top; flat +5.6 ps | sign-off runs; flat timing own checks with the flow's extraction |
| hold at SS, TT and FF | 0 ps | +12.8 ps tile, +9.8 ps rebuild, +7.6 ps top; flat +10.3 ps at FF | +12.7 ps tile, +12.3 ps top; flat +10.3 ps | +11.9 ps tile, +12.2 ps rebuild, +11.0 ps top; flat +12.5 ps | as above |
| front-end clock | 2.0 ns | flat +252.7 ps setup at SS, +11.2 ps hold at FF | flat +460.6 ps, +17.2 ps | flat +277.5 ps, +15.7 ps | flat timing own checks |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 2,782 (83.5%) | 2,972 (89.2%) with box deletes in the mix | 2,954 (88.6%) | sign-off bench, seed 12 |
| cells, tile | about 22,000 planned, 44,000 ceiling | 33,245 | 34,314 | 34,859 | sign-off size check |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,713 | the base's | 10,785 | sign-off size check |
| cells, top's own | about 10,000 planned, 20,000 ceiling (37,000 for the grade) | 19,008 | 19,010 | 19,237 | sign-off size check |
| utilization, tile | 52% | 50.4% | 51.2% | 50.7% | targets own checks |
| utilization, rebuild | 54% | 52.8% | the base's | 52.9% | targets own checks |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | the same outline | the same outline | targets own checks |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | the same places | the same places | targets own checks |
| scan chain length | 600 flops | 531 to 532 tile, 392 to 393 rebuild, 138 to 329 top; all flush | 540 to 541 tile; all flush | 521 to 554 tile, 384 to 406 rebuild, 138 to 345 top; all flush | scan flush and targets own checks |
| SLVT share per level | 32% | 3.9% tile, 2.9% rebuild, 4.2% top | 5.4% tile, 6.4% top | 1.0% tile, 0.2% rebuild, 0.9% top | targets own checks |
| clock slew at TT | 60 ps | 29.2 ps tile, 28.6 ps rebuild, 33.4 ps top | 28.6 ps tile, 41.1 ps top | 28.3 ps tile, 28.2 ps rebuild, 36.0 ps top | sign-off clocks check |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild, 1.46% top | 0.57% tile, 1.46% top | 0.64% tile, 0.36% rebuild, 1.64% top | sign-off ir check |
| mutants caught | 26 of 30, 14 of 20 | tile 26 and 18, rebuild 27 and 16, top 26 and 14 | tile 27 and 19, top 26 and 15 | tile 27 and 19, rebuild 27 and 16, top 26 and 15 | sign-off mutants check |
| line and branch coverage | 90% | 97.0% and 94.1% tile, 98.1% and 98.3% rebuild, 98.0% and 96.4% top | 97.5% and 94.6% tile, 98.5% and 96.9% top | 97.5% and 94.6% tile, 99.6% and 99.6% rebuild, 98.5% and 96.9% top | sign-off coverage check |
| power at SS on the workload | none | 76.3 mW tile, 38.8 mW rebuild, 364.1 mW block | 77.5 mW tile, 368.9 mW block | 86.0 mW tile, 43.5 mW rebuild, 409.5 mW block | sign-off power check |

None of the worst setup or hold paths above starts or ends at a memory. Paths that do are timed on
the memories' typical views with 10% of derate at every corner, so their figures are estimates.

Timing figures of paths that start or end at an SRAM or the register file are estimates: the
kit's memories have a typical view only, which every corner reads with 10% of derate each way.
The worst such paths, at SS and FF for every configuration, are in `runs/memory_paths.rst`
(`make memory-paths` on the build of `517c91a`, from sign-off's own extraction):

| configuration | setup SS | hold SS | setup FF | hold FF |
| --- | --- | --- | --- | --- |
| `kdt_tile` | +185.6 ps | +65.2 ps | +703.4 ps | +19.4 ps |
| `kdt_rebuild` | +531.0 ps | +108.6 ps | +757.2 ps | +21.7 ps |
| `kdt_top` | +196.9 ps | +118.7 ps | +640.5 ps | +31.8 ps |
| `kdt_tile_box` | +212.7 ps | +76.8 ps | +713.3 ps | +17.6 ps |
| `kdt_top_box` | +149.9 ps | +108.2 ps | +638.0 ps | +19.9 ps |
| `kdt_tile_900` | +165.0 ps | +97.1 ps | +559.9 ps | +25.4 ps |
| `kdt_rebuild_900` | +412.2 ps | +102.4 ps | +629.3 ps | +19.6 ps |
| `kdt_top_900` | +125.6 ps | +119.1 ps | +555.3 ps | +26.2 ps |

## What is closed and what is open

Closed: the two mends in the RTL of every level and in the box-delete revision's patch; the
bench's tests of both (the deep stream in `limits`, which fails on the old RTL with 72 of 600
inserts refused, and the port edge monitors and mid-traffic resets of `reset`, which fail on it
with `u_ready` falling between edges); the documents (interface, specification, integration notes
and design review) for both and for the latency, clear map, counters, throughput window and
`clk_fe` rules; the layouts of every level of both revisions and of the grade at `517c91a`; every
own check on that build (scan flush through every chain, four-state reset on the final
netlists, six random reset starts, the rebuild bank cover, the drift run at full length with its
job profile, flat timing in both modes at SS, TT and FF, the exceptions record, targets, the bump
table, the frozen layouts of the box-delete revision and of the grade, `job-walk-parent`); the
hand-off views of all three builds (`make handoff`, `box-handoff`, `g900-handoff`); CI on a
clean clone of `517c91a` with an empty HOME (23 passed, 0 failed); the room probe on the
limits run with its bad-input run (`make room-rule`, `room-rule-bad`, both in CI since
`b2e4555`); and sign-off of release 1.2,
every configuration with SIGNOFF PASS in its release run, as in the table above.

Open, and listed here:

- The base and box-delete tops have SIGNOFF PASS in their release runs only. Their whole runs,
  started beside their partitions' runs, failed the levels check alone, and were not run again.
- A new mutant survivor lies in the room rule of a held insert's job (tile 25 in the base draw,
  26 in the box-delete and grade draws), since no test of the sign-off bench checks which node
  such a job takes. Every draw meets its bar. The own check `make room-rule` (a probe bound into
  each tile's update context on the limits run) judges every job of a held insert against the
  rule, and `make room-rule-bad` shows it failing on a copy of the RTL with the mutant's change.
  The catch is weak: the limits run holds two such inserts, the room test decides neither job,
  and the mutant is seen only because the stale flag is unknown in the four-state simulation. No
  existing test makes a job that the room test decides (runs/mutants.rst).
- Review findings D2 and D3 stand as known limits (Shortwing-KDT specification, Known limits): the
  free nodes bound a held insert's job, so a tile short of them can refuse an insert that a
  reclaim job would first have made room for, and each insert refused for depth costs one job
  while packets for all tiles wait. No directed run makes the case of D1, and no run holds a
  `clk_fe` slower than 500 MHz (R2).
- The sustained search rate in the workload's window depends on the random stimulus, which one
  generator draws for the map, the queries and the port drivers. Its fall from release 1.0's
  3,022 to 2,782 visits per 1,000 cycles comes from the reset's release two edges later, which
  shifts every later draw; with the same stimulus both RTLs give the same figure. Over other
  seeds the figure moves by up to about 500 either way, and the target is met at sign-off's
  seed, not shown for every seed (`runs/depth_reset.rst`, Search rate during a rebuild).
- The bench's home-only visits check in the `limits` run assumes that the map is quiet after
  its fill, and fails at seed 16 (sign-off runs seed 8) when a rebuild job in another tile is
  still flattening; the design follows the interface there (`runs/depth_reset.rst`, A bench
  check that depends on job timing). The bench is not changed yet.
- The sign-off bench of the box-delete and grade tops takes 46 to 47 s, and the base's 33 s,
  against the 40 s guide.
- The 900 MHz grade's flat setup slack at SS is +5.6 ps (own check `g900-flat-timing`, with the
  flow's extraction), and its top repairs to a 25 ps margin because the flow's extraction read a
  port path 13 ps better than sign-off's.
- The drift run at full length (`make drift-long` on the build of `517c91a`) took 0.91 million
  inserts a second at 800 MHz; the ports promise no update rate.
- Release 1.1's open list stands for the grade (mutant survivors of its draws, undecided points
  of sign-off's RTL check, no RTL change or useful skew of its own, the SLVT recovery's slew-only
  guard, the synthesis stamp without the thread count, `g900-grade-units` needing release 1.0's
  parasitics), and release 1.0's for both revisions (a box between swap and release not seen at
  the ports, its mutant survivors, scan capture untested and no patterns, duplicates kept in the
  bench).
- The memories have no view of the SS or FF corner in the kit, so every timing figure of a path
  that starts or ends at a memory is an estimate (table above; Shortwing-KDT specification, Memory
  views).
- The box-delete revision's top holds each M7 blockage rectangle over the rebuild partition twice
  (20 rectangles in its floorplan, against the base's 10): the ECO floorplan takes the base's
  blockages, and `eco/kdt_top.tcl` makes them again, whose comment wrongly says the base's are
  not taken. The copies are equal, so routing sees the same blocked area; the source line goes
  with the next layout run, since removing it now would change the layout that was signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on every level and on the
box-delete revision's tile, with mutants at the top, the reference model's tests, the drift run
at full length, the room probe on the limits run and on a damaged copy of the RTL, the tile's flow through global placement with
its equivalence proof, the early constraint checks on every level, and the floorplan check; and
for the 900 MHz grade, the lock, design and bench checks of `kdt_top_900` (whose bench runs the
grade's RTL of every level) and each level's synthesis at 1.111 ns with its early constraint
checks.

`make signoff` builds every level of both revisions to GDS (the partitions, their views at SS,
TT and FF, the top, then the box-delete revision's tile and top), runs the own checks
(`scan-flush`, `targets`, `bump-sources-check`, `reset-x-final`, `flat-timing`, `exceptions`,
`reset-random`, `rebuild-banks`, `drift-long`, `box-frozen`, `box-targets`, `box-scan-flush`,
`box-reset-x-final`, `box-flat-timing`, `job-walk-parent`), runs the sign-off command whole on
`kdt_tile`, `kdt_rebuild` and `kdt_tile_box` side by side and then on `kdt_top` and `kdt_top_box` in turn
(`SIGNOFF_CONFIGS` picks fewer, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and collects
the hand-off views with `make handoff` and `make box-handoff`: GDS, LEF, Liberty per corner,
netlist, SPEF per corner and a stand-alone SDC for each mode and corner of each level, with a
manifest, in `build/handoff/` and `build/box/handoff/`. It fails if any step fails. From an empty
build folder it took 3 hours 35 minutes on 15 cores at `SIGNOFF_JOBS=4 SIGNOFF_TOP_JOBS=8` (commit
`79c3a31`); the tops run one at a time, since a top's run takes up to 15 GB. The release bars are a run of their
own after the record, as `signoff run signoff/<config>.toml --release --out build/release/<config>`.

Other targets: `make <level>` (to GDS), the stages `<level>-synth`, `-floorplan`,
`-place_global`, `-place`, `-clock_tree`, `-clock_repair`, `-global_route`, `-detail_route`,
`-fill`, `-final`, `-gds`, and `abstracts`, `spef`, `check-floorplan`, `checks-bad` (the own
checks on damaged copies of the layouts), `room-rule` and `room-rule-bad` (the room probe on the
limits run, and on a copy of the RTL whose job walk drops each node's room test),
`handoff-sdc` and `handoff-sdc-bad` (the stand-alone
SDCs and their check on damaged copies), `pictures`, `paths` (the worst setup path of each
level), `reset-x` (on the RTL), `unit-sizes` (cells and flops per unit into
`doc/unit_sizes.rst`, from a synthesis that keeps the hierarchy, the routed netlists in `build/`
and sign-off's placement figures), `memory-paths` (the worst paths at the memories of every
configuration at SS and FF, from sign-off's extraction, into `runs/memory_paths.rst`), with
`THREADS=N`. Stages rerun when the content of their
inputs changes. Results go to `build/`, which should be a link to a scratch folder.

The 900 MHz grade builds in `build/g900/`: `make g900-TARGET` runs any target above in the
grade's make (the box-delete revision's sources with the patches in `grade/900`, of which there
are none, `SPEED_GRADE=900` for the SDCs, and the layout hooks in `grade/900`), and `make
signoff-900` is its sign-off as one command: release 1.0's rebuild partition and box-delete top
where missing (the frozen checks compare with them), then the grade's levels to GDS, its own
checks (`scan-flush`, `reset-x-final`, `flat-timing`, `targets`, `bump-sources-check`,
`grade-frozen`), the sign-off command on `kdt_tile_900` and `kdt_rebuild_900` side by side and
then on `kdt_top_900`, and its hand-off views in `build/g900/handoff/`. Records of the grade:
`g900-grade-units` (setup endpoints by unit of the grade's synthesis and of release 1.0's layouts
at 1.111 ns), `g900-grade-hold-buffers`, `g900-paths` and `g900-pictures` (into
`runs/paths_900.rst` and `runs/layout*_900.png`), `grade-sources-bad` (the source check on
bad patches), `g900-grade-restitch-bad` (the scan restitch hook on spoiled clock tree stages,
`RESTITCH_LEVEL=kdt_tile` by default), and `g900-grade-equiv` with its bad-input run
`g900-grade-equiv-bad` (each level's final netlist against the grade's RTL, into
`build/g900/equiv_final/`). Use `THREADS=8`, as the recorded runs did. From an empty build folder
`make signoff-900 SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_TOP_JOBS=6` took 2 hours
34 minutes on 15 cores (commit `52235b0`), with the partitions' release runs beside it; give the
top's sign-off run the machine's memory, as a top's run can take 15 GB and more.

The box-delete revision's tile and top are built in `build/box/` by `make box-kdt_tile` and
`make box-kdt_top`, or a stage of either as `box-<level>-<stage>`, from the RTL that `make
box-sources` patches (`BOX_RTL_DIR=DIR` takes other RTL). The floorplan is an ECO on the base's
final layout and every later stage is the base's (`runs/box_eco.rst`). A level's own ECO
floorplan settings go in `eco/<level>.tcl`. The top's sources the M7 blockage over the rebuild
partition, which the base's floorplan also makes and the ECO floorplan takes over from it, so
the revision's top at `517c91a` holds each of the 10 blockage rectangles twice (listed as open).
The top reads the
revision's tile views and the base rebuild's. `make box-frozen` compares the fixed cells and the
supply wiring of the revision's final layouts with the base's, and `box-frozen-bad` shows that
check failing on damaged copies.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the
project's sign-off. The constraints source the sign-off command's SDC procedures for port
budgets that follow the clock tree, and the hand-off writes those budgets out as numbers. The
tools behind synthesis, layout, simulation and equivalence, with their versions, are listed in
`tools/README.rst`.

## Documents

- Shortwing-KDT specification (`doc/specification.rst`): the design, floorplan, clocking and
  derivations.
- Shortwing-KDT interface (`doc/interface.rst`): ports, words, links, node store and the
  outcome where requests meet.
- Shortwing-KDT integration notes (`doc/integration.rst`): notes for chip integration.
- Shortwing-KDT design review (`doc/design_review.rst`): the plan review's findings and their
  cover.
- Runs (`runs/README.rst`): the run table and records.
