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

## Status

Figures in this section come from one end-to-end `make signoff SIGNOFF_ARGS=--record`, started
at commit `0753dab` on the layouts of the capacity change (RTL of commit `1e2d92c`), unless a
row names another run. The commits merged while it ran touched only the box-delete revision's
files and the hand-off SDC generator, which its last step used. Its log excerpts are in
`runs/signoff.rst`.

| level | die (um) | whole sign-off run | open items |
|---|---|---|---|
| `kdt_tile` | 134.46 x 228.42 | SIGNOFF OPEN, 27 checks passed | mutants 24 of 30 against 26 |
| `kdt_rebuild` | 200.448 x 73.44 | SIGNOFF PASS, 28 checks passed | none |
| `kdt_top` | 577.908 x 360.99 | SIGNOFF OPEN, 27 checks passed | mutants 25 of 30 against 26; levels, since the tile is OPEN |

The RTL changed after the freeze at commit `cf0b722` for map capacity (the design review's
second set, cases 1 and 4): the tile splices out deleted nodes, frees them after the searches
running at that moment, takes jobs of up to 512 live points and reclaims flagged routers before
it would refuse an insert. Both capacity runs fail on the frozen RTL and pass on this one
(`runs/capacity_tests.rst`). The drift run at full length (600 live points a tile, 15,200
inserts) passes in 11.9 million core cycles, behind 3,613 rebuild jobs. It is too long for the
sign-off bench, so it runs as the own check `make drift-long`, and the sign-off bench's drift run
holds 150 live points a tile over three turnovers.

The tile's and the top's mutant draws stay below the bar after three rounds of better tests.
Every survivor changes no result, refusal or counter but jobs_done at the ports, or is argued
unreachable there (`runs/mutants.rst`). Of the three levels only `kdt_rebuild` is signed off.
CI on a clean clone of commit `297b9c2` passed all 13 steps in 20 minutes.

The box-delete revision (an ECO on the frozen floorplan) has its RTL patch and bench patch in
`eco/`, with all twelve bench runs passing on it (nine box phases; bench run at commit
`297b9c2`). Its tile is laid out at
51.4% utilization against 52%, +40.4 ps setup and +12.0 ps hold in the flow's timer, with
pins, outline, macros and grid as in the base (`runs/box_eco.rst`, layout at commit `8c1cbbc`).
Its top (layout at commit `c2c36d1`) routes clean with
ten M7 blockages over the rebuild partition's strap ends, a setting of the revision alone, at +74.6 ps setup and +12.7 ps hold in the flow's
timer, 31,715 cells, and sign-off's frozen, placement, macros, grid, slack and DRC checks pass
on it. The rebuild partition ships the base layout. A whole sign-off run of the revision's tile
(commit `17d35f0`) passed 26 checks, frozen, DRC and gate simulation among them, and failed
mutants (25 of 30), record (no figures recorded yet) and structure (a stale unread-input list,
mended in `cf83086` and passing alone). No whole run of the revision's top is recorded, and
release 1.0 is not declared.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 1.25 ns | sign-off setup slack +51.7 ps tile, +93.6 ps rebuild, +125.3 ps top; flat timing of all levels +44.4 ps | whole runs; flat timing in the same make signoff |
| hold at SS, TT and FF | 0 ps | sign-off +12.2 ps tile, +9.8 ps rebuild, +12.4 ps top; flat +10.3 ps at FF | whole runs; flat timing in the same make signoff |
| front-end clock | 2.0 ns | flat +355.5 ps setup at SS, +14.8 ps hold at FF | flat timing in the same make signoff |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,022 (90.7%), now also a bench failure below the bar | bench in every whole run |
| cells, tile | about 22,000 planned, 44,000 ceiling | 33,152 synthesized, 41,306 routed | tile whole run |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,720 synthesized, 12,138 routed | rebuild whole run |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 18,658 synthesized, 28,758 routed with taps and tree | top whole run |
| utilization, tile | 52% | 50.9% base, 51.4% box-delete revision | tile whole run; box ECO layout at `8c1cbbc` |
| utilization, rebuild | 54% | 52.8% | rebuild whole run |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | targets check |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | targets check |
| scan chain length | 600 flops | 531 to 532 tile, 392 to 393 rebuild, 134 to 328 top; all flush | scan flush and targets checks |
| SLVT share per level | 32% | 6.2% tile, 2.9% rebuild, 5.2% top | targets check |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild, 1.45% top | whole runs |
| clock slew at TT | 60 ps | 28.9 ps tile, 28.6 ps rebuild, 31.6 ps top | whole runs |
| router and deck markers | 0 | 0 on every level | whole runs |
| line and branch coverage | 90% | 96.9% and 93.9% tile, 98.1% and 98.3% rebuild, 97.9% and 96.3% top | whole runs |
| mutants caught | 26 of 30, 14 of 20 | tile 24 (miss) and 18, rebuild 27 and 16, top 25 (miss) and 15 | whole runs |
| power at SS on the workload | none | 76.4 mW tile, 38.6 mW rebuild, 364.3 mW whole block | whole runs |

## What is closed and what is open

Closed: the specification and interface, the RTL of all three levels with the capacity change,
the self-checking testbench (twelve runs), the reference model with the box-delete command, the
constraints for the functional and shift modes, the flow from synthesis through scan, clock
trees, routing and GDS on every level with the partitions' views at every corner, the top's grid
fed at its bumps, stand-alone hand-off SDCs per level, mode and corner (exact per port after a
fix to the clock-path credit, `runs/handoff_sdc.rst`), and the own checks: scan flush through
every chain, four-state reset on the final netlists, the reset run from six random starts, the
rebuild bank cover, the drift run at full length with its job profile, flat timing across the
hierarchy in both modes, the exceptions record, the plan's targets and the bump table.

Open, each listed with its figure in `signoff/pending`:

- Mutants: tile 24 of 30 and top 25 of 30 against 26 (`runs/mutants.rst`). The survivors that
  change only which rebuild jobs run would need a check of the job sequence against a tree
  model, which the bench does not have.

Also open, not in `signoff/pending`:

- The box-delete revision: its tile's whole run fails mutants (25 of 30) and has no recorded
  figures; no whole run of its top is recorded; make signoff does not run the revision's
  configurations yet; no hand-off views of the revision; release 1.0 is not declared. The bench
  cannot show at the ports that a box landed between a job's swap and its release.
- The design keeps up with about a million inserts a second when a window drifts steadily,
  since one rebuild job runs at a time and balance jobs cost about 9 rebuilt points an insert
  (Shortwing-KDT specification, Rebuild job). The requirements state no update rate.
- The sign-off bench takes 42 s against the 40 s guide (47 s with the box phases).
- The scan flush tests shifting, not capture.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on every level with
mutants at the top, the reference model's tests, the tile's flow through global placement with
its equivalence proof, the early constraint checks on every level, and the floorplan check.

`make signoff` builds every level to GDS (partitions, their views at SS, TT and FF, then the
top), runs the own checks (`scan-flush`, `targets`, `bump-sources-check`, `reset-x-final`,
`flat-timing`, `exceptions`, `reset-random`, `rebuild-banks`, `drift-long`), runs the sign-off command whole on `kdt_tile`, `kdt_rebuild` and `kdt_top` in
that order (`SIGNOFF_LEVELS` picks fewer, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`),
and collects the hand-off views with `make handoff`: GDS, LEF, Liberty per corner, netlist,
SPEF per corner and a stand-alone SDC for each mode and corner of each level, with a manifest,
in `build/handoff/`. It fails if any step fails. A whole run of all three levels takes about
two hours on 8 cores.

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
