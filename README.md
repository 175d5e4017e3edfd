# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros.

![Routed top level](runs/layout.png)

The picture shows the routed top level of the capacity change's layouts (RTL of commit
`1e2d92c`) with each partition's routed layout placed inside it, as `make pictures` draws it:
the four tiles across the north and the rebuild partition at the west end of the band below
them, the SRAMs and the register file in orange, the standard cells in grey-blue and every pin
of the top on the south edge in red. Wires and the supply mesh are left out.
`runs/layout_tile.png` and `runs/layout_rebuild.png` show the partitions alone.

## Release 1.0

This commit declares release 1.0 of Shortwing-KDT. Its RTL, constraints and flow are those of
commit `1a12ffe`, whose make signoff below built the released layouts. It holds two revisions of
the block, the base revision and the box-delete revision, which was laid out as an ECO on the
base's frozen floorplan. The release is not signed off at every level: the base top's whole run in
the make signoff was open on its mutant draw, which the later bench meets, and the box-delete
revision's top has no whole sign-off run with a verdict.
Each has GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner and a stand-alone SDC for
each mode and corner at every level it changes (`make handoff` and `make box-handoff`). The
box-delete revision's rebuild partition is the base's layout. Chip integration reads
Shortwing-KDT integration notes.

The layouts and most figures below come from one `make signoff SIGNOFF_ARGS=--record` run from
a clean checkout of commit `1a12ffe`, as one command, end to end: every level of both revisions
built to GDS from an empty build folder, the own checks, the sign-off command on all five
configurations and both revisions' hand-off views. Every build step, own check and hand-off step
passed. The own check `make job-walk-parent`, added after it, fails on the design as a listed miss. Later commits changed the testbench (a tree model that checks the rebuild job sequence),
`signoff/pending` and documents only, so the same layouts were judged again on the later bench,
where a row names that run. CI (`make ci` through `.ci/run`) on a clean clone of commit `09322eb`
with an empty HOME passed all 15 steps in 23 minutes, the top's mutant draw among them.

