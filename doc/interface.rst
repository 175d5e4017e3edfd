Shortwing-KDT interface
=======================

Shortwing-KDT keeps a local map of up to 3,072 points and answers five-nearest-neighbor
queries against it. This page defines everything that can be seen at the ports of the
three levels (``kdt_top``, ``kdt_tile``, ``kdt_rebuild``) and in the node store, with the
outcome wherever two requests can meet on one point, node or resource. It is written so
that a testbench can be built from it alone. Sizes and codes live in ``rtl/kdt_pkg.sv``
under the names given here.

Top ports
---------

All ports are on ``kdt_top``. Every handshake is valid/ready: a word is transferred on a
rising edge of its clock where both are 1. A sender holds valid and data until the
transfer.

======================  =====  =========  ============================================
port                    dir    clock      meaning
======================  =====  =========  ============================================
``clk_core``            in                core clock, 800 MHz
``clk_fe``              in                front-end clock, up to 500 MHz, asynchronous
``rst_core_n``          in                core reset, asynchronous, active low
``rst_fe_n``            in                front-end reset, asynchronous, active low
``q_valid``             in     clk_core   query offered
``q_ready``             out    clk_core   query accepted
``q_data[63:0]``        in     clk_core   query word
``r_valid``             out    clk_core   result offered
``r_ready``             in     clk_core   result accepted
``r_data[415:0]``       out    clk_core   result word
``u_valid``             in     clk_fe     update offered
``u_ready``             out    clk_fe     update accepted
``u_data[127:0]``       in     clk_fe     update word
``scan_en``             in                scan shift enable
``scan_mode``           in                test mode: a high reset pin releases the reset
``scan_in[N-1:0]``      in                scan chain inputs, ``N = TOP_CHAINS``
``scan_out[N-1:0]``     out               scan chain outputs
======================  =====  =========  ============================================

``scan_en`` and ``scan_mode`` are 0 in functional operation.

Words
-----

A point is three signed 16-bit coordinates: x in bits [15:0], y in [31:16], z in [47:32].
Squared distances between points are exact and need up to 34 bits. Inside the engine and on
the links between levels they are carried as 36-bit values, with ``DIST_NONE`` (all ones)
for a missing neighbor.

Query (``q_data``)

=========  ======================
bits       field
=========  ======================
[47:0]     query point
[63:48]    tag
=========  ======================

Result (``r_data``), for neighbor i = 0 to 4, nearest first

=========================  ==========================
bits                       field
=========================  ==========================
[15:0]                     tag of the query
[16+80i+47 : 16+80i]       point of neighbor i
[16+80i+79 : 16+80i+48]    squared distance of neighbor i
=========================  ==========================

A neighbor's distance on ``r_data`` saturates at 0xFFFFFFFE. A missing neighbor (the map
holds fewer than five live points) has distance 0xFFFFFFFF and point 0, and missing
neighbors always follow the present ones.

Update (``u_data``)

=========  =============  ==========================================================
opcode     name           payload
[127:124]
=========  =============  ==========================================================
0          nop            none; ignored and not counted
1          insert         [47:0] point
2          delete         [47:0] point
3          box delete     [47:0] low corner, [95:48] high corner; ignored and counted
                          in the base revision (see Box delete)
4          cell size      [3:0] c, cells of 2^c coordinate units
5          thresholds     [3:0] ``alpha_bal``, [7:4] ``alpha_del``, both in sixteenths
6          clear map      none
7          status         [15:0] tag
8 to 15    reserved       ignored and counted as unknown
=========  =============  ==========================================================

Bits that a payload does not use are ignored.

Status result. A status packet makes the top emit one result word with the packet's tag in
[15:0] and twelve 32-bit counters above it, counter k in bits [48+32k-1:16+32k]:

=======  ======================  =====================================================
k        counter                 counts
=======  ======================  =====================================================
0        ``refused_full``        inserts refused: 768 live points in the home tile
1        ``refused_depth``       inserts refused by the depth limit
2        ``ignored_cell_size``   cell-size packets while the map was not empty
3        ``ignored_box``         box-delete packets ignored: every one in the base
                                 revision, an empty box in the box-delete revision
