# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros. Release 1.1 adds a 900 MHz speed grade of the box-delete revision, which drops into
the same place on the chip.

![Routed top level](runs/layout.png)

The picture shows the base revision's routed top level of release 1.0 (the layouts that the make
signoff at `79c3a31` built) with each partition's routed layout placed inside it, as `make
pictures` draws it:
the four tiles across the north and the rebuild partition at the west end of the band below
them, the SRAMs and the register file in orange, the standard cells in grey-blue and every pin
of the top on the south edge in red. Wires and the supply mesh are left out.
`runs/layout_tile.png` and `runs/layout_rebuild.png` show the partitions alone, and
`runs/layout_900.png`, `runs/layout_tile_900.png` and `runs/layout_rebuild_900.png` the 900 MHz
grade's layouts of release 1.1 (the make signoff-900 at `52235b0`), drawn the same way (`make
g900-pictures`).

## Release 1.1: the 900 MHz grade

Release 1.1 is declared. It adds the box-delete revision at a core clock of 900 MHz (1.111 ns),
and its RTL, constraints and flow are those of commit `52235b0`, whose make signoff-900 below
built the released layouts; every level passed its whole sign-off run in that make and its
release run on the same build. The grade keeps release 1.0's outline, pins,
pin order, partition places, macro places and grids, and the box-delete revision's RTL: at 1.111 ns
the grade's own layouts met timing without an RTL change. The grade builds in `build/g900/` by
`make signoff-900` and `make g900-TARGET`; its period and budgets are in
`constraints/grade_900.tcl`, which every level's SDC reads, and its layout changes are the hooks
in `grade/900`: the scan chains stitched again by clock-tree leaf after the tree, and SLVT cells
given back to LVT after the routed repair where the slack allows (Shortwing-KDT specification,
900 MHz speed grade; `runs/grade900.rst`). Release 1.0 keeps building as released: `make
signoff` reads none of the grade's files.

The release build is one `make signoff-900 SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_TOP_JOBS=6` from a clean checkout of commit `52235b0` with an empty build folder, as one
command, end to end: release 1.0's layouts rebuilt for the frozen checks, the grade's three levels
to GDS, its own checks (scan flush through every chain, four-state reset on the final netlists,
flat timing in both modes at SS, TT and FF, the targets check, the bump table, the frozen check of
every macro, tap cell and supply wire against release 1.0's final layouts), the sign-off command
whole on `kdt_tile_900`, `kdt_rebuild_900` and `kdt_top_900`, and the hand-off views of every
level. It ended with `make signoff: every step passed` after 2 hours 34 minutes on 15 cores,
beside the partitions' release runs. Its recorded figures equal those of the grade's first
build at `d58de26`, and its final layouts are that build's bit for bit (SHA-256 of each final
DEF), so `runs/signoff.csv` did not change. The release runs (`signoff run
signoff/<config>.toml --release`) followed on the same build, each after its level's whole run
(`runs/signoff.rst`, release 1.1).

| level | whole sign-off run (make signoff-900 at `52235b0`) | release run (same build, after the record) | open items |
|---|---|---|---|
| `kdt_tile_900` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | none |
| `kdt_rebuild_900` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | none |
| `kdt_top_900` | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | none |

Release 1.0 still builds as released: the commit that gave the SDCs their grade files
(`e26ffe7`) changed files that release 1.0's build reads, so `make signoff SIGNOFF_ARGS=--record`
ran again from a clean checkout of it. Its netlists equal the released ones of `79c3a31`
(SHA-256), and it ended with `make signoff: every step passed`, SIGNOFF PASS on all five
configurations and every recorded figure equal to release 1.0's (`runs/signoff.rst`, release 1.0
built again at `e26ffe7`). Later commits change no stage input of release 1.0: the make of
release 1.0's layouts ran no stage on that build at `b71258c` and again at `4899323`, and the
make signoff-900 at `52235b0`, which builds release 1.0's layouts for its frozen checks, gave
final netlists of the base revision equal to the released ones by SHA-256 (`kdt_tile`
07e5feca2945, `kdt_rebuild` f98fc956605c, `kdt_top` 6869a32055a8).

## Release 1.0

Release 1.0 of Shortwing-KDT was declared at commit `9c5582a` and stands. Its RTL, constraints and flow are those of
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

Each figure of release 1.0 is from the whole sign-off run of its level in the make signoff at
`79c3a31`, and each of the 900 MHz grade from the make signoff-900 at `52235b0` (release 1.1;
the same figures as the grade's first build at `d58de26`), unless the row names another run.

| target | limit | base revision | box-delete revision | 900 MHz grade (make signoff-900 at `52235b0`) | run |
| --- | --- | --- | --- | --- | --- |
| core clock at SS, 5% OCV | 1.25 ns; 1.111 ns for the grade | setup slack +36.9 ps tile, +93.6 ps rebuild, +34.3 ps top; flat across the hierarchy +22.7 ps | +48.4 ps tile, +121.3 ps top; flat +36.8 ps | setup slack +28.1 ps tile, +23.8 ps rebuild, +20.4 ps top; flat +12.4 ps | whole runs; flat timing own checks in the make signoff |
| hold at SS, TT and FF | 0 ps | +11.1 ps tile, +9.8 ps rebuild, +12.5 ps top; flat +10.3 ps at FF | +10.1 ps tile, +12.7 ps top; flat +10.3 ps at FF | +10.1 ps tile, +12.2 ps rebuild, +11.9 ps top; flat +10.1 ps at FF | whole runs; flat timing own checks |
| front-end clock | 2.0 ns | flat +303.0 ps setup at SS, +16.3 ps hold at FF | flat +350.7 ps setup at SS, +14.2 ps hold at FF | flat +251.8 ps setup at SS, +15.1 ps hold at FF | flat timing own checks |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,022 (90.7%) | 2,906 (87.2%) with box deletes in the mix | 2,967 (89.0%) with box deletes in the mix | bench of every whole run |
| cells, tile | about 22,000 planned, 44,000 ceiling | 33,196 | 34,756 | 34,653 | tile whole runs |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,713 | the base's | 10,785 | rebuild whole run |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 18,639 | 19,102 | 19,169 (ceiling 37,000) | top whole runs |
| utilization, tile | 52% | 50.4% | 51.0% | 50.7% | `targets` in the make signoff; `box-targets` (added at `13e013c`) on the same build |
| utilization, rebuild | 54% | 52.8% | the base's | 52.9% | targets own check |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | the same outline | the same outline | targets own check |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | the same places | the same places | targets own check |
| scan chain length | 600 flops | 531 to 532 tile, 392 to 393 rebuild, 134 to 328 top; all flush | all flush | 521 to 554 tile, 384 to 406 rebuild, 134 to 345 top, stitched by clock-tree leaf; all flush | scan flush and targets own checks |
| SLVT share per level | 32% | 4.1% tile, 2.9% rebuild, 3.3% top | 6.1% tile, 6.8% top | 1.1% tile, 0.2% rebuild, 0.9% top, after the recovery to LVT | `targets` in the make signoff; `box-targets` (added at `13e013c`) on the same build |
| clock slew at TT | 60 ps | 28.5 ps tile, 28.6 ps rebuild, 35.5 ps top | 28.2 ps tile, 36.8 ps top | 28.1 ps tile, 28.2 ps rebuild, 28.9 ps top | whole runs |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild, 1.45% top | 0.57% tile, 1.45% top | 0.64% tile, 0.36% rebuild, 1.62% top | whole runs |
| mutants caught | 26 of 30, 14 of 20 | tile 26 and 18, rebuild 27 and 16, top 26 and 14 | tile 27 and 19, top 26 and 15 | tile 28 and 19, rebuild 27 and 16, top 26 and 16 | whole runs |
| line and branch coverage | 90% | 97.0% and 94.0% tile, 98.1% and 98.3% rebuild, 97.9% and 96.3% top | 98.7% and 97.1% top | 97.4% and 94.6% tile, 99.6% and 99.6% rebuild, 98.5% and 96.9% top | whole runs |
| power at SS on the workload | none | 76.2 mW tile, 38.6 mW rebuild, 363.1 mW whole block | 76.7 mW tile, 365.3 mW whole block | 86.2 mW tile, 43.1 mW rebuild, 409.8 mW whole block | whole runs |
| hold buffers, on scan shift paths | none | 32,558 placed, 21,602 on shift paths (whole engine, Shortwing-KDT specification) | - | 7,869, 1,224 on shift paths (four tiles of 1,089 and 214, rebuild 426 and 14, top 3,087 and 354) | `make g900-grade-hold-buffers` on the make signoff-900 builds at `d58de26` and `52235b0`, equal; release 1.0 from the specification |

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

The 900 MHz grade of release 1.1: closed are its constraints (one SDC per level, the grade's
period and budgets in `constraints/grade_900.tcl`), its make (`make signoff-900`, `make
g900-TARGET`), its layouts of every level at 1.111 ns on release 1.0's floorplan, its scan chains
stitched by clock-tree leaf, its SLVT recovery, its own checks, and the specification's and
integration notes' sections on it. Sign-off: SIGNOFF PASS in whole runs of `kdt_tile_900`,
`kdt_rebuild_900` and `kdt_top_900` in the make signoff-900 at `52235b0`, which passed every step
as one command, and in the release runs of all three on the same build. CI on a clean clone of
`bc4460a` (release 1.1's documents, the grade's record targets `g900-grade-restitch-bad` and
`g900-grade-equiv`, and the equivalence script's black boxes and verdict line) with an empty
HOME passed all 23 steps in 28 minutes; later commits change documents and the restitch
bad-input script, which CI does not run.

Open for the 900 MHz grade, and listed here:

- Mutant survivors of the grade's draws, for which the bench, locked for the grade, cannot be
  given better tests: tile 10 and 12 (all modules) and 93 (control); rebuild 4, 15 and 26 (all) and 94, 105,
  107 and 113 (control); top 4, 21, 22 and 31 (all) and 98, 100, 103 and 108 (control). Every
  draw meets its bar.
- Sign-off's RTL check leaves compare points to random cycles, listed as undecided, not proven
  by it: 49 of 30,457 in the tile (the distance unit's partial products) and 37 of 18,305 in the
  top (the search links' control stages). The grade's own equivalence run (`make
  g900-grade-equiv` on the make signoff-900 build of `52235b0`) proved each level's final netlist
  equal to the grade's RTL at all three levels, with scan held off, from reset, an x
  of the RTL taken as any value, and at the top the partitions as black boxes compared at their
  pins (`runs/grade900.rst`, final equivalence).
- The sign-off bench of the grade's top takes 44 s against the 40 s guide, as in release 1.0.
- The grade's top did not repeat exactly once: a build of `d58de26` in a working tree at 8
  threads gave another top than the clean checkout's, from the same floorplan database, in the
  timing-driven global placement's virtual repair (`runs/grade900.rst`, run 4). The clean
  checkouts of `d58de26` and `52235b0` gave the same final layouts at every level, bit for bit;
  the cause of the working tree's difference was not found. The partitions and release 1.0
  repeat bit for bit.
- The grade's RTL is the box-delete revision's: no path of the grade's layouts asked for the
  restructured square sums or router compares that the grade's plan named, so none was made, and
  no module needed an equivalence proof of its own. Useful clock skew was not used either.
- The tile's flat setup slack at SS is +12.4 ps at 1.111 ns, less than release 1.0's margins,
  after the SLVT recovery took 20 ps of slack as its bar.
- The SLVT recovery checks slew limits on each swapped cell, not capacitance limits; sign-off's
  electrical check, which reads both, passed on every level.
- The synthesis stamp does not hold the thread count, so a netlist synthesized at another
  `THREADS` is kept; the recorded builds all ran at `THREADS=8` from an empty build folder.
- The baseline record `make g900-grade-units` reads release 1.0's extracted parasitics of the
  final layouts, which make signoff writes and make signoff-900 does not: on the build of a make
  signoff-900 alone it stops on the missing file (seen on release 1.1's build). The baseline in
  `runs/grade900.rst` was taken on a build of make signoff.

`signoff/pending` lists no open item. Open for release 1.0, and listed here:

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
checks on damaged copies of the layouts), `handoff-sdc` and `handoff-sdc-bad` (the stand-alone
SDCs and their check on damaged copies), `pictures`, `paths` (the worst setup path of each
level), `reset-x` (on the RTL), `unit-sizes` (cells and flops per unit into
`doc/unit_sizes.rst`, from a synthesis that keeps the hierarchy, the routed netlists in `build/`
and sign-off's placement figures), with `THREADS=N`. Stages rerun when the content of their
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
