Shortwing-KDT integration notes
===============================

Shortwing-KDT is delivered as one hard block, ``kdt_top``, with its two partitions
``kdt_tile`` (four instances) and ``kdt_rebuild`` already placed inside it. The chip connects
only to the top's pins on its south edge, its supply on M9 and its clocks and resets. The
behavior at the ports is defined in Shortwing-KDT interface, and the design in Shortwing-KDT
specification. The outline and pin positions below are those that the floorplan scripts set,
as read from the routed top of commit ``b1420a9``. The LEF of the delivered revision is the
reference for positions.

Two revisions are delivered. The base revision deletes points one at a time and ignores the
box-delete word. The box-delete revision removes every point inside a box (Shortwing-KDT
interface, Box delete). It was laid out as an ECO on the base revision: its tiles and its top
were placed and routed again inside the base's outline, pins, pin order, macro places and
power grid, and its rebuild partition is the base revision's layout. Both revisions therefore
drop into the same place on the chip, with the same pins, bumps and timing budgets.

Outline and pins
----------------

The block is 577.908 x 360.99 um, a 1.6:1 rectangle (1.601), and routes signals up to M7. Every
signal pin is on the south edge, in one row on M5 at a 0.192 um pitch, 810 pins in all. The
update port sits just west of the centre (x = 288.954 um) and the query and result ports east
of it, so the block can face the front end on one side and the estimator on the other. The
positions below are the x of the first and last pin of each group, from the block's
south-west corner.

.. table:: Pin groups on the south edge, west to east

   =====  ================================================  ==========================
   group  pins, in order                                    position (um)
   =====  ================================================  ==========================
   1      ``clk_fe``, ``rst_fe_n``, ``u_valid``,            261.612 to 286.764, ending
          ``u_ready``, ``u_data[0]`` to ``u_data[127]``     2 um west of the centre
   2      ``clk_core``, ``rst_core_n``, ``scan_en``,        290.940 to 327.996,
          ``scan_mode``, ``scan_in[0]`` to                  starting 2 um east of the
          ``scan_in[94]``, ``scan_out[0]`` to               centre
          ``scan_out[94]``
   3      ``q_valid``, ``q_ready``, ``q_data[0]`` to        328.188 to 420.924,
          ``q_data[63]``, ``r_valid``, ``r_ready``,         following group 2
          ``r_data[0]`` to ``r_data[415]``
   =====  ================================================  ==========================

Groups 1 and 3 are meant to follow the pin order of the front end and of the estimator. We
have placed bit 0 westmost in every bus, and the chip team should confirm that order against
the facing blocks before the pins freeze at RTL freeze, since the box-delete revision keeps
every pin and its order as first closed.

The partitions' pins stay inside the block. For reference, each tile (134.46 x 228.42 um) has
one row of link pins in the middle of its south edge, and the rebuild (200.448 x 73.44 um) has
its link pins on its east edge.

Timing at the pins
------------------

=======================  ==========  ===========================================
ports                    clock       budget for the logic outside
=======================  ==========  ===========================================
``q_valid``, ``q_data``  clk_core    input delay 560 ps
``q_ready``              clk_core    output delay 625 ps
``r_ready``              clk_core    input delay 560 ps
``r_valid``, ``r_data``  clk_core    output delay 625 ps
``u_valid``, ``u_data``  clk_fe      input delay 800 ps
``u_ready``              clk_fe      output delay 1,000 ps
``rst_core_n``,          none        asynchronous, max delay 1.25 ns to the
``rst_fe_n``                         synchronizers
scan pins                shift       4 ns each way at 100 MHz
=======================  ==========  ===========================================

Every port is registered next to its pin inside the block, ``q_ready``, ``r_valid`` and
``u_ready`` included, so every output changes only at an edge of its clock, resets included. A port on ``clk_fe`` gets the front end's clock at the block boundary, and the
query and result ports get ``clk_core`` there.

The block's constraints count each port budget from the mean arrival of the clock at the
registers, so the budgets follow the clock tree at every corner. The project's constraints get
that reference from the sign-off command's SDC procedures. The delivered SDC views stand alone:
one file per level, mode and corner (``LEVEL_MODE_CORNER.sdc``), written from the routed layout
with the clock arrivals and port budgets as numbers in ps, and nothing sourced. Each was read
alone with the routed netlist and parasitics and gave the same worst setup and hold slack, and
the same slack at every port, as the project's constraints, within 0.1 ps. The files carry no
comments, so the reason of each exception is in the project's constraints and in the
exceptions record of runs/.