4        ``unknown_opcode``      packets with a reserved opcode
5        ``delete_miss``         deletes of a point that the map does not hold
6        ``jobs_done``           rebuild jobs that swapped a new copy in
7        ``cycles``              core clock cycles since reset
8 to 11  ``visits_0`` to ``_3``  node reads of tile 0 to 3: every search visit that
                                 reads a node, pruned ones included (not popped
                                 entries that are dropped unread), and every node
                                 read of the update context (inserts, deletes, box
                                 walks, and a job's flatten, swap and release
                                 walks)
=======  ======================  =====================================================

Bits [403:400] hold ``SEARCH_SLOTS`` and [407:404] the cell size c; [415:408] are 0.
Counters wrap at 2^32 and are cleared only by ``rst_core_n``. ``cycles`` and the visit
counters are sampled in the same cycle, when the status packet is decoded, so the
difference of two status words gives the node visits per cycle over the interval.

Searches
--------

A search returns the five nearest live points to the query point by squared Euclidean
distance over all three coordinates, nearest first. Points at equal distance may come in
any order, and where several points tie for the fifth place any of them may be returned.
Identical points are separate entries of the map, so an identical point can appear more
than once in a result.

Results leave in completion order, not query order, and are matched by tag. The top holds at
least 32 queries for each home tile that have not been dispatched, and any number of tags may
be equal. ``q_ready`` is 0 while the ring of the query waiting in the top's input register is
full, so a full ring also holds back queries for the other tiles behind it. It can also be 0
while a clear-map or cell-size packet holds dispatch, and for one cycle after a transfer while
any ring is nearly full, so a sender must not count on it.

The map is split into regions. The x-y plane is cut into square cells of 2^c units, and a
point belongs to tile ``x[c] + 2*y[c]`` (bit c of each two's-complement coordinate, which
is the parity of the cell). A query starts in its home tile, the tile of its point. After
each tile's search the top computes, for every other tile, the squared distance from the
query to that tile's nearest cell among the 3x3 cells around the query's cell, and sends the
search on to the lowest-numbered tile not yet searched whose distance is below the current
fifth distance (all tiles are below a missing fifth). A search carries its five-best list
from tile to tile, so the list that leaves the last tile is the result.

Example, c = 10: query (1000, 5, 0) is in cell (0, 0), home tile 0. Tile 1 (odd x cell)
lies 24 units away in x, tile 2 (odd y cell) 6 units away in y, and tile 3 at
24^2 + 6^2 = 612. With a fifth distance of 100 after the home search, only tile 2 is
searched next (36 < 100).

Updates
-------

Updates are taken from the front end on ``clk_fe`` into a 128-entry queue. An insert or
delete goes to the tile of its point. Updates for one tile are applied in arrival order, and
every packet that reaches all tiles (thresholds, clear map, cell size, status) waits until
all earlier updates have been applied. An insert or delete may overtake an earlier one for
another tile that is still waiting, which a search can see only as the ordering rule under
Meeting requests allows.

Insert adds a point. It is refused, and counted, when the home tile already holds 768 live
points (``refused_full``), or when the new point would sit deeper than ``MAX_DEPTH`` levels,
the root being level 1, even after a rebuild job on its own path (``refused_depth``).
``MAX_DEPTH`` equals the stack entries of one search, 128 / (``SEARCH_SLOTS`` + 2) rounded
down, which is 18 at five slots. Below 768 live points the tile makes room for the insert by
itself, taking deleted points out of its tree first, and the insert may then take longer. An
insert whose place lies too deep waits in its tile, first for the job that the tile has already
requested, if any, and then for a job on its own path, after each of which it looks for its
place again. A refused insert changes nothing else: the tile finds the leaf's place in a first
walk that writes nothing, and only then walks again to widen bounds, count the new node and
link it.

A job cannot shorten a run of copies of one point, which it builds as a chain. A point that is
not below the copies on any axis follows the run to its end, and one below them on every axis
leaves it at its first node. For any other point it depends on the split axes of the run's
nodes, which are not specified (see the order under Node store). A run of k copies leaves
``MAX_DEPTH`` - k levels for the rest of every path that follows it to its end. In an empty
tile, 18 copies of p take all 18 levels, and a 19th copy or p + (0, 0, 1) is refused. In a
populated tile the run starts lower, and fewer copies reach the limit. Each insert refused for
depth costs one rebuild job in its tile first, and packets for all tiles wait behind it. A map
of distinct points that moves steadily does not reach the limit.

