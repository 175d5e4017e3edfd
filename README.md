# Shortwing-KDT

Shortwing-KDT is the k-d tree map engine of a lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points as four k-d trees, one in each of four hardened search tiles, and
answers five-nearest-neighbor queries against all of them while points are inserted and
deleted. A hardened rebuild partition rebalances subtrees in the background. The block is
implemented in ASAP7 at 800 MHz as `kdt_top`, four `kdt_tile` and one `kdt_rebuild`, with 63
SRAM macros.

![Routed top level](runs/layout.png)

The picture shows the routed top level at commit `b9254e2`, drawn by the flow's picture stage
and scaled down: the four tiles across the north, the rebuild partition at the west end of the
band, and every pin on the south edge.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), each with its
commit. Nothing is signed off yet: the partitions' whole sign-off runs are open (rebuild) and
failing (tile), and the top's failed on a stale view; `signoff/pending` lists every miss.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 1.25 ns | sign-off setup slack +35.6 ps tile, +68.8 ps rebuild; top +12.7 ps by the flow's timer (its sign-off timing crashed) | routed, `b9254e2` |
| hold at SS and FF | 0 ps | sign-off +12.9 ps tile, +15.0 ps rebuild; top +12.7 ps at FF by the flow's timer | routed, `b9254e2` |
| front-end clock | 2.0 ns | in the top's figure above | routed, `b9254e2` |
| sustained search rate during a rebuild | 80% of ideal, 2,667 visits per 1,000 cycles | 3,049 (91.5%); seeds 13 to 17: 2,794 to 3,120 | throughput, `9b9862c`, unchanged since |
| cells, tile | about 22,000 planned, 44,000 ceiling | 32,077 synthesized, 38,851 routed | routed, `b9254e2` |
| cells, rebuild | about 18,000 planned, 36,000 ceiling | 10,720 synthesized, 12,874 routed | routed, `b9254e2` |
| cells, top's own | about 10,000 planned, 20,000 ceiling | 22,489 synthesized, over the ceiling | placement, `f530cb5` |
| utilization, tile with box-delete growth | 52% | 51.6% (sign-off, base revision) | routed, `b9254e2` |
| utilization, rebuild | 54% | 54.8% (sign-off) | routed, `b9254e2` |
| die aspect | 1.59 to 1.61 | 1.599 (562.68 x 351.81 um) | placement, `f530cb5` |
| partition channels | 12 um | 11.88 um between tiles, 11.904 um above the rebuild | placement, `f530cb5` |
| scan chain length | 600 flops | 527 tile, 393 rebuild, 463 top | placement, `f530cb5` |
| SLVT share per level | 32% | 3.9% tile, 1.4% rebuild, 5.7% top | routed, `b9254e2` |
| static IR drop | 1% per partition, 2% top | 0.60% tile, 0.32% rebuild, 7.76% top (miss) | routed, `b9254e2` |
| router markers | 0 | 8 tile (M4 at SRAM seams) in sign-off, 0 rebuild, 0 top by the router | routed, `b9254e2` |
| clock slew at TT | 60 ps | 177 ps tile, 212 ps rebuild behind clock gates (miss) | routed, `b9254e2` |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 15, tile 27 and 17, rebuild 23 (miss) and 16 | routed, `b9254e2` |

## What is closed and what is open

Closed at commit `b9254e2`: the specification and interface, the full RTL of all three levels,
the self-checking testbench (twelve runs, all passing, 3,049 visits per 1,000 cycles), the
reference model, constraints for both modes, the sign-off configurations, and the flow from
synthesis through scan, clock trees, routing and GDS on every level, with the partitions'
abstracts.

Open, each listed with its figure in `signoff/pending`:

- The top's sign-off timing must be rerun on fresh partition views (the flow now waits for
  every corner's view), and its grid must be strengthened for IR drop.
- The tile's SRAM columns need a gap at their seams, and gated clock branches in both
  partitions need buffering for slew.
- The rebuild's seven surviving mutants change nothing at the top's ports; the bench still
  catches 23 of 30 there.
- The top's own logic is over its cell ceiling.
- A map drifting in one direction can still reach the depth limit, and deleted nodes below
  the deleted-share threshold can still fill a tile (design review, second set, cases 1 and 4).
- RTL freeze is not declared, and the box-delete revision is not started.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks on every level with mutants at
the top, the reference model's tests, the tile's flow through global placement with its
equivalence proof, the early constraint checks on every level, and the floorplan check.

Other targets: `make <level>` (to GDS), the stages `<level>-synth`, `-floorplan`,
`-place_global`, `-place`, `-clock_tree`, `-clock_repair`, `-global_route`, `-detail_route`,
`-fill`, `-final`, `-gds`, and `abstracts`, `check-floorplan`, `reset-x` (four-state reset
check), with `THREADS=N`. There is no `make signoff` target yet; the whole runs above were
`signoff run signoff/<level>.toml`, partitions first. Results go to `build/`, which should be a link to a scratch folder.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which is the
project's sign-off. The tools behind synthesis, layout, simulation and equivalence, with their
versions, are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and derivations.
- `doc/interface.rst`: ports, words, links, node store and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review's findings and their cover.
- `runs/`: the run table and records.
