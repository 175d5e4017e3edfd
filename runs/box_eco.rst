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

The revision's top, 19,129 cells synthesized against the base's 18,666, stops in global route
with one overflowing gcell on M7 (vertical, capacity 3, usage 4) at (90.06, 44.46) um, just
below the rebuild partition's south edge, on four flop-input nets. It had reached +26.3 ps
setup and +9.9 ps hold after the tree's repair. With the base RTL the same stages route the top
cleanly, so the overflow comes from the revision's netlist, not from the ECO floorplan. In a
scratch run that skipped only the overflow stop, the detailed router left no violation, and the
final stage read +22.2 ps setup and +12.4 ps hold with 30,606 cells, its fixed cells and grid as
in the base. Whether the revision's top may pass global route with that one gcell, or needs a
setting of its own, is open.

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

Run times
---------

On 4 threads, the revision's tile took 2 min 11 s from the RTL copy to its three abstracts,
synthesis included. The partial sign-off run took 2 min, the own check 6 s and its bad-input
run 59 s.

Not checked
-----------

No whole sign-off run has been made of either revision level, and the top has no final layout,
so its frozen checks are not run on the revision.