Delete removes one point equal to its payload in all three coordinates. Where the map holds
several identical points, exactly one of them is removed, and which one is not specified. A
delete of a point that is not in the map is counted as ``delete_miss``.

Configuration:

- Cell size takes effect only while the map is empty, that is, when no insert has been
  accepted since the last reset or clear map. Otherwise it is ignored and counted. The
  default is c = 10.
- Thresholds set ``alpha_bal`` (default 11) and ``alpha_del`` (default 8) in every tile
  for the updates that follow. A node is unbalanced when its larger child holds more than
  ``alpha_bal``/16 of its subtree, and deleted-heavy when more than ``alpha_del``/16 of its
  subtree is deleted. These only decide when the tree is rebuilt and never change results.
- Clear map empties the map and keeps the cell size and thresholds. The clear acts once its
  word has crossed the update queue and every dispatched query has left. A query dispatched
  before the clear acts sees the old map, and any other the new one. A query accepted after
  the result of a status packet sent behind the clear has left at ``r_*`` sees an empty map.
- Status emits the status result once every earlier update has been applied.

A rebuild keeps the tree balanced without any action from the ports. Searches meanwhile use
the old copy of the subtree, and their results are unaffected.

Box delete (box-delete revision)
--------------------------------

In the base revision a box-delete word changes nothing. It is counted in ``ignored_box``, and
the map keeps every point. The rest of this section holds for the box-delete revision.

A box-delete word removes every live point inside its box from the map, in all four tiles. The
corners are points with signed coordinates, and both belong to the box, so a point p is inside
when low <= p <= high holds on each of x, y and z. Every copy of an identical point inside is
removed, and a box whose corners are equal removes every copy of that one point. For example,
the box from (-10, 20, -30) to (10, 40, -20) gives these outcomes.

=================  ===========================================
point              outcome
=================  ===========================================
(-10, 20, -30)     removed, the low corner
(10, 40, -20)      removed, the high corner
(0, 30, -25)       removed
(11, 30, -25)      kept, x above the high corner
(0, 19, -25)       kept, y below the low corner
(0, 30, -19)       kept, z above the high corner
=================  ===========================================

A box whose low coordinate lies above its high coordinate on any axis is empty. It removes
nothing and is counted in ``ignored_box``. Any other box is not counted, whether it removes
points or not, and no counter tells how many points a box removed. ``delete_miss`` counts
single deletes only, and the status word keeps its format.

The box is applied after every earlier update, as thresholds are, and every later update is
applied after it. An insert ahead of the box whose point lies inside is therefore removed, and
one behind the box stays. A later delete of a point that the box removed is counted as
``delete_miss`` unless the point was inserted again in between. The removed points stop
counting towards their tile's 768 live points as soon as the box is applied there. A box that
removes every point does not make the map empty for a cell-size packet. Only clear map and
reset do that.

The box is complete when every tile has applied it. Completion is not seen at the ports, but a
status packet sent behind the box emits its result only once the box is complete. Each point
that the box removes stops being live at some moment between the box word's acceptance at
``u_*`` and the box's completion, tile by tile, and the rule for searches under Meeting
requests holds with those moments.

- A query accepted at ``q_*`` before the box's completion may return points inside the box.
  It may even return one after the completion, if its search already held the point.
- A query accepted at ``q_*`` after the box's completion returns no point inside the box other
  than those inserted by updates behind the box word. This holds in particular for a query
  accepted after the result of a status packet sent behind the box has left at ``r_*``.

At the tile ports the box is one word on ``upd_data``, with the corners in [95:0], sent to all
four tiles in the same cycle. Each tile answers ``upd_done`` with done. An empty box is not sent
to the tiles.

Latency
-------

