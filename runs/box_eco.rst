Box-delete revision: ECO layouts
================================

The box-delete revision's tile and top are laid out by ``make box-kdt_tile`` and ``make
box-kdt_top`` in ``build/box/``, from the RTL copy that ``make box-sources`` patches. Synthesis
and every stage from global placement to the abstracts are the base's, run unchanged by a make
of their own on that folder. Only the floorplan differs. It is an ECO on the base's final
layout, which keeps the outline, rows, tracks, pins, macros, taps, blockages and grid.

ECO floorplan
-------------

We strip the base's final layout in a first session (``flow/common/eco_base.tcl``). Every
placed cell goes, fillers included, and the fixed ones stay, which are exactly the macros and
taps. Signal nets keep only their ports, and the clock port's net loses the tree's rule and its
clock use. The rest is written as a DEF without the clock rule, so that the tree builder finds
no rule of its name already there.

The second session (``flow/common/eco_floorplan.tcl``) links the revision's netlist and reads
that DEF with ``read_def -floorplan_initialize``. The reader places only what the design holds,
so the taps, the supply nets and the supply pins are made first under the base's names. The DEF
carries no core area, and the top's rows stop below the tiles, so the core comes from the
level's settings as in the base floorplan. The scan flops are then swapped as in the base
floorplan. A missing macro place, tap place, pin or grid stops the stage, as it did on a base
DEF without the stack SRAM and the grid (three faults).

With the base RTL in place of the revision's, both ECO floorplans equal the base floorplans'
DEFs byte for byte, and the stages after them repeat the base layouts exactly: the final DEF of
the tile and of the top is the base's, with the same 41,306 and 28,758 cells and the same slack.
That was shown before the top got its own M7 blockages (see below). Its ECO floorplan now
holds ten blockages that the base's does not, and the run with the base RTL has not been
repeated on it.

Results
-------

Timing is the flow's own at the final stage, setup at SS and hold at FF. Utilization is the
targets check's, cells and taps with macros over the 29,934 um2 core. The RTL patch is that of
commit ``75a4366``.

.. table:: Tile layouts

   ==========================  ===============  ===============  ===============
   figure                      base             ECO, base RTL    ECO, revision
   ==========================  ===============  ===============  ===============
   cells, synthesized          33,165           33,165           34,322
   registers                   9,571            9,571            9,732
   cells, routed               41,306           41,306           42,148
   cells and taps (um2)        6,458            6,458            6,590
   utilization                 50.9%            50.9%            51.4%
   setup at SS (ps)            +44.8            +44.8            +40.4
   hold at FF (ps)             +12.5            +12.5            +12.0
   router violations           0                0                0
   scan chains (flops)         531 to 532       531 to 532       540 to 541
   ==========================  ===============  ===============  ===============

Sign-off's slack check alone, on the revision's tile, passes all 36 items with +52.7 ps setup
and +11.5 ps hold (4 min 49 s).

The revision's logic adds 2.0% to the tile's cell and tap area, well inside the 8% that the
outline books, and the tile reads 51.4% against its 52% target. The targets check's second
utilization row still adds the booked 8% to whatever it measures, so on this layout it reads
53.1% and no longer applies.

On the released layouts (the make signoff at ``79c3a31``), ``make box-targets`` read the
revision's tile at 51.0% (6,489 um2 of cells and taps) against the base tile's 50.4%, with an
SLVT share of 6.1% of 40,737 cells, and the revision's top's own cells at 6.8% SLVT of 30,102;
the top's channels, pins, macros and scan chains are those of the base. The second utilization
row reads 52.7% there and does not apply, as above.

The revision's top
------------------

The revision's top, 19,129 cells synthesized against the base's 18,666 with the same 5,391
registers, first stopped in global route with one overflowing gcell on M7 (vertical, capacity
3, usage 4) at (90.06, 44.46) um, just below the rebuild partition's south edge. It now routes
clean with a setting of its own ECO floorplan, ``eco/kdt_top.tcl``, which blocks M7 over the
rebuild partition above the band's strap ends.

Cause
~~~~~

The four nets in that gcell carry tile 0's ``offer_data`` bits 33, 36, 77 and 82. They leave
the tile's south edge at x = 82.7 to 87.4 um, pass repair buffers in the channel, cross the
rebuild partition on M7 for 75 um and end at hold buffers in front of the first link stage's
registers (``g_tile[0].u_search_up.data_stage[0]``, bits 133 to 177) at x = 97 to 104 um, y =
37 to 40 um, below the partition. The partition's abstract blocks M1 to M6, so M7 is the only
layer over it and a net can't move sideways until it has left the partition.

