Shortwing-KDT specification
===========================

Shortwing-KDT is the map engine of the lidar-inertial odometry SoC. It keeps the local map,
up to 3,072 points, as four k-d trees and answers five-nearest-neighbor queries against all
of them while the front end inserts and deletes points. It runs at 800 MHz in ASAP7 and is
built as three levels: the top ``kdt_top``, four copies of the hardened search tile
``kdt_tile`` (``u_tile0`` to ``u_tile3``) and one hardened rebuild partition ``kdt_rebuild``
(``u_rebuild``).

What the ports show, the word formats, the outcomes where requests meet and the node packing
are defined in Shortwing-KDT interface. This page explains how the engine produces that
behavior and derives the sizes and margins of the implementation. Sizes and codes are named
as in ``kdt_pkg``. Every area, delay and power figure here is a plan estimate, since no run
has been made yet. The run records in runs/ replace them as they arrive.

Levels and data flow
--------------------

===============  ======  ==========================================  ==========================
level            copies  contents                                    macros
===============  ======  ==========================================  ==========================
``kdt_top``      1       update FIFO and decoder, query queue,       1 ``fakeram7_128x64``,
                         dispatcher, result port, status counters,   2 ``fakeregfile_128x64``
                         rebuild arbiter, reset synchronizers
``kdt_tile``     4       node store (1,024 nodes), barrel search     12 ``fakeram_256x64``,
                         pipeline, update walks, search stack        1 ``fakeram7_128x64``
``kdt_rebuild``  1       flatten buffer, merge sort, tree build,     8 ``fakeram_256x64``
                         write-back
===============  ======  ==========================================  ==========================

The engine holds 63 macros. Data flows as follows::

    u_* (clk_fe) -> update FIFO -> decoder -> update bus ---------------> tiles 0..3
    q_* -> query queue (four rings) -> dispatcher -> search links <----> tiles 0..3
                                       dispatcher -> result port -> r_*
    tiles 0..3 <-> rebuild arbiter <-> rebuild link <-> kdt_rebuild

A query is sent to its home tile, then to every other tile that could hold a nearer point,
carrying its five-best list with it, and leaves through the result port from the last tile
it visits. An update goes to the tile that owns its point. A tile whose tree has become
unbalanced asks for a rebuild job, and the rebuild partition builds a balanced copy of the
subtree while searches go on in the old one.

Regions
~~~~~~~

Points are shared among the tiles by cell parity (Shortwing-KDT interface, Searches). With
cells of 2^c units, a point belongs to tile (x-cell parity) + 2 x (y-cell parity). A map a few
cells wide, and any window that moves with the vehicle, therefore spreads evenly over the four
tiles, which keeps both the points and the query load balanced. A fixed split of the plane into
quadrants would put a drifting window into one tile within a few tens of meters.

For each other tile the top computes the squared distance from the query to that tile's
nearest cell. The nearest cell of every other tile is always one of the eight cells around
the query's own cell, so the computation needs only the query's offsets inside its cell.

Tile
----

Node store
~~~~~~~~~~

A tile stores 1,024 nodes in four banks. Each bank is three ``sram_256x64`` side by side, so
one read returns the three words of a node (192 bits, 188 used) in one cycle, and one write
stores a whole node. Node index bits [1:0] select the bank, so nodes allocated one after
another fall in different banks. The packing is in Shortwing-KDT interface, Node store.

A node holds its point, split axis, subtree size (nodes of every state), deleted count,
point-deleted and subtree-deleted flags, two child links and the bounding box of its subtree.
Bounds grow on insert and never shrink on delete, so a box is always a superset of the live
points below it and pruning by box distance stays safe.

Contexts and the barrel
~~~~~~~~~~~~~~~~~~~~~~~

The search datapath is a barrel of six stages. Each stage holds one context in each cycle,
and a context moves one stage per cycle, so every context comes back to V0 six cycles after
it left. One trip round the barrel is one node visit.