On an idle engine, with no other query, update or job in it, a lone query takes a fixed number
of ``clk_core`` cycles, counted from the edge at which it transfers at ``q_*`` to the first
edge at which ``r_valid`` is 1 with its result. The figure depends on the home tile, on the
tiles that the search visits after it (its route), on the node visits of each search and on the
phase of the tiles' six-cycle barrel at the transfer. The table gives the figures for a home
search of five visits and follow-ups of one visit each. Number the ``clk_core`` edges from
n = 0 at the first edge after ``rst_core_n`` rises. A query that transfers at edge n then takes
the figure below plus the phase term of its home tile, (4 - n) mod 6 cycles for tiles 0 and 1
and (5 - n) mod 6 for tiles 2 and 3.

==========  ========================  ======
home tile   route                     cycles
==========  ========================  ======
0 or 1      0 or 1 alone              65
0 or 1      0-1 or 1-0                96
0 or 1      0-2 or 1-3                93
0 or 1      0-1-2 or 1-0-3            123
0 or 1      0-1-2-3 or 1-0-2-3        147
2 or 3      2 or 3 alone              61
2 or 3      2-3 or 3-2                86
2 or 3      2-0 or 3-1                89
2 or 3      2-0-3 or 3-1-2            116
2 or 3      2-0-1-3 or 3-0-1-2        146
==========  ========================  ======

For example, a home-only query of tile 2 that transfers at an edge with n mod 6 = 5 shows its
result 61 cycles later.

Two home-only queries, for tile 0 at edge n and for tile 1 at edge n + 1, leave in the other
order. The second query's result shows first, at edge n + 69, 68, 67, 71, 71 or 70 for n mod 6
from 0 to 5, and the first query's one cycle later, 68 to 72 cycles after its own transfer.

Reset
-----

Both resets are asynchronous and active low, and each must be held for at least 16 ns and
for at least eight cycles of each clock, with both clocks running. At 800 and 500 MHz the 16 ns
are 12.8 ``clk_core`` cycles and 8 ``clk_fe`` cycles. A reset reaches the logic of each clock at
the third rising edge of that clock after it falls, or at the third or fourth where it falls
less than 50 ps before an edge, and releases it at the fifth edge after it rises. The length
covers the two-stage reset pipeline to the partitions and the update queue, whose two sides must
each be in reset before the other leaves it.

- ``rst_core_n`` alone resets the core domain: the map is emptied, queued and running queries
  are dropped, the configuration returns to its defaults and the counters clear. Because the
  update queue's read side is in the core domain, its queued updates are dropped too.
- ``rst_fe_n`` alone drops the queued updates and resets the front-end side. The map,
  queries, results and counters are kept, and an update that had already left the queue is
  applied.
- Both together reset everything.

``u_ready``, ``q_ready`` and ``r_valid`` are registers of their port's clock and change only at
its rising edges, resets included. Until the edge at which a reset reaches a clock's logic, that
logic runs on: a transfer at that edge or before it takes place, a result taken at ``r_*`` is a
normal result, and ``u_ready`` may still rise or fall. An update taken after either reset
asserted is dropped with the queue, and so is a query taken after ``rst_core_n`` asserted.
``u_ready`` falls at that edge of ``clk_fe`` for either reset, and ``q_ready`` and ``r_valid`` at
that edge of ``clk_core`` for ``rst_core_n``. While the logic behind a port is in reset, the port accepts nothing:
``q_ready`` and ``r_valid`` are 0 until the core domain is out of reset, and ``u_ready`` is 0
until both domains are. The first transfer can take place in the first cycle after a port's
ready rises.

Meeting requests
----------------

Ordering between a search and the updates applied while it runs. Let A be the set of points
live during the whole time from the query's acceptance at ``q_*`` to its result leaving at
``r_*``, and B the set of points live at some moment in that time. The result is the five
nearest of some set S with A in S and S in B. So a query with no update applied during its
lifetime gets the exact answer, a point that a search already holds in its list may still be
returned after its delete, and an insert that completes during a search may or may not be
seen.

==============================================  =============================================
case                                            outcome
==============================================  =============================================
search and insert or delete on one node         the search sees the node before or after the
                                                update, never a mix: an insert links its leaf
                                                last, and a delete sets one flag
delete of a point that a search holds           the search may still return it
two updates to one point                        applied in arrival order
delete of one of several identical points       exactly one copy is removed, any one
update for a tile with a rebuild running        waits until the job's release has finished;
                                                later updates for that tile, and packets for
                                                all tiles, wait behind it