Clocks
------

=============  =============  =============================================================
clock          frequency      notes
=============  =============  =============================================================
``clk_core``   800 MHz        every level, setup uncertainty 40 ps, hold 10 ps
``clk_fe``     up to 500 MHz  asynchronous to ``clk_core``, setup uncertainty 60 ps, hold 10 ps
shift          100 MHz        both clock pins, with ``scan_en`` and ``scan_mode`` at 1
=============  =============  =============================================================

The two functional clocks are asynchronous, and the only crossings between them are the
update FIFO's Gray-coded pointers and the reset synchronizers inside the block. The chip
needs no timing between them beyond the block's own constraints. ``clk_core`` enters just east
of the centre of the south edge (x = 290.940 um) and ``clk_fe`` at the west end of the update
pins (x = 261.612 um). The block's own clock trees start at those pins, and the block's
Liberty view gives their insertion delay.

Resets and sequencing
---------------------

Both resets are asynchronous and active low and may be asserted in any order. Each must be held
low for at least 16 ns and for at least eight cycles of each clock, with both clocks running
(12.8 ``clk_core`` cycles and 8 ``clk_fe`` cycles at 800 and 500 MHz). What each reset alone does is given in Shortwing-KDT interface, Reset: ``rst_core_n``
empties the map and drops queued queries and updates, and ``rst_fe_n`` alone drops only the
queued updates. The chip must keep both clocks running while a reset is low, or the
synchronizers can't release. Neither reset needs the other, and the block comes up from any
power-up state once both have been applied. A reset reaches the logic of each clock at the
third rising edge of that clock after it falls (the third or fourth where it falls less than
50 ps before an edge), so ``q_ready``, ``r_valid`` and ``u_ready`` fall at an edge of their own clock.
Updates and queries taken after the reset asserted, up to and including that edge, are dropped
(Shortwing-KDT interface, Reset).

After a reset is released, the block comes up in this order. Edges of ``clk_core`` are counted
from the release of ``rst_core_n``, and edges of ``clk_fe`` from the later release of the two
resets.

===================  ========================================================================
edge after release   event
===================  ========================================================================
5 on ``clk_core``    the top's core logic leaves reset
6 on ``clk_core``    ``q_ready`` rises
7 on ``clk_core``    the partitions leave reset through the top's two-register pipeline
5 on ``clk_fe``      the update FIFO's write side leaves reset
6 on ``clk_fe``      ``u_ready`` rises
===================  ========================================================================

No port takes a transfer while the logic behind it is in reset, so the chip may offer a query
or an update at any time and need only wait for the ready. A transfer may take place in the
first cycle after its ready rises. A reset of ``clk_fe`` alone drops the queued updates but
keeps the map, so the front end should resend the updates that it had not yet seen accepted.

Scan and test modes
-------------------

The block is full scan with 95 chains, each of at most 600 flops and one clock domain.
``scan_in[k]`` and ``scan_out[k]`` belong to one chain each.

=========  ====================  ================
chains     level                 domain
=========  ====================  ================
0 to 17    ``u_tile0``           clk_core
18 to 35   ``u_tile1``           clk_core
36 to 53   ``u_tile2``           clk_core
54 to 71   ``u_tile3``           clk_core
72 to 77   ``u_rebuild``         clk_core
78 to 93   ``kdt_top``           clk_core
94         ``kdt_top``           clk_fe
=========  ====================  ================

The partitions' chains run straight from the top's pins to the partitions' pins, with no logic
in the top. ``scan_en`` shifts every chain and forces the clock gates open. With
``scan_mode`` at 1 a high reset pin releases the reset of every flop, and a low one leaves it to
each synchronizer's two assertion stages, which are scan flops that the chains set. The
synchronizers' clearing flops are not scanned. In
functional operation both ``scan_en`` and ``scan_mode`` must be tied to 0.

The block has two timing modes, functional and shift. Capture, with ``scan_en`` at 0 and
``scan_mode`` at 1, was not timed as a mode of its own. Its paths are the functional ones, and
only the reset bypass differs. The chains were flushed in simulation on every level's final netlist,
which tests shifting only. No test patterns are delivered, and the chip's test tools must
generate them from the netlists.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's nominal voltage, characterized
at 0.63 V for the slow corner. Its grid fills M8 and M9 with 1.6 um straps at 1 um spacing,
VDD and VSS alternating, so each layer has one pair every 5.2 um. The power pins are on M9.