The gcell holds nine M7 tracks. The band's VSS strap at x = 90.29 to 90.83 um ends at y =
44.952 um, 72 nm under the partition's edge at 45.024 um, and takes six of them. A net that
comes down one of those six tracks has nowhere to go, so the column's real capacity over the
whole partition is three. Global routing only counts the shortage in the last gcell, and from
its sixth round to its 31st it kept that one overflow:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:net1179 net:net1184 net:net4250 net:net4253
   	comment: capacity:3 usage:4 congestion:1
   	bbox = (90.0600, 44.4600) - (90.6300, 45.0300) on Layer -

The base has the same weak spot. In both layouts, 136 of that stage's 344 registers lie below
the partition and 68 of tile 0's offer bits cross it, and in the base the column above this
strap end carried three nets, exactly its capacity. The decoder's change itself lies far from
there (its cells sit around x = 366 um), but its comparators and the revision tile's views
give placement and repair a different start. In the revision one more offer net took that
column, which was enough to overflow it.

Fix
~~~

We judged each idea at global route, from the stopped run's clock-tree repair. Global routing
without timing weights ended with two overflowing edges, and it cost setup, so it was dropped.
A capacity cut over the one column, made in a scratch copy of the global-route script, cleared
the overflow. A setting of the revision alone can't go into that shared script, though,
because the base's stamps read it. A blockage made in the ECO floorplan is kept in the
database and read by every later stage, and the base never runs that floorplan.

.. table:: Trials at global route, from the stopped run's clock-tree repair

   ==============================================  ==========  ==============  ============
   trial                                           overflow    setup SS (ps)   hold FF (ps)
   ==============================================  ==========  ==============  ============
   as run                                          1           +26.3           +10.4
   no timing weights                               2           +7.2            +10.7
   capacity of the one column cut to 3 tracks      0           +24.8           +9.6
   M7 blocked above strap ends, every partition    0           +21.2           +9.9
   M7 blocked above strap ends, rebuild only       0           +21.2           +9.9
   ==============================================  ==========  ==============  ============

``eco/kdt_top.tcl`` therefore finds every M7 strap of the grid that ends within 0.2 um under
the rebuild partition and blocks its width over the partition, ten blockages 73.4 um long.
Only the rebuild partition gets them, since no top-level net crosses a tile. The blockage
stops at the wide-metal spacing (72 nm) from the partition's own straps. The first full run
let it overlap them and the final check counted ten shorts, and a second run at the plain
32 nm spacing counted ten spacing faults. If no strap end is found, the ECO floorplan stops,
as it did on a copy of the floorplan with the grid removed.

The ECO floorplan reads a file in ``eco/`` named after the level, and its stamp includes that
file. ``make kdt_top`` still rebuilds nothing.

Figures
~~~~~~~

.. table:: Top layouts

   ==========================  ===============  ===============  ===============
   figure                      base             revision,        revision,
                                                stopped          M7 blocked
   ==========================  ===============  ===============  ===============
   cells, synthesized          18,666           19,129           19,129
   overflow at global route    0                1                0
   setup at global route (ps)                   +26.3            +65.3
   cells, routed               28,758                            31,715
   setup at SS (ps)            +118.9                            +74.6
   hold at FF (ps)             +12.7                             +12.7
   router violations           0                                 0
   scan chains (flops)         134 to 328       134 to 328       134 to 328
   ==========================  ===============  ===============  ===============

A new floorplan means a new placement, so the routed layout has little in common with the
stopped one. In this one 175 nets cross the rebuild partition on M7, against 78 in the stopped
run, since tile 0's ``tr_data`` and ``res_data`` now also reach registers below it. No column
over the partition carries more than four of them. The earlier scratch run that skipped the
overflow stop read +22.2 ps setup and +12.4 ps hold with 30,606 cells.

Sign-off, run with ``--only frozen,placement,macros,grid,slack,drc`` on this layout, passes all
six checks (4, 4, 19, 7, 42 and 3 items). Its setup slack is +68.2 ps at SS, on the port path
from ``scan_in[0]`` into tile 0 in the functional mode, and its hold slack +12.6 ps at FF. The
deck found no violation in the 430 of the die's 2,146 windows that it drew, and set aside
317,208 markers in 17 rules that stock blocks break too. The frozen check keeps ports, pins, pin
order and outline with no change, against 6,999 cells added, 4,042 removed, 16,142 resized and
24,715 moved of the base's start cells, and 37,013 nets rerouted.

Frozen checks
-------------

Sign-off's frozen check, run with ``--only frozen,placement,macros,grid`` on the revision's
tile, passes ports, pins, pin order and outline with no change. Its figures show why placement
can't be kept: 8,689 cells added, 7,847 removed, 15,333 resized and 33,446 moved of the base's
start cells, and 48,121 nets rerouted. Placement, macros and grid pass (4, 11 and 7 items). On
the layout from the base RTL the frozen check stops with ``frozen.start is the final layout
itself``, since that layout is the base's.