configuration packet during traffic             thresholds apply to the next update; cell
                                                size is ignored unless the map is empty
clear map or cell size with queries in flight   the top stops dispatch, waits until every
                                                dispatched query has left at ``r_*`` and any
                                                running job has been released, then acts;
                                                queued queries then run on the new map and,
                                                after a cell-size change, their new home
                                                tiles
clear map between a job's swap and release      waits for the release, then clears, and
                                                drops the queued rebuild requests
result order                                    completion order
equal distances                                 any order among them
fewer than five live points                     missing neighbors at the end, 0xFFFFFFFF
refused insert                                  counted, map unchanged
status packet                                   after every earlier update is applied; its
                                                place among query results is free
box delete, base revision                       counted in ``ignored_box``, map unchanged
box delete and the updates ahead of it          applied after them, so an insert inside the
(box-delete revision)                           box is removed
box delete and the updates behind it            applied before them, so an insert inside the
(box-delete revision)                           box stays and a delete of a removed point is
                                                a ``delete_miss``, unless an equal point was
                                                inserted behind the box
box delete and a search in flight (box-delete   the search may return points inside the box
revision)                                       if its query was accepted before the box's
                                                completion, and none if after (Box delete)
box delete for a tile with a rebuild running    waits in that tile until the job's release,
(box-delete revision)                           then walks the new copy; results unaffected
box delete and clear map or cell size           applied in arrival order; a cell size after a
(box-delete revision)                           box that removed every point is still ignored
empty box (box-delete revision)                 counted in ``ignored_box``, map unchanged
status packet behind a box delete (box-delete   emitted after every tile has applied the box
revision)
==============================================  =============================================

Partition ports
---------------

Every partition port is registered inside the partition next to its pin, and the top
registers its side too. Neither side may assume a fixed latency between the two registers. A
partition's ``rst_core_n`` is synchronous and comes from the top's reset pipeline. While it
is low the partition drives every valid and pulse output to 0, and the top sends nothing on
a link until the partition is out of reset.

``kdt_tile``

========================================  ====  ==================================================
port                                      dir   meaning
========================================  ====  ==================================================
``clk_core``, ``rst_core_n``              in    clock; reset, synchronous, active low
``scan_en``, ``scan_mode``                in    scan controls
``scan_in``                               in    ``TILE_CHAINS`` chain inputs
``scan_out``                              out   chain outputs
``req_valid``                             in    search request beat
``req_kind[1:0]``                         in    with beat 0: home, follow-up into a slot or the inbox, or follow-up into the follow-up context
``req_data[99:0]``                        in    beat
``free_valid``, ``free_kind[1:0]``        out   one resource freed: slot, inbox or follow-up context
``offer_valid``                           out   a finished search is offered
``offer_slot[2:0]``                       out   its buffer entry, or ``SLOT_FOLLOW``
``offer_data[99:0]``                      out   its header beat
``accept_valid``, ``accept_slot[2:0]``    in    the top takes the finished search of this entry
``res_valid``, ``res_data[99:0]``         out   result beats
``upd_valid``                             in    one update word
``upd_data[111:0]``                       in    [95:0] payload as ``u_data``, [99:96] opcode, rest 0
``upd_done``, ``upd_status[1:0]``         out   the update is finished: done, refused full, refused depth, delete miss
``rb_req``                                out   the tile has a rebuild request (level)
``rb_grant``                              in    the job may start (one cycle)
``rb_done``                               out   the job is released or dropped (one cycle)
``tr_valid``, ``tr_data[71:0]``           out   rebuild link, tile to rebuild
``rt_valid``, ``rt_data[71:0]``           in    rebuild link, rebuild to tile
``visit``                                 out   a node visit retired in this cycle
========================================  ====  ==================================================

A search request or result is six consecutive beats: a header, then neighbors 1 to 5,
nearest first.

==========  =========================================================================
beat        bits
==========  =========================================================================
header      [15:0] tag, [63:16] query point, [99:64] fifth distance (``DIST_NONE``
            while fewer than five neighbors are held)
neighbor    [47:0] point, [83:48] distance, [84] present, [99:85] 0
==========  =========================================================================