=====  ==========================================================================  =========
stage  work                                                                        SS delay
=====  ==========================================================================  =========
V0     next index from the child select or the popped stack entry, bank select,    0.45 ns
       SRAM address
V1     SRAM read (218 ps plus 10% derate), 4:1 bank multiplexer of 192 bits,       0.75 ns
       register
V2     coordinate differences, box clamps, partial products of six 17-bit          0.90 ns
       squares
V3     square sums: point distance and box distance, 36 bits each                  0.90 ns
V4     compare with the five kept distances, prune test against the fifth,         0.80 ns
       split test
V5     insert into the kept list, push of the far child, choice of the next        0.80 ns
       index, stack access
=====  ==========================================================================  =========

The context (query point and tag, five kept neighbors, stack pointer, next index) travels with
its stage. No context is ever selected by a wide multiplexer, and the only shared resources
are the bank read port in V1 and the stack port in V5, each used by exactly one context per
cycle.

The six phases of the barrel are shared among the contexts as follows.

==============  ====================================================================
slots           phase use
==============  ====================================================================
4               four search slots, the follow-up context, the update context
5 (planned)     five search slots, then the follow-up and update contexts alternating
                in the last phase while both have work
6               six search slots, slot 5 sharing the last phase in turn with the
                follow-up and update contexts
==============  ====================================================================

Home queries use the search slots. The follow-up context takes only follow-ups, so a
follow-up always finds a context that drains, whatever the slots hold. Each tile also holds
one home query in an inbox, so a slot that empties restarts in its next round instead of
waiting for the top's round trip.

Search walk
~~~~~~~~~~~

A search starts at the tile's root with the list it was given (all missing for a home
query, the running list for a follow-up). At each visit the tile computes the squared box
distance from the query to the node's bounds and the squared distance to its point.

- If the box distance is not below the fifth kept distance, the subtree is pruned, and so is
  a subtree whose node carries the subtree-deleted flag.
- Otherwise a live point nearer than the fifth is inserted into the kept list.
- The split test compares the query with the node's point in the order of Shortwing-KDT
  interface, Node store, and the walk goes on into the near child.
- The far child is pushed with a bound, the larger of the squared distance from the query to
  the split plane and the node's box distance, but only when that bound is below the fifth
  distance at that moment. An entry that could never be taken is not written.

When there is no child to go to, the context pops its stack. A popped entry whose bound is
no longer below the fifth distance is dropped, and the context spends that round without a
visit. The search finishes when the stack is empty, and the finished search is offered to the
top with its header beat (Shortwing-KDT interface, Partition ports).

Stack
~~~~~

The search stack is one ``sram_128x64``. Each search slot, the follow-up context and the
update context own a segment of ``STACK_ENTRIES`` = 128 / (``SEARCH_SLOTS`` + 2) entries,
which is 18 at five slots. An entry holds a node index and a 36-bit bound. A depth-first walk
holds at most one entry per level above its current node, and inserts are refused below
``MAX_DEPTH`` = ``STACK_ENTRIES`` levels (Shortwing-KDT interface, Updates), so no segment can
overflow. The stack is read and written only in V5, so its single port is never contended.

Update walks
~~~~~~~~~~~~

Inserts, deletes and the walks of a rebuild job run in the update context, one at a time per
tile. Every walk follows one total order: the split coordinate first, then the other two in a
fixed rotation, with an equal point going right. Identical points therefore all lie on the one
path that an insert of that point would take, and a delete finds any copy there.

An insert makes two walks. The first walk reads the path down to the place of the new leaf and
writes nothing. It finds the depth and checks the tile's capacity, and a refused insert ends
there with no trace in the tree. The second walk follows the same turns, widens each bound and
increments each size on the way down, tests each node for the rebuild thresholds, writes the
new leaf into a free node, and links it into its parent last. A search sees the tree either
with or without the new point.

A delete also makes two walks. The first looks for a live point equal to the payload on the
insert path. If there is none, the delete is a miss and nothing is written. Otherwise the
second walk increments the deleted count of every node on the path, tests the thresholds, and
sets the found node's point-deleted flag. Node sizes count nodes of every state and are not
changed by a delete.