The grid is fed at bump sites, not along its straps. Each rail has a 16 um pad every 50 um, in
12 columns at x = 10.9 + 50n um, with VDD rows at y = 19.2 + 50n um and VSS rows 25 um above
them, 84 sites a rail and 168 in all. Each pad covers two or three M9 straps of its own rail.
The block's drop was analysed with its current entering at these pads only, so the chip's
bumps should land on them.

The block's IR-drop limit of 3% per rail is shared as 2% in the top's grid and 1% in each
partition, counted from the bump sites. Any drop in the chip's supply network above the bumps
comes on top of that. In the sign-off runs of release 1.2 (on the build of ``517c91a``) the
top's grid read 1.15% on VDD and 1.46% on VSS, the tile's own grid 0.57% and the rebuild's
0.32%. The box-delete revision's tile reads 0.57% as well. At the slow corner on the testbench's
workload the block draws 364 mW, about 580 mA (369 mW in the box-delete revision): 76.3 mW a
tile (77.5 mW in the box-delete revision), 38.8 mW the rebuild, and the rest in the top's own
logic and memories. The
63 SRAMs' stated power is 182 mW of that (Shortwing-KDT specification, Power and IR drop).

What the block expects of its neighbors
---------------------------------------

- Both clocks run whenever either reset is low, and each reset is held for at least 16 ns.
- ``scan_en`` and ``scan_mode`` are tied to 0 in functional operation.
- ``r_ready`` rises eventually. Searches that are waiting for the result port hold their tiles'
  resources, so a result port held off for long stalls every query behind it, though no data is
  lost.
- The front end resends any update that it had not seen accepted when ``rst_fe_n`` was applied,
  since that reset drops the queued updates.
- Inputs are driven from a register within the stated input delay, by a driver no weaker than
  the kit's ``BUFx2``, and outputs see at most 5 fF beyond the pin, as the block's constraints
  assume.
- The chip's bumps land on the block's bump sites (Power), since the drop was analysed with
  current entering there only.

Known limits
------------

- A tile holds at most 768 live points, and an insert beyond that is refused and counted in
  ``refused_full``. An insert whose leaf would lie deeper than ``MAX_DEPTH`` levels even after a
  rebuild job on its path is refused and counted in ``refused_depth``. Two cases reach that: a run
  of k copies of one point leaves ``MAX_DEPTH`` - k levels for the paths that follow it to its end
  (Shortwing-KDT interface, Updates), and a tile that is short of free nodes and holds flagged
  routers can refuse an insert for which a reclaim job would first have made room (Shortwing-KDT
  specification, Known limits).
- One rebuild job runs at a time in the whole block. A window that drifts steadily at 600 live
  points a tile took 0.91 million inserts a second at 800 MHz in the drift run at full length,
  since balance jobs rebuild about ten points for each insert (Shortwing-KDT specification,
  Rebuild job). That is a measured figure of one drift, and the ports promise no update rate.
- A clear-map or cell-size packet holds ``q_ready`` low until every query in flight has left and
  any rebuild job has been released.
- Distances leave the block saturated to 32 bits.
- The SRAMs and the register file are the kit's placeholder macros, which are empty cells in the
  GDS. The chip's memories must replace them with the same pins and footprint.
- The memories have a typical view only, which every corner reads with 10% of derate each way.
  Every timing figure of these notes and of the hand-off Liberty views that rests on a path
  starting or ending at a memory is an estimate; the worst such slack of each level at SS and FF
  is given in Shortwing-KDT specification, Memory views. The chip's memories must be timed
  again with their own views at every corner.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- Each stand-alone SDC gives one output delay per port, with the clock credit of the port's worst
  path. Another path to the same port can read up to the difference in credit more optimistic,
  since the check compared worst figures only.

900 MHz speed grade
-------------------

Release 1.1 adds a 900 MHz speed grade of the box-delete revision for the chip's next speed bin.
It drops into the same place as release 1.0's box-delete revision: the same outline, pins and pin
order, supply pins and bump sites, and inside it the same partition places, macro places and
grids (sign-off's frozen check on each level against release 1.0's final layouts, and the grade's
frozen check of every macro, tap cell and supply wire). The behavior at the ports is the same,
cycle for cycle: the RTL is the box-delete revision's, unchanged.