| level | revision | whole sign-off run | release run | open items |
|---|---|---|---|---|
| `kdt_tile` | base | SIGNOFF PASS, 28 checks passed, bench of `f22cd4f`; SIGNOFF OPEN in make signoff at `1a12ffe` (mutants 24 of 30) | not judged: the run at `f22cd4f` was stopped by the out-of-memory killer | none |
| `kdt_rebuild` | both | SIGNOFF PASS, 28 checks passed, make signoff at `1a12ffe` | SIGNOFF PASS, 29 checks passed, at `1a12ffe` | none |
| `kdt_top` | base | SIGNOFF OPEN, 27 checks passed, make signoff at `1a12ffe` (mutants 25 of 30, and levels since that run's tile was OPEN) | at `86577e5` on the round 5 bench: mutants FAIL only on the pending row for the top's draw, stale once that draw caught 26 of 30 (the row has since left `signoff/pending`); every other check passed but DRC, still running at this commit | a whole run on the round 5 bench to a verdict |
| `kdt_tile` | box-delete | SIGNOFF PASS, 29 checks passed, bench of `f22cd4f`; SIGNOFF OPEN in make signoff at `1a12ffe` (mutants 25 of 30) | not judged: the run at `f22cd4f` was stopped by the out-of-memory killer | none |
| `kdt_top` | box-delete | no verdict: stopped by the out-of-memory killer in the make signoff at `1a12ffe` (frozen, bench and coverage had passed) and again at `86577e5` (gate simulation had passed as well); a third run at `86577e5` was stopped, since it could not end within the working session | not run | a whole run to a verdict |

Die sizes are the same in both revisions: tile 134.46 x 228.42 um, rebuild 200.448 x 73.44 um,
top 577.908 x 360.99 um. The revision's tile and top keep the base's outline, pins, pin order,
macro places and supply grid: sign-off's frozen check (ports, pins, pin order, outline) passed
on both, and `make box-frozen` found every macro, tap cell and supply wire of the base in place.

## Targets and results

Each figure is from the whole sign-off run of its level in the make signoff at `1a12ffe`, unless
the row names another run. The layouts are the same in every run. No whole run of the revision's
top reached a verdict, so its figures are the flow's final report, or not judged.

| target | limit | base revision | box-delete revision | run |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 1.25 ns | setup slack +51.7 ps tile, +93.6 ps rebuild, +125.3 ps top; flat across the hierarchy +44.4 ps | +52.7 ps tile, +74.6 ps (flow timer) top | whole runs; flat timing own check in the make signoff |
| hold at SS, TT and FF | 0 ps | +12.2 ps tile, +9.8 ps rebuild, +12.4 ps top; flat +10.3 ps at FF | +11.5 ps tile, +12.7 ps (flow timer) top | whole runs; flat timing own check |
| front-end clock | 2.0 ns | flat +355.5 ps setup at SS, +14.8 ps hold at FF | not timed flat | flat timing own check |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,022 (90.7%) | 3,022 on the base workload, 2,906 (87.2%) with box deletes in the mix | bench of every whole run |
| cells, tile | about 22,000 planned, 44,000 ceiling | 33,152 synthesized, 41,306 routed | 34,309 synthesized, 42,148 routed | tile whole runs |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,720 synthesized, 12,138 routed | the base's | rebuild whole run |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 18,658 synthesized, 28,758 routed with taps and tree | 31,715 routed with taps and tree (flow report) | top whole runs |
| utilization, tile | 52% | 50.9% | 51.4% | tile whole runs |
| utilization, rebuild | 54% | 52.8% | the base's | rebuild whole run |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | the same outline | targets own check |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | the same places | targets own check |
| scan chain length | 600 flops | 531 to 532 tile, 392 to 393 rebuild, 134 to 328 top; all flush | not flushed | scan flush and targets own checks |
| SLVT share per level | 32% | 6.2% tile, 2.9% rebuild, 5.2% top | 4.5% tile, 4.7% top | targets own check; revision from the flow's final report |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild, 1.45% top | 0.57% tile, not judged top | whole runs |
| clock slew at TT | 60 ps | 28.9 ps tile, 28.6 ps rebuild, 31.6 ps top | 28.6 ps tile, not judged top | whole runs |
| router and deck markers | 0 | 0 on every level | 0 tile, 0 in the router, deck not judged top | whole runs |
| line and branch coverage | 90% | 96.9% and 93.9% tile, 98.1% and 98.3% rebuild, 97.9% and 96.3% top | 97.4% and 94.5% tile, passed at `86577e5` (not recorded) top | whole runs |
| mutants caught | 26 of 30, 14 of 20 | tile 26 and 19 (bench of `f22cd4f`), rebuild 27 and 16, top 25 (miss) and 15; top 26 and 17 on the round 5 bench (CI's draw at `739da69`) | tile 27 and 19 (bench of `f22cd4f`), top not judged | whole runs |
| power at SS on the workload | none | 76.4 mW tile, 38.6 mW rebuild, 364.3 mW whole block | 76.7 mW tile, not judged whole block | whole runs |

## What is closed and what is open

Closed: the specification and interface, the RTL of all three levels with the capacity change,
the box-delete revision's RTL and bench as patches in `eco/`, the self-checking testbench (twelve
runs, with a tree model that checks the rebuild job sequence), the reference model with the
box-delete command, the constraints for the functional and shift modes, the flow from synthesis
through scan, clock trees, routing and GDS on every level of both revisions with the partitions'
views at every corner, the revision's layouts as an ECO inside the base's outline, pins, pin
order, macros and grid (sign-off's frozen check and `make box-frozen`), the top's grid fed at
its bumps, the hand-off views of both revisions with stand-alone SDCs per level, mode and corner,
and the own checks: scan flush through every chain, four-state reset on the final netlists, the
reset run from six random starts, the rebuild bank cover, the drift run at full length with its
job profile, flat timing across the hierarchy in both modes, the exceptions record, the plan's
targets, the bump table and the revision's frozen layout.

Open, each listed with its figure in `signoff/pending`:

- `job-walk-parent`: the design disagrees with Shortwing-KDT specification, Rebuild requests.
  The job's walk tests the last node of the kept path for the deleted share alone, so a splicing
  delete that leaves only the leaf's parent unbalanced gets its job dropped (`jobs_done` 28
  against the tree model's 29 in `make job-walk-parent`). Results are not affected, and a later
  update through the parent can still ask for its job, but the RTL is not fixed in this release.
- `box-top-whole-run`: no whole sign-off run of the box-delete revision's top reached a verdict
  (status table).
- `release-runs`: the release bars were judged only on `kdt_rebuild` (status table).

Also open, not in `signoff/pending`:

- Where the specification is silent, the bench's tree model follows the design: the reclaim
  walk takes the left child first, one insert may start reclaim jobs until 64 nodes are free or
  one is dropped, and a delete finds the highest copy of an identical point
  (`runs/mutants.rst`). The specification should state them.
- The bench cannot show at the ports that a box landed between a job's swap and its release.
- The design keeps up with about a million inserts a second when a window drifts steadily,
  since one rebuild job runs at a time and balance jobs cost about 9 rebuilt points an insert
  (Shortwing-KDT specification, Rebuild job). The requirements state no update rate.
- The sign-off bench takes about 44 s against the 40 s guide (about 49 s with the box phases),
  and 52 s in CI's run at `739da69` beside other work.
- The scan flush tests shifting, not capture, and no test patterns are delivered.
- Flat timing across the hierarchy runs on the base revision only.
- Release bars: `kdt_rebuild` passes them (29 checks, commit `1a12ffe`). The release runs of
  both revisions' tiles at `f22cd4f` were stopped by the out-of-memory killer and not run again,
  and the revision's top has none. The base top's release run failed on a stale pending row (status table).
- The box-delete revision's top has no whole sign-off run with a verdict: two runs were stopped
  by the out-of-memory killer and a third for lack of time (`runs/signoff.rst`). Its layout passed sign-off's frozen,
  placement, macros, grid, slack and DRC checks in a partial run of an earlier commit
  (`runs/box_eco.rst`), and frozen, bench, coverage and gate simulation in the stopped runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on every level and on the
box-delete revision's tile, with mutants at the top, the reference model's tests, the drift run
at full length, the tile's flow through global placement with
its equivalence proof, the early constraint checks on every level, and the floorplan check.

`make signoff` builds every level of both revisions to GDS (the partitions, their views at SS,
TT and FF, the top, then the box-delete revision's tile and top), runs the own checks
(`scan-flush`, `targets`, `bump-sources-check`, `reset-x-final`, `flat-timing`, `exceptions`,
`reset-random`, `rebuild-banks`, `drift-long`, `box-frozen`), runs the sign-off command whole on
`kdt_tile`, `kdt_rebuild` and `kdt_tile_box` side by side and then on `kdt_top` and `kdt_top_box` in turn
(`SIGNOFF_CONFIGS` picks fewer, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and collects
the hand-off views with `make handoff` and `make box-handoff`: GDS, LEF, Liberty per corner,
netlist, SPEF per corner and a stand-alone SDC for each mode and corner of each level, with a
manifest, in `build/handoff/` and `build/box/handoff/`. It fails if any step fails. From an empty
build folder it took 2 hours 50 minutes on 15 cores at `SIGNOFF_JOBS=4` (commit `1a12ffe`), with the
five sign-off runs sharing 47 GB, which one of them overran (`runs/signoff.rst`). The release bars are a run of their
own after the record, as `signoff run signoff/<config>.toml --release --out build/release/<config>`.

Other targets: `make <level>` (to GDS), the stages `<level>-synth`, `-floorplan`,
`-place_global`, `-place`, `-clock_tree`, `-clock_repair`, `-global_route`, `-detail_route`,
`-fill`, `-final`, `-gds`, and `abstracts`, `spef`, `check-floorplan`, `checks-bad` (the own
checks on damaged copies of the layouts), `handoff-sdc` and `handoff-sdc-bad` (the stand-alone
SDCs and their check on damaged copies), `pictures`, `paths` (the worst setup path of each
level), `reset-x` (on the RTL), `unit-sizes` (cells and flops per unit into
`doc/unit_sizes.rst`, from a synthesis that keeps the hierarchy, the routed netlists in `build/`
and sign-off's placement figures), with `THREADS=N`. Stages rerun when the content of their
inputs changes. Results go to `build/`, which should be a link to a scratch folder.

The box-delete revision's tile and top are built in `build/box/` by `make box-kdt_tile` and
`make box-kdt_top`, or a stage of either as `box-<level>-<stage>`, from the RTL that `make
box-sources` patches (`BOX_RTL_DIR=DIR` takes other RTL). The floorplan is an ECO on the base's
final layout and every later stage is the base's (`runs/box_eco.rst`). A level's own ECO
floorplan settings go in `eco/<level>.tcl`, which holds the top's M7 blockages over the rebuild
partition. The top reads the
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