The top sends a request only to a resource that it knows to be free. It counts free slots,
the inbox and the follow-up context for each tile from ``free_*``. A home query goes to a
free slot, else the inbox; its neighbors are sent as missing. A follow-up goes to the
follow-up context if free (``KIND_FOLLOW_CONTEXT``), else a free slot or the inbox
(``KIND_FOLLOW_SLOT``). The tile accepts every beat that it is sent. When a slot empties and
the inbox holds a search, the search moves into the slot and the tile returns ``FREE_INBOX``
instead of ``FREE_SLOT``. A follow-up in the inbox can move only once its last beat is in.

A finished search leaves its slot or the follow-up context for a buffer entry in the tile,
and the tile frees the resource on ``free_*`` in the same cycle. The tile has
``FINISHED_SLOTS`` entries for its slots and one for the follow-up context, so a follow-up
context never waits for the slots' searches. A search that finds no free entry waits in its
context.

The tile offers each finished search once, with its header, as it enters the buffer.
``offer_slot`` names the entry, 0 to ``FINISHED_SLOTS`` - 1, or ``SLOT_FOLLOW`` for the
follow-up context's entry. The top keeps every offer until it accepts it. It accepts an offer
only when the destination (the next tile's request link and a resource there, or the result
port) has room, and accepts at most one search from a tile until that search's six result
beats have arrived. After ``accept_valid`` the tile sends the six beats of the accepted entry
on ``res_*`` in consecutive cycles and then frees the entry. An entry is offered again only
after it has been sent, so the top never holds two offers for one entry.

Update words are sent one at a time per tile: the top sends the next only after ``upd_done``.
Thresholds, clear map and box delete go to all four tiles, insert and delete to one.

The rebuild link carries 72-bit beats, the type in [71:68]:

========  =========  ==============================================================
type      direction  payload
========  =========  ==============================================================
1 point   to rb      [47:0] a live point of the flattened subtree
2 end     to rb      [9:0] number of points sent
3 index   to rb      [9:0] node index that the tile allocated for the last node
4 node A  to tile    [47:0] point, [49:48] split axis, [59:50] subtree size
5 node B  to tile    [47:0] box low corner, [57:48] left child, [58] left present
6 node C  to tile    [47:0] box high corner, [57:48] right child, [58] right present
7 done    to tile    [9:0] new subtree root, [10] present (0: the subtree is empty)
========  =========  ==============================================================

The rebuild sends each node as beats A, B, C and waits for its index before the next node.
``kdt_rebuild`` has ``clk_core``, ``rst_core_n``, its scan ports (``REBUILD_CHAINS``
chains), ``tr_valid``/``tr_data`` as inputs and ``rt_valid``/``rt_data`` as outputs. The
top connects the granted tile's rebuild link to the rebuild until that tile's ``rb_done``.

Node store
----------

Each tile holds 1,024 nodes. Node index bits [1:0] choose the bank and bits [9:2] the
address; a node is three 64-bit words at that address, one in each SRAM of the bank.

=====  =======  =========================================================
word   bits     field
=====  =======  =========================================================
0      [47:0]   point
0      [63:48]  box low x
1      [31:0]   box low y, z
1      [63:32]  box high x, y
2      [15:0]   box high z
2      [17:16]  split axis (0 x, 1 y, 2 z)
2      [18]     point deleted
2      [19]     subtree deleted (box-delete revision; see below)
2      [29:20]  left child, [30] present
2      [40:31]  right child, [41] present
2      [51:42]  subtree size, nodes of every state
2      [61:52]  deleted count in the subtree
=====  =======  =========================================================

Bit 19 is zero in the base revision. In the box-delete revision a box delete sets it where a
subtree's bounds lie wholly inside the box, and an insert whose path passes such a node sets it
on both children before it clears it on the node. Below a node with bit 19 set, bit 18 and the
deleted counts are not kept up to date, and nothing reads them there (Shortwing-KDT
specification, Counts under the flag).

Order. Points are compared on the split axis first, then on the other two axes in the
rotation x, y, z, x (from y: z then x). A point that is equal or greater goes right. A
rebuild sorts a segment in that order, takes the point at position floor(n/2), moves down to
the first of a run of identical points, and splits the rest left and right of it. A new leaf
takes the axis after its parent's.