``make box-frozen-kdt_tile`` compares what the frozen check can't: all 3,286 fixed cells (12
node SRAMs, the stack SRAM and 3,273 taps) by place and orientation, and the 62,146 segments of
the VDD and VSS wiring with the 8 vias they use, all as in the base. ``make box-frozen-bad``
fails all seven damaged copies of the tile's final DEF: a macro moved by one site, a macro
turned, a tap removed, an M5 strap removed, an M6 strap moved, a via definition changed and the
grid removed. On the top from the base RTL the check passes 5,381 fixed cells and 191,924
segments.

``make box-frozen-kdt_top`` passes on the revision's top too: its 5,381 fixed cells (5,373
taps, the four tiles, the rebuild partition, one 128 by 64 SRAM and two register files) and the
191,924 segments of its supply wiring with their 21 vias are the base's. The M7 blockages are
not supply wiring and are not compared.

Run times
---------

On 4 threads, the revision's tile took 2 min 11 s from the RTL copy to its three abstracts,
synthesis included. Its partial sign-off run took 2 min, the own check 6 s and its bad-input
run 59 s. From the ECO floorplan to the GDS the revision's top took about 3 min (2 min 47 s
and 3 min 3 s in the last two runs), the own check 30 s and the partial sign-off run 38 min 22
s on a machine shared with other sign-off runs, with the thread counts that sign-off sets
for its own tools. Its grid, placement and slack checks took most
of that. The deck took about 3.5 min.

Whole sign-off runs of release 1.0
----------------------------------

The make signoff of commit ``1a12ffe`` from a clean checkout rebuilt both revisions from an empty
build folder. The revision's tile and top came out identical to the layouts above (42,148 and
31,715 cells, +40.4 and +74.6 ps in the flow's timer), and ``make box-frozen`` passed on both.
The tile's whole run there was SIGNOFF OPEN, 28 checks passed, with mutants at 25 of 30. On the
round 4 bench (commit ``f22cd4f``, runs/mutants.rst) the same layout gave SIGNOFF PASS, 29 checks
passed, mutants 27 of 30: frozen, slack (+52.7 ps setup at SS, +11.5 ps hold at FF), IR drop
(0.57%), DRC, gate simulation, bench (15 of 15, with the workload's box mix at 2,906 visits per
1,000 cycles) and coverage (97.4% of lines, 94.5% of branches) among them, and its figures are in
signoff.csv. Excerpts are in signoff.rst.

The top's run in that make signoff was stopped by the out-of-memory killer after about ten
minutes, while four other sign-off runs shared the machine. A second whole run, at commit
``86577e5`` on the round 5 bench, passed lock, size, structure, design, equivalence, RTL,
frozen, coverage, placement and gate simulation before the out-of-memory killer stopped it
beside three other sign-off runs. A third was stopped after its bench check, since it could not
end within the working session. So the revision's top has no whole run with a verdict, and its
figures in the README are the flow's own.

Own checks on the final layouts
-------------------------------

The scan flush, the four-state reset check and flat timing run on the revision as ``make
box-scan-flush``, ``make box-reset-x-final`` and ``make box-flat-timing``, and ``make signoff``
runs them among its own checks. They are the base's targets, run by the revision's make, so they
read the tile and the top from ``build/box/``, the rebuild partition from the base's build and the
RTL from the revision's copy. Flat timing takes each level's folder from the make, since one run
reads levels from both builds. The base's checks run the same commands as before.

All figures are from the layouts of commit ``fe27914``, on 4 threads. The revision's parasitics in
the build had been extracted before that commit's tile change made its tile and top again, so the
flat target extracted them afresh at all three corners first, which took 12 s. The three checks
then took 10 s, 6 s and 1 min 35 s, and all three passed.

Scan flush
~~~~~~~~~~

=============================  ======  ==========  ==========  ===========  ======
level                          chains  scan flops  lengths     clock gates  result
=============================  ======  ==========  ==========  ===========  ======
``kdt_tile``, revision         18      9,732       540 to 541  6            PASS
``kdt_rebuild``, the base's    6       2,353       392 to 393  1            PASS
``kdt_top`` with partitions    95      46,660      134 to 541  56           PASS
=============================  ======  ==========  ==========  ===========  ======

At the top, 72 chains pass through the tiles, 6 through the rebuild partition and 17 stay in the
top (134 to 328 flops). Every chain showed its pattern after its traced length and polarity, and
every clock gate takes its ``SE`` from ``scan_en``.

Four-state reset
~~~~~~~~~~~~~~~~

The check ran the revision's top and tile netlists and the base's rebuild netlist, with the
revision's package:

.. code-block:: text

   reset_x_tb: after both resets from time 0, q_ready first 1 at clk_core edge 5 and u_ready at clk_fe edge 5
   reset_x_tb: after rst_core_n alone, q_ready first 1 at clk_core edge 5 and u_ready at clk_fe edge 5
   reset_x_tb: after rst_fe_n alone, q_ready first 1 at clk_core edge 1 and u_ready at clk_fe edge 5
   reset_x_tb PASS: 1223 clk_core and 765 clk_fe samples, no unknown control output

Flat timing
~~~~~~~~~~~

The engine flat, under the top's constraints, slack in ps:

=====  ======  ==============  =============  ============  ===========
mode   corner  clk_core setup  clk_core hold  clk_fe setup  clk_fe hold
=====  ======  ==============  =============  ============  ===========
func   SS      +36.8           +29.1          +371.5        +42.7
func   TT      +253.3          +17.5          +622.6        +28.7
func   FF      +329.7          +10.3          +760.6        +15.4
shift  SS      +258.3          +29.1          +849.1        +42.7
shift  TT      +590.9          +17.5          +981.9        +28.7
shift  FF      +770.2          +10.3          +1,052.0      +15.4
=====  ======  ==============  =============  ============  ===========

Worst slack flat against each partition alone under its own constraints, in ps:

=====  ======  ==========  =========  ==========  =========  =============  ============
mode   corner  flat setup  flat hold  tile setup  tile hold  rebuild setup  rebuild hold
=====  ======  ==========  =========  ==========  =========  =============  ============
func   SS      +36.8       +29.1      +36.8       +29.1      +94.6          +22.8
func   TT      +253.3      +17.5      +228.3      +17.5      +197.7         +16.5
func   FF      +329.7      +10.3      +295.4      +10.3      +252.5         +10.3
shift  SS      +258.3      +29.1      +5,612.7    +29.1      +5,594.6       +22.8
shift  TT      +590.9      +17.5      +5,728.3    +17.5      +5,697.6       +16.5
shift  FF      +770.2      +10.3      +5,795.4    +10.3      +5,752.5       +10.3
=====  ======  ==========  =========  ==========  =========  =============  ============

As in the base, the paths inside each partition read the same flat and alone to 0.01 ps, in both
modes and at every corner. The tile's worst inside path (``u_search.ring[2][590]`` to
``u_search.u_distance.low_low_q[79]``, +36.76 ps at SS) sets the engine's functional setup figure,
and hold is +10.3 ps at FF in both partitions. Flat setup across the tile's edge is worse than
alone at SS in func (+104.31 against +112.74 ps), on the path from ``scan_in[0]`` straight into
tile 0's first scan flop, and across either partition's edge in every shift case.

In shift the worst setup path is again the raw reset into a link stage's control register, now
``g_tile[1].u_search_up.control_stage[0][1]``: ``rst_core_n`` arrives at 961.2 ps against 1,219.5 ps
required under the top's 1,250 ps reset limit, +258.3 ps. In the base's record of commit
``07190eb`` the same kind of path arrived at 820.6 ps (+396.6 ps).

Bad inputs
~~~~~~~~~~

Each check of the revision was run once on a bad input, in a folder of its own under
``build/box/``.

===========================  ==============================================  ===========================================
check                        bad input                                       outcome
===========================  ==============================================  ===========================================
scan flush                   ``make box-scan-flush-bad``: the revision       the good copy passes; fails: "no pattern"
                             tile's final netlist with every clock gate's    on all 18 chains, "no scan paths after 140
                             ``SE`` tied to 0, one scan input tied to 0,     flops", "pattern after 539 cycles, inverted",
                             one flop bypassed, one flop clocked from        "flops of clocks clk_core and rst_core_n",
                             ``rst_core_n``, the limit at 300, no netlist    "540 flops, over 300", "missing or empty"
flat timing                  ``make box-flat-timing`` with                   fails: "clk_core setup slack -13.2 ps"
                             ``FLAT_SDC_kdt_top`` naming a copy of the       (func at SS, TNS -294.6 ps)
                             top's constraints with ``clk_core`` at
                             1,200 ps, and ``FLAT_OUT`` a folder of its own
four-state reset check       ``make box-reset-x-final`` with                 fails: "r_valid is x at clk_core edge 4",
                             ``RESET_X_FINAL`` naming a copy of the          1,205 unknown control outputs
                             revision top's final netlist with the reset
                             of ``u_result_port.u_out.state`` tied off
===========================  ==============================================  ===========================================

Not checked
-----------

The base's levels were not timed flat again at commit ``fe27914``, so the base's flat figures are
still those of ``0753dab``. The bench cannot show at the ports that a box landed between a job's
swap and its release.

