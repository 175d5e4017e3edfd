# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros.

![Routed top level](runs/layout.png)

The picture shows the routed top level of commit `07190eb` with each partition's routed layout
placed inside it, as `make pictures` draws it: the four tiles across the north and the rebuild
partition at the west end of the band below them, the SRAMs and the register file in orange, the
standard cells in grey-blue and every pin of the top on the south edge in red. Wires and the
supply mesh are left out. `runs/layout_tile.png` and `runs/layout_rebuild.png` show the
partitions alone.

## Status

The RTL has changed since the freeze at commit `cf0b722`, for map capacity: the two capacity
weaknesses of the design review's second set (cases 1 and 4) failed their new bench runs on the
frozen RTL (`runs/capacity_tests.rst`), and the tile now splices out deleted nodes, frees them
after the searches running at that moment, takes jobs of up to 512 live points and reclaims
deleted nodes before it would refuse an insert. That node management was reviewed before its
RTL (Shortwing-KDT design review). The deleted-node run passes on it; the drift run does not
finish within the bench's watchdog and is a listed miss.

The whole sign-off runs below are of the frozen RTL's layouts. The layouts of the capacity
change, RTL of commit `1e2d92c` (tile and top rebuilt, the rebuild's netlist unchanged), have reached GDS with the flow's
own timing only: tile +44.8 ps setup at SS and +12.5 ps hold at FF, 41,306 cells, 50.9%
utilization; top +118.9 ps and +12.7 ps, 28,758 cells; no router marker on either. A whole
sign-off run of `kdt_rebuild` on the present RTL (its layout unchanged) gave SIGNOFF OPEN, 25
checks passed, open only bench, coverage, mutants and gate simulation, all behind the drift run:
setup +93.6 ps at SS, hold +9.8 ps at FF, IR 0.32%, 38.6 mW. The tile's whole run on its new
layout has not finished, and no end-to-end `make signoff` has been made, so no level
is signed off at the present commit.

| level | die (um) | last whole sign-off run | layout of commit |
|---|---|---|---|
| `kdt_tile` | 134.46 x 228.42 | SIGNOFF PASS, 28 checks passed | `38f124b` (frozen RTL) |
| `kdt_rebuild` | 200.448 x 73.44 | SIGNOFF PASS, 28 checks passed | `38f124b` (frozen RTL) |
| `kdt_top` | 577.908 x 360.99 | SIGNOFF OPEN, 28 checks passed, mutants open | `07190eb` (frozen RTL) |

The outlines are fixed from here on and the box-delete revision keeps them. The revision's
specification, interface and reference model are written and reviewed; its RTL patch and ECO
stages are not.

## Targets and results

Figures come from the runs named in the last column, each with its commit. "Whole runs" are
the sign-off runs of `runs/signoff.rst`: the partitions on their layouts of commit `38f124b`,
which the flow of `07190eb` rebuilds to the same final DEF, the top on its layout of
`07190eb`, all with the RTL of `cf0b722`. The other records are in
`runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 1.25 ns | sign-off setup slack +36.9 ps tile, +93.6 ps rebuild, +73.8 ps top; flat timing of all levels +24.6 ps | whole runs; flat timing `07190eb` |
| hold at SS, TT and FF | 0 ps | sign-off +12.7 ps tile, +9.8 ps rebuild, +12.5 ps top; flat +10.3 ps at FF | whole runs; flat timing `07190eb` |
| front-end clock | 2.0 ns | flat +277.0 ps setup at SS, +15.5 ps hold at FF | flat timing `07190eb` |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,023 (90.7%) on the frozen RTL, 3,022 with the capacity change | bench in every whole run, RTL `cf0b722`; bench run at `05b40e7` |
| cells, tile | about 22,000 planned, 44,000 ceiling | 32,077 synthesized, 39,048 routed (frozen RTL); 33,165 and 41,306 with the capacity change | tile whole run; flow at `1e2d92c` |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,720 synthesized, 12,138 routed | rebuild whole run |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 18,650 synthesized, 29,943 routed with taps and tree | synthesis `cf0b722`, routed `07190eb` |
| utilization, tile with box-delete growth | 52% | 50.9% with the capacity change, 52.6% with 8% more cells (estimate, miss) | targets check, layouts of `1e2d92c` |
| utilization, rebuild | 54% | 52.8% | targets check, layouts `38f124b` |
| die aspect | 1.59 to 1.61 | 1.601 (577.908 x 360.99 um) | targets check, `07190eb` |
| partition channels | 12 um | 11.844 to 11.892 um between tiles, 11.904 um above the rebuild | targets check, `07190eb` |
| scan chain length | 600 flops | 526 to 527 tile, 392 to 393 rebuild, 134 to 328 top; all 95 flush | scan flush, `07190eb` |
| SLVT share per level | 32% | 4.2% tile, 2.9% rebuild, 4.7% top | targets check, layouts `38f124b` and `07190eb` |
| static IR drop | 1% per partition, 2% top | 0.57% tile, 0.32% rebuild; top 1.13% VDD and 1.44% VSS, fed at the bumps | whole runs |
| clock slew at TT | 60 ps | 27.7 ps tile, 28.6 ps rebuild, 31.2 ps top | whole runs |
| router and deck markers | 0 | 0 on every level | whole runs |
| line and branch coverage | 90% | 98.4% and 97.0% tile, 99.6% and 99.6% rebuild, 99.1% and 98.4% top | whole runs |
| mutants caught | 26 of 30, 14 of 20 | tile 27 and 18, rebuild 26 and 16, top 24 (miss) and 15 | whole runs |
| power at SS on the workload | none | 75.9 mW tile, 38.2 mW rebuild, 361.4 mW whole block | whole runs |

## What is closed and what is open

Closed: the specification and interface, the RTL of all three levels with the capacity change,
the self-checking testbench (twelve runs), the reference model with the box-delete command, the
constraints for the functional and shift modes, the flow from synthesis through scan, clock
trees, routing and GDS on every level with the partitions' views at every corner, the top's grid
fed at its bumps, stand-alone hand-off SDCs per level, mode and corner, and the own checks: scan
flush through every chain, four-state reset on the final netlists, the reset run from six random
starts, the rebuild bank cover, flat timing across the hierarchy in both modes, the exceptions
record, the plan's targets and the bump table.

Open, each listed with its figure in `signoff/pending`:

- The drift run does not finish on the capacity change's RTL (12,000,000 cycles, 25,723 of
  25,904 updates confirmed, no refusal); coverage, gate simulation and mutants are judged only
  when every run passes, so they are open with it. The top's mutant draw last caught 24 of 30
  against 26, on the frozen RTL.
- No whole sign-off run of the tile and the top and no end-to-end `make signoff` on the layouts
  of this commit; the rebuild's whole run is OPEN behind the drift run alone.
- The tile reads 50.9% with the capacity change and an estimated 52.6% with the box-delete
  revision's 8% more cell area, against 52%, in its frozen outline.

Also open, not in `signoff/pending`:

- The box-delete revision: specification, interface, reference model and design review are
  done (its review's five findings are open for its RTL); its RTL patch in eco/, bench runs, ECO
  layout stages, sign-off configurations with a frozen table, and release 1.0 are not started.
- The scan flush tests shifting, not capture.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on every level with
mutants at the top, the reference model's tests, the tile's flow through global placement with
its equivalence proof, the early constraint checks on every level, and the floorplan check.

`make signoff` builds every level to GDS (partitions, their views at SS, TT and FF, then the
top), runs the own checks (`scan-flush`, `targets`, `bump-sources-check`, `reset-x-final`,
`flat-timing`), runs the sign-off command whole on `kdt_tile`, `kdt_rebuild` and `kdt_top` in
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