What differs for the chip:

=====================================  =========================  ==============================
item                                   release 1.0                900 MHz grade
=====================================  =========================  ==============================
``clk_core``                           800 MHz (1.25 ns)          900 MHz (1.111 ns)
``q_valid``, ``q_data``, ``r_ready``   input delay 560 ps         input delay 500 ps
``q_ready``, ``r_valid``, ``r_data``   output delay 625 ps        output delay 556 ps
``u_*``                                800 ps in, 1,000 ps out    the same (``clk_fe`` stays
                                                                  up to 500 MHz)
resets and crossings                   max delay 1.25 ns          max delay 1.111 ns
scan                                   100 MHz, 4 ns each way     the same
=====================================  =========================  ==============================

The estimator's budgets are release 1.0's scaled to the period, so the logic outside the block
keeps the same share of the cycle. Inside the block the partitions' link budgets are 667 ps of
the period outside each partition pin (Shortwing-KDT specification, 900 MHz speed grade). The
grade's scan chains are stitched after the clock tree, so their order differs from release
1.0's; the chains, their ports and their lengths' limit are the same.

Power rises with the clock. The grade's sign-off counts the SRAMs at their stated power scaled to
900 MHz (3.375 mW for each 256x64 and 2.25 mW for each 128x64 and the register file) and
reads the static drop against the same limits, 2% in the top's grid and 1% in each partition. In
the grade's whole sign-off runs of release 1.2 (on the build of ``517c91a``) the block draws
409.5 mW at the slow corner on the testbench's workload (364 mW in the base revision), 86.0 mW a
tile and 43.5 mW the rebuild, and the static drop reads 1.64% in the top's grid, 0.64% in the
tile's and 0.36% in the rebuild's. The bumps and their sites are release 1.0's.

The grade's hand-off views come from ``make g900-handoff`` into ``build/g900/handoff/``, one
set for every level, with the same kinds of file as release 1.0 and a manifest. Each partition's
Liberty views are written one corner a session, from an SDC without driving cells, so that the
fast view carries the fast corner's delays: in the tile's views of release 1.1 (make
signoff-900 at ``52235b0``) the rise delays of its arcs run from 280 to 760 ps at SS, 201 to
518 ps at TT and 155 to 382 ps at FF.

Hand-off views
--------------

The base revision and the box-delete revision each ship a full set of views. ``make handoff``
collects every level's views of the base revision from its routed layout into
``build/handoff/``, and ``make box-handoff`` those of the revision's tile and top into
``build/box/handoff/``, each level with a manifest of the files and a note of the runs that made
them. The revision's top holds the base revision's ``kdt_rebuild``, whose views are the base's.
That no pin or macro moved between the revisions is shown by sign-off's frozen check on the
revision's tile and top (ports, pins, pin order and outline against the base's routed layout)
and by ``make box-frozen``, which compares every macro, tap cell and supply wire.

==========  ==================================================  =========================
view        contents                                            levels
==========  ==================================================  =========================
GDS         merged layout of the level and its cells, with the  every level
            partitions inside the top's, and empty SRAM cells
LEF         abstract with pins, obstructions to M7 and the M9   ``kdt_top``, and each
            power pins                                          partition inside it
Liberty     timing at SS 0.63 V 100 C, TT and FF, from the      ``kdt_top``, partitions
            extracted layout
netlist     Verilog of the routed design, partitions as         every level
            instances
SPEF        extracted parasitics of the routed design, one a    every level
            corner
SDC         stand-alone constraints of the ``func`` and         every level
            ``shift`` modes, one file a corner
==========  ==================================================  =========================

The sign-off results of every level go with the views. Where a level is not signed off, the
README says so and lists the open items.

Open items
----------

The README lists what is signed off and what is open. Release 1.2 (the RTL of ``517c91a``, both
revisions and the 900 MHz grade, laid out again on the same floorplans) is signed off: every
configuration passed the release bars (``signoff run --release``) on the build of ``517c91a``,
the partitions and the grade's top after a passing whole run, the base and box-delete tops in
their release runs alone. Releases 1.0 and 1.1 were signed off at ``79c3a31`` and ``52235b0``
and keep the two defects that release 1.2 mends. The known limits above stand, and the README
lists the bench's known weaknesses (mutant survivors, the scan flush's reach, the bench's
length).