Each walk keeps its path as the turns taken from the root, one bit per level, which also
serves as the kept path of a rebuild request.

Node writes and bank sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A search read takes the bank of the node it visits. Writes from update walks and from rebuild
write-back wait in a small queue and take any bank that no read uses in that cycle. Since only
one read is issued per cycle, three banks are always free, and a write waits at most until the
next cycle in which its bank is not read. A node write stores all three words at once, so a
read sees every node whole, before or after the write.

Free nodes and capacity
~~~~~~~~~~~~~~~~~~~~~~~

Free nodes form a list threaded through the child field, behind a high-water mark that hands
out never-used nodes first, so reset does not have to write 1,024 nodes. An insert is refused
when the tile holds ``LIVE_LIMIT`` live points or has no free node (Shortwing-KDT interface,
Updates). Deleted nodes do not count against the live limit. They hold their nodes until a
rebuild job removes them.

Rebuild requests
~~~~~~~~~~~~~~~~

A node is unbalanced when its larger child holds more than ``alpha_bal``/16 of its subtree and
deleted-heavy when more than ``alpha_del``/16 of its subtree is deleted. Both are tested as
states on every node of every update path, not as crossings, so a node that stays over a
threshold is found again by the next update through it.

A tile raises at most one request (``rb_req``) and keeps the path of the update that raised
it. The subtree is chosen when the job is granted, not when it is asked for: the tile walks
the kept path again and takes the highest node that is unbalanced or deleted-heavy and whose
subtree holds at most ``JOB_LIMIT`` nodes and at most as many nodes as are free at that moment.
If no node qualifies, the job is dropped at once with ``rb_done``. A job therefore always fits
the free nodes, and a stale or nested request can never rebuild a subtree that is gone.

The tile starts a granted job only between updates. From the grant until the job's release
the update context belongs to the job, and the top holds the tile's updates (and every later
update, since updates are applied in arrival order) until ``rb_done``.

Imbalance in a subtree larger than ``JOB_LIMIT`` stays, and the depth limit on inserts bounds
it (see Known limits).

Rebuild job
-----------

One job runs at a time in the whole engine. The top queues the tiles' requests round-robin and
connects the granted tile's rebuild link to ``kdt_rebuild`` until that tile's ``rb_done``. The
link's beats are defined in Shortwing-KDT interface, Partition ports. A job runs in five steps.

1. Flatten. The tile walks the chosen subtree in its update context and sends each live point.
   The rebuild writes them into buffer A and gathers the bounding box of the segment.
2. Sort and build. For each segment, the rebuild merge-sorts the points on the axis of largest
   extent, in the total order of that axis, takes the point at position floor(n/2), moves down
   to the first of a run of identical points, and makes it the node. Both halves are pushed
   on an explicit segment stack. Buffers A and B swap roles on each merge pass. The two
   buffers are four ``sram_256x64`` each, 1,024 records of 64 bits.
3. Write-back. Nodes are sent in post-order, so every parent follows its children and knows
   their indices and bounds. The tile allocates each node from its free list and returns the
   index. New nodes have no deleted points and a deleted count of zero.
4. Swap. One write of the parent's child link (or of the root register) makes the new copy
   visible. In the same walk the tile subtracts the number of deleted nodes that the job
   removed from the size and the deleted count of every ancestor on the kept path, so the
   counts above the new copy are exact.
5. Release. The tile marks the search contexts that are busy at the swap, waits until each of
   them has finished, then walks the old subtree in its update context and returns its nodes
   to the free list. Only then does it raise ``rb_done``. The tile's updates resume, and it may
   raise its next request, after the release.

Searches use the old copy until the swap and either copy after it. Both hold the same live
points, so results are not affected. A clear-map packet waits for a running job's release,
then empties the map and the request queue.

Job length for a full 256-node subtree, estimated:

===============  =================================================  ============
step             work                                               cycles
===============  =================================================  ============
flatten          256 visits in the shared phase, one per 12 cycles  3,100
sort and build   about 256 x 8 x 8 merge steps, one per cycle       16,400
write-back       256 nodes of three beats and an index round trip   2,000
release          256 visits in the shared phase                     3,100
total                                                               about 25,000
===============  =================================================  ============

Top
---

Update path
~~~~~~~~~~~

``u_*`` is registered at the pins on ``clk_fe`` and written into the update FIFO, two
``regfile_2clk_128x64`` side by side for 128 bits, with Gray-coded pointers synchronized into
the other clock. Either reset clears both pointers (see Clocks, resets and modes).

The decoder reads the FIFO on ``clk_core`` in order. An insert or delete goes to the tile of its
point, and thresholds, clear map and box delete go to all four tiles, each tile taking one
update at a time and answering ``upd_done`` with its status. The decoder sends an update as soon
as every tile it needs is idle and has no job under way, and never passes an update that is
held. Updates to different tiles may therefore overlap, while two updates to one tile, and
every configuration packet, keep their order. The decoder counts the outcomes in the status
counters, and a status packet waits until every earlier update is done.

Query path
~~~~~~~~~~

``q_*`` is registered at the pins into a two-entry input buffer, so ``q_ready`` comes from a
register and the port still takes a query every cycle while the query's ring has room. The
query queue is one ``sram_128x64`` kept as four rings of 32 entries, one per home tile, each
with its own head. A run of queries for one tile therefore does not block the others.

The dispatcher keeps, for each tile, the number of free search slots, whether the inbox is
free and whether the follow-up context is free, and updates them from ``free_*``. It sends the
head of a ring to its tile whenever that tile has a free slot or a free inbox. The ring is
chosen with the cell size in force when the query arrives, and the home tile is computed again
at dispatch. The two differ only for queries that were queued across a cell-size change. Such
a query waits at the head of its ring for a resource of its new home tile.

Follow-ups
~~~~~~~~~~

When a tile offers a finished search, the top compares the search's fifth distance with the
cell distance of every tile that the search has not visited. The search goes next to the
lowest-numbered such tile whose distance is below the fifth, and to the result port when there
is none. The top accepts the offer only when that destination has room, that is, a free
follow-up context or a free slot in the tile, or a free result register. A refused offer does
not hold the link, and the tile offers its next finished search in the following cycle. Offers
for one destination are accepted round-robin.

After its home tile a search visits the remaining tiles in ascending order, so a follow-up
waits only on a higher-numbered tile or on the result port. The follow-up context of tile 3
drains into the result port, and by induction every follow-up context drains, so no cycle of
waits can form as long as ``r_ready`` is eventually 1.

Result port
~~~~~~~~~~~

The result port assembles the six beats of a finished search into ``r_data``. Distances are
carried as exact 36-bit values everywhere inside the engine, and only here are they saturated
to 32 bits. A missing neighbor is written with distance all ones and point 0. The port holds
one result and drives ``r_valid`` and ``r_data`` from registers next to the pins.

Status and counters
~~~~~~~~~~~~~~~~~~~

The counters of Shortwing-KDT interface, Words, live in the top. The refusal and miss counters
count ``upd_status``, ``jobs_done`` counts swaps, and the four visit counters count each
tile's ``visit`` output. ``cycles`` and the visit counters are sampled in the cycle in which the
status packet is decoded. The status word leaves through the result port like a search result.

Clear map and cell size
~~~~~~~~~~~~~~~~~~~~~~~

Both packets change what every search depends on, so neither acts while a search is in a tile.
When the decoder reaches one, the top stops dispatch, waits until every dispatched query has
left through the result port and any running rebuild job has been released, and then acts.
Dispatch resumes from the queue afterwards. Without this, a clear during a search could
return points of the old map twice or overrun a stack through half-freed nodes, and a
cell-size change could send a follow-up to the wrong tile. A clear also empties the rebuild
request queue. A cell-size packet takes effect only when the map is empty (Shortwing-KDT
interface, Updates).

