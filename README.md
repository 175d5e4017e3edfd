# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros.

![Routed top level](runs/layout.png)

The picture shows the base revision's routed top level of release 1.0 (the layouts that the make
signoff at `79c3a31` built) with each partition's routed layout placed inside it, as `make
pictures` draws it:
the four tiles across the north and the rebuild partition at the west end of the band below
them, the SRAMs and the register file in orange, the standard cells in grey-blue and every pin
of the top on the south edge in red. Wires and the supply mesh are left out.
`runs/layout_tile.png` and `runs/layout_rebuild.png` show the partitions alone.

## Release 1.0

This commit declares release 1.0 of Shortwing-KDT. Its RTL, constraints and flow are those of
commit `79c3a31`, whose make signoff below built the released layouts. It holds two revisions of
the block, the base revision and the box-delete revision, which was laid out as an ECO on the
base's frozen floorplan. Every level of both revisions has SIGNOFF PASS in a whole sign-off run.
Every level of both revisions also passed the release bars (`signoff run --release`) on the
same build: SIGNOFF PASS on all five configurations, so every level is signed off
(`runs/signoff.rst`, release runs at `79c3a31`).
Each level has GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner and a stand-alone SDC
for each mode and corner (`make handoff` and `make box-handoff`). The box-delete revision's
rebuild partition is the base's layout. Chip integration reads Shortwing-KDT integration notes.

The figures below come from one `make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_TOP_JOBS=8`
run from a clean checkout of commit `79c3a31`, as one command, end to end, from an empty build
folder: every level of both revisions built to GDS, every own check passed, the sign-off command
gave SIGNOFF PASS on all five configurations, and both revisions' hand-off views were collected
(`make signoff: every step passed`, 3 hours 35 minutes on 15 cores; `runs/signoff.rst`). CI
(`make ci` through `.ci/run`) on a clean clone of commit `79c3a31` with an empty HOME passed all
15 steps in 26 minutes. Later commits change documents and run records, and add the `box-targets`
own check (the base's targets check read on the revision's layouts) to make signoff; CI on a clean
clone of commit `89f0a6e` with an empty HOME passed all 15 steps.

| level | revision | whole sign-off run (make signoff at `79c3a31`) | release run (same build, after the record) | open items |
|---|---|---|---|---|
| `kdt_tile` | base | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | none |
| `kdt_rebuild` | both | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | none |
| `kdt_top` | base | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | none |
| `kdt_tile` | box-delete | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | none |
| `kdt_top` | box-delete | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | none |

Die sizes are the same in both revisions: tile 134.46 x 228.42 um, rebuild 200.448 x 73.44 um,
top 577.908 x 360.99 um. The revision's tile and top keep the base's outline, pins, pin order,
macro places and supply grid: sign-off's frozen check (ports, pins, pin order, outline) passed
on both, and `make box-frozen` found every macro, tap cell and supply wire of the base in place.

## Targets and results

Each figure is from the whole sign-off run of its level in the make signoff at `79c3a31`, unless
the row names another run.

| target | limit | base revision | box-delete revision | run |
|---|---|---|---|---|
| core clock at SS, 5% OCV | 1.25 ns | setup slack +36.9 ps tile, +93.6 ps rebuild, +34.3 ps top; flat across the hierarchy +22.7 ps | +48.4 ps tile, +121.3 ps top; flat +36.8 ps | whole runs; flat timing own checks in the make signoff |
| hold at SS, TT and FF | 0 ps | +11.1 ps tile, +9.8 ps rebuild, +12.5 ps top; flat +10.3 ps at FF | +10.1 ps tile, +12.7 ps top; flat +10.3 ps at FF | whole runs; flat timing own checks |
| front-end clock | 2.0 ns | flat +303.0 ps setup at SS, +16.3 ps hold at FF | flat +350.7 ps setup at SS, +14.2 ps hold at FF | flat timing own checks |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,022 (90.7%) | 2,906 (87.2%) with box deletes in the mix | bench of every whole run |
| cells, tile | about 22,000 planned, 44,000 ceiling | 33,196 | 34,756 | tile whole runs |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,713 | the base's | rebuild whole run |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 18,639 | 19,102 | top whole runs |
| utilization, tile | 52% | 50.4% | 51.0% | `targets` in the make signoff; `box-targets` (added at `13e013c`) on the same build |
| utilization, rebuild | 54% | 52.8% | the base's | targets own check |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | the same outline | targets own check |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | the same places | targets own check |
| scan chain length | 600 flops | 531 to 532 tile, 392 to 393 rebuild, 134 to 328 top; all flush | all flush | scan flush and targets own checks |
| SLVT share per level | 32% | 4.1% tile, 2.9% rebuild, 3.3% top | 6.1% tile, 6.8% top | `targets` in the make signoff; `box-targets` (added at `13e013c`) on the same build |
| clock slew at TT | 60 ps | 28.5 ps tile, 28.6 ps rebuild, 35.5 ps top | 28.2 ps tile, 36.8 ps top | whole runs |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild, 1.45% top | 0.57% tile, 1.45% top | whole runs |
| mutants caught | 26 of 30, 14 of 20 | tile 26 and 18, rebuild 27 and 16, top 26 and 14 | tile 27 and 19, top 26 and 15 | whole runs |
| line and branch coverage | 90% | 97.0% and 94.0% tile, 98.1% and 98.3% rebuild, 97.9% and 96.3% top | 98.7% and 97.1% top | whole runs |
| power at SS on the workload | none | 76.2 mW tile, 38.6 mW rebuild, 363.1 mW whole block | 76.7 mW tile, 365.3 mW whole block | whole runs |

## What is closed and what is open

Closed: sign-off of every level of both revisions, in whole runs and release runs; the
specification and interface, the RTL of all three levels with the capacity change,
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
targets on both revisions' layouts, the bump table and the revision's frozen layout.

`signoff/pending` lists no open item. Open, and listed here:

- The bench cannot show at the ports that a box landed between a job's swap and its release.
- Mutant survivors (`runs/mutants.rst`, round 6): tile 24 (a request raised after every insert)
  changes only timing; tile 9 and 12 change nothing a port shows; tile 25 needs a job with no
  live point, which the base never makes. The top's control draw meets its bar by one.
- The design keeps up with about a million inserts a second when a window drifts steadily,
  since one rebuild job runs at a time (Shortwing-KDT specification, Rebuild job). The
  requirements state no update rate.
- The sign-off bench takes about 44 s against the 40 s guide.
- The scan flush tests shifting, not capture, and no test patterns are delivered.
- Duplicates kept in the bench: the job sequence's two refill loops, and the tree walks of
  `model_balance_leaf` and `model_balance_router`.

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