Box-delete revision
-------------------

The final revision adds the box-delete opcode. The tile's update context walks the tree and
skips every subtree whose bounds miss the box. It sets point-deleted on each live point inside
the box, and where a subtree's bounds lie wholly inside the box it sets subtree-deleted on that
node, sets its deleted count equal to its size, and does not descend. Ancestors' deleted counts
are raised by the number of points that the walk deleted. While a node carries the
subtree-deleted flag, the counts below it are not maintained.

An insert whose path passes through a subtree-deleted node must not hide the new point under
the flag. Before descending, the insert first sets subtree-deleted on both children of that
node (with each child's deleted count set to its size), and then, in one write, sets the
node's point-deleted flag and clears its subtree-deleted flag. The insert then goes on through
the child, which is handled the same way if it is on the path. A delete that meets a
subtree-deleted node stops there, since every point below it is deleted.

The base design leaves room for the revision. The update bus and the tile's pins already carry
the box, the outline is sized for the final cell count, and the delete and bounds logic in V3
to V5 keeps its slack. The revision is an ECO that keeps the floorplan, pins and pin order,
macro positions and power grid.

Known limits
------------

Two limits of this revision are known and open.

- A map that moves steadily in one direction grows a tree that leans toward the growing end.
  Subtrees over ``JOB_LIMIT`` nodes cannot be rebuilt, so after about 1,300 inserts at the
  high-x end and deletes at the low-x end, some ten such nodes stand above the growing end and
  inserts there reach the depth limit and are refused, although the tile has room. Splicing
  out deleted nodes that have an empty child, with release after the searches busy at that
  moment, would remove the cause. It is not built.
- Deleted nodes that no job reaches still hold nodes. With more than 256 of them, each below
  the deleted-share threshold of its ancestors, a tile can run out of free nodes and refuse an
  insert below ``LIVE_LIMIT`` live points.

Floorplan
---------

The die is a 1.6:1 rectangle with every port on the south edge. The four tiles stand in a row
across the north, tile 0 in the west. A band along the south holds the rebuild partition at its
west end, then the update path, whose pins are packed just west of the die's centre, then the
query and result path from the centre eastward, next to the estimator's pins. Every tile's
interface pins are on its south edge, facing the band, so its links run straight south into the
12 um channel above the band.

.. table:: Placement of the levels (die origin at the south-west corner)

   ============  ==========================  ======================
   block         outline (um)                lower-left corner (um)
   ============  ==========================  ======================
   die           497.28 x 310.80
   tile 0        112.32 x 216.00             (6.00, 93.72)
   tile 1        112.32 x 216.00             (130.32, 93.72)
   tile 2        112.32 x 216.00             (254.64, 93.72)
   tile 3        112.32 x 216.00             (378.96, 93.72)
   rebuild       216.00 x 73.44              (6.00, 8.28)
   ============  ==========================  ======================

The band runs from y = 8.28 um to 81.72 um, and the channel between band and tiles from
81.72 um to 93.72 um. The top's logic and its three macros stand in the band east of the
rebuild partition: the update FIFO next to the update pins, the query queue at the centre.

Tile. Ten node SRAMs stand in two columns of five along the west and east edges, with their
pins facing inward (the west column mirrored). The other two node SRAMs and the stack SRAM
stand in a row in the middle of the north edge with pin channels between them. The columns
take 210 um of the 213.84 um core height and 33.44 um of its width. Logic fills the middle, and
the interface pins sit in one row at the middle of the south edge.

Rebuild. The eight SRAMs stand in back-to-back pairs along the north edge, with pin channels
between the pairs, and the logic in the 29 um strip below them. The link pins are on the east
edge, facing the top's rebuild arbiter.

No SRAM is rotated. Partitions route signals up to M6 and carry their power grid up to M6 with
their pins there. The top routes signals up to M7, and over the partitions on M7 only. Its
power grid uses M8 and M9 and is fed at bump sites on a 50 um pitch on M9.

Clocks, resets and modes
------------------------

=============  ==============  ==========================================================
clock          period          reaches
=============  ==============  ==========================================================
``clk_core``   1.25 ns         every level, everything but the update FIFO's write side
``clk_fe``     2.0 ns, async   the top's update pins, FIFO write side and its
                               synchronizers
shift mode     10 ns, both     every scan flop, with ``scan_en`` and ``scan_mode`` at 1
=============  ==============  ==========================================================

Each partition builds its own clock tree. The top's ``clk_core`` tree runs up the middle of the
band and along the channel, and is balanced to the partitions' pin-to-register latency, so the
registers on either side of every link are within 30 ps of each other. SRAM clock pins hang on
the register tree. ``clk_fe`` stays inside the update path's part of the band. Wide register
groups that load rarely (the query input buffer, the query queue's heads, the result register,
the rebuild datapath and the tile's request intake) are clock-gated through ``kdt_clock_gate``,
whose test enable is ``scan_en``.

Each raw reset is synchronized into both clocks by three-stage synchronizers that assert at
once and release after three edges. The update FIFO's write side is reset by either reset as
seen on ``clk_fe``, and its read side by either reset as seen on ``clk_core``, so a reset of one
domain clears both pointers and drops the queued updates. ``u_ready`` stays low until both
sides are out of reset. The partitions get ``rst_core_n`` from a two-register pipeline in the
top and use it as a synchronous reset. The top must not send a beat to a partition before that
pipeline releases, and the path from ``q_*`` or ``u_*`` through the queues to a link is longer
than the pipeline. What each reset alone does is given in Shortwing-KDT interface, Reset. In
``scan_mode`` the reset pins drive the synchronizer outputs directly.

Sizes and margins
-----------------

Outline per level
~~~~~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area, and the core is the outline
less a 1.08 um margin on each side. The outline is sized for the final revision, so we book
the box-delete logic (about 8% of the engine, 9,300 cells) entirely to the tiles, about 2,300
cells each. Cell area is estimated at 0.135 um2 per placed cell, scan, tree and repair buffers
included. That figure assumes about one flop in four at 0.36 um2 and logic at about
0.07 um2, and it must be redone from the first synthesis.

.. table:: Macro areas

   ========================  ===============  ========
   macro                     size (um)        um2
   ========================  ===============  ========
   ``fakeram_256x64``        16.72 x 42.00    702.2
   ``fakeram7_128x64``       16.72 x 21.60    361.2
   ``fakeregfile_128x64``    8.36 x 33.60     280.9
   ========================  ===============  ========

.. table:: Outline of the partitions, final revision

   ==========================  ===============  ===============
   item                        tile             rebuild
   ==========================  ===============  ===============
   macros                      8,788 um2        5,618 um2
   cells                       24,300           18,000
   cell area                   3,281 um2        2,430 um2
   taps and end caps           80 um2           40 um2
   total                       12,149 um2       8,088 um2
   target utilization          52%              54%
   core needed                 23,363 um2       14,978 um2
   core chosen (um)            110.16 x 213.84  213.84 x 71.28
   core area                   23,557 um2       15,242 um2
   utilization, final          51.6%            53.1%
   utilization, base revision  50.3%            53.1%
   room before the target      about 750 cells  about 1,050 cells
   outline (um)                112.32 x 216.00  216.00 x 73.44
   ==========================  ===============  ===============

The tile's core height is set by the macro columns, 5 x 42 um plus about 3.8 um of gaps, and
its width by the area. The rebuild's height is set by one row of SRAMs over a strip of logic,
and its width by the area. Both cores are whole sites (0.054 um) and rows (0.27 um).

Top outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The die width is four tiles, three 12 um channels and a 6 um margin at each end, 497.28 um.
At 1.6:1 the height is 310.80 um, which holds the 216 um tiles, the 12 um channel, the 73.44 um
band and margins of 8.28 um in the south and 1.08 um in the north. Every gap between a partition
and its neighbor or the die edge is 12 um or less. The top's own content (923 um2 of macros and
about 1,350 um2 of cells) fills only about 6% of the 41,600 um2 that the partitions leave, so the
top's area is set by the aspect ratio and the tile row, not by its logic.

Horizontal routing of the top is possible only in the channel, the margins and the band east of
the rebuild, since M7 over the partitions runs north-south. The tightest cut is between tiles 0
and 1, above the rebuild. There tile 0's search link (315 wires), its update link (104 wires)
and the rebuild link (about 150 wires) pass, about 570 in all. The 12 um channel offers about
770 tracks on M2, M4 and M6, of which we count 540 as usable, so part of tile 0's links must
drop on M7 over the rebuild and run along the 8.28 um south margin. Together the two give about
910 usable tracks, 63% of them used. The cut between tiles 1 and 2 lies over the open band and
is not tight.

Port budgets
~~~~~~~~~~~~

Every top port is registered next to its pin, so each budget below covers one pin, its buffer
and one register.

==========================  ========  =================  ============================
port                        clock     outside budget     left inside
==========================  ========  =================  ============================
``q_valid``, ``q_data``     core      input 560 ps       1,250 - 560 - 40 = 650 ps
``q_ready``                 core      output 625 ps      1,250 - 625 - 40 = 585 ps
``r_ready``                 core      input 560 ps       650 ps
``r_valid``, ``r_data``     core      output 625 ps      585 ps
``u_valid``, ``u_data``     fe        input 800 ps       2,000 - 800 - 60 = 1,140 ps
``u_ready``                 fe        output 1,000 ps    2,000 - 1,000 - 60 = 940 ps
resets                                max delay 1.25 ns  to the synchronizers
scan pins                   shift     4 ns each way      10 - 4 - 0.04 = 5.96 ns
==========================  ========  =================  ============================

The output budget of ``u_ready`` is half the period, as for the results, because the
requirements give none. ``r_ready`` fans out to the 418 enables of the result register, about
180 um of the south edge, which fits in its 650 ps with a buffer tree.

Link budgets
~~~~~~~~~~~~

A partition's port budget is 750 ps of the period outside on both sides, which leaves
1,250 - 750 - 40 = 460 ps inside for the pin and the register next to it. A register next to its
pin uses about 100 ps of that. On the top's side a link is a register-to-register path from a
register in one partition to one in the top or in another partition. It has the period less
40 ps of uncertainty, 30 ps of skew between the two registers, about 100 ps inside the
partition and about 30 ps of setup, so about 1,050 ps are left for the top's wire and buffers,
which the plan takes as about 400 um of channel. A longer link gets one retiming register in
the top.

On this floorplan the longest links are tile 0's search links to the dispatcher, about 320 um
through the channel and about 400 um where they take the south margin. Tile 3's search links
are about 160 um, the update bus reaches tile 3 in about 250 um and the rebuild arbiter reaches
tile 3 in about 250 um. No retiming stage is planned. The top's placement record in runs/
decides for tile 0.

Power and IR drop
~~~~~~~~~~~~~~~~~

The IR-drop limit is 3% per rail, 18.9 mV at 0.63 V. The drops of the levels add along the
path from a bump to a cell, so the limit is shared as 2% (12.6 mV) for the top's grid, from the
bumps through M9 and M8 to the partitions' M6 pins, and 1% (6.3 mV) for the grid inside each
partition.

=========  ====================  ===========  ==============  =========  ==========
level      macros                macro power  cells, est.     total      at 0.63 V
=========  ====================  ===========  ==============  =========  ==========
tile       12 x 256x64, 128x64   38 mW        5 mW            43 mW      68 mA
rebuild    8 x 256x64            24 mW        3 mW            27 mW      43 mA
top        128x64, 2 x regfile   6 mW         2 mW            8 mW       13 mA
engine     63 macros             182 mW       25 mW           207 mW     330 mA
=========  ====================  ===========  ==============  =========  ==========

Macro power is 3.0 mW per 256x64 and 2.0 mW per 128x64 at SS. The die has room for about 60
bump sites on the 50 um pitch, about 30 per rail, so each carries about 11 mA. Macros draw 88%
of the power, so the partitions' grids are densest over the SRAM columns, where each 256x64
draws about 4.8 mA through its M4 power pins.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and the clock trees are RVT, and LVT and SLVT are used where a path needs them, with
SLVT at most 32% of each level's cells. The paths that need speed are the squares and sums of
V2 and V3 and the compares of V4, about 2,600 cells per tile (11%). In the rebuild it is the
merge compare and its pointer update, about 1,000 cells (6%), and in the top the cell
distances and the result saturation, about 800 cells (8%). Even if all of them went to SLVT,
each level would stay well below the limit.

Throughput
~~~~~~~~~~

A tile can retire at most ``SEARCH_SLOTS``/6 node visits per cycle from its search slots,
capped at one, so the ideal rate at five slots is 5/6 per tile and 3.33 visits per cycle for the
engine. The sustained workload must reach 80% of it during a rebuild, 2.67 visits per cycle or
2,667 per 1,000 cycles. The workload run prints the figure as ``visits_per_kcycle``.

We expect the following losses and gains against the ideal at five slots.

- Dropped stack entries cost a round without a visit. With the push test of the Search walk
  section we estimate them at about one round in six, 16%.
- A slot that empties restarts from the inbox in its next round, so turnaround costs about one
  round per search of about 30 rounds, 3%.
- The follow-up context adds visits in the shared phase whenever it holds a follow-up, up to
  1/6 per cycle per tile, less the share that the flatten and release walks of a job take.

The slots alone then give about 5/6 x 0.84 x 0.97 = 0.68 visits per cycle per tile, 81% of the
ideal, before the follow-up context's share. The margin is small, so the workload figure is
watched from the first landing of the tile.

Scan chains
~~~~~~~~~~~

Chains hold at most 600 flops and one clock domain each. The reset synchronizers' flops stay
out of the chains and are bypassed by ``scan_mode``.

===============  ===========  ================================  ======  =============
domain           flops, est.  largest groups                    chains  flops a chain
===============  ===========  ================================  ======  =============
tile             6,200        six staged contexts (3,000),      12      about 520
                              stage data, request buffer,
                              port registers
rebuild          2,000        segment stack, merge heads,       6       about 330
                              node assembly, ports
top, clk_core    4,100        link registers (2,300),           8       about 510
                              result register, counters
top, clk_fe      170          ``u_*`` registers, write pointer  1       about 170
                              and its synchronizers
===============  ===========  ================================  ======  =============

The top therefore has 4 x 12 + 6 + 8 + 1 = 63 chains, ``TOP_CHAINS`` scan inputs and outputs.
If the first synthesis finds more flops than a level's chains can hold, its chain count must
grow before the pins freeze.

Reset minimum length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low long enough that every chain it has to clear sees it with both clocks
running, wherever its edges fall against the clocks. For ``rst_core_n`` the longest such chain
is the three-stage synchronizer on ``clk_fe`` that clears the FIFO's write side (6 ns) and the
two-register pipeline to the partitions (2.5 ns), plus one period of the other clock for the
unknown phase (2 ns), 10.5 ns. For ``rst_fe_n`` it is the three-stage synchronizer on
``clk_core`` (3.75 ns) plus 1.25 ns, 5 ns. The minimum given in Shortwing-KDT interface, Reset,
covers both with more than 5 ns to spare, and the reset runs of the testbench use exactly that
length.

Verification
------------

The reference model keeps the live point multiset and answers each query by brute force, so it
shares nothing with the tree. The top-level testbench is written from Shortwing-KDT interface
and checks every result and status word against a scoreboard of its own, accepting any order
among equal distances. Its sustained workload keeps every tile's slots full while a rebuild
writes back and prints the visit figure above. The runs that cover the plan review are listed
in Shortwing-KDT design review.
