Shortwing-KDT specification
===========================

Shortwing-KDT is the map engine of the lidar-inertial odometry SoC. It keeps the local map,
up to 3,072 points, as four k-d trees and answers five-nearest-neighbor queries against all
of them while the front end inserts and deletes points. It runs at 800 MHz in ASAP7, and its
box-delete revision also at 900 MHz as a speed grade (900 MHz speed grade), and is
built as three levels: the top ``kdt_top``, four copies of the hardened search tile
``kdt_tile`` (``u_tile0`` to ``u_tile3``) and one hardened rebuild partition ``kdt_rebuild``
(``u_rebuild``).

What the ports show, the word formats, the outcomes where requests meet and the node packing
are defined in Shortwing-KDT interface. This page explains how the engine produces that
behavior and derives the sizes and margins of the implementation. Sizes and codes are named
as in ``kdt_pkg``. Outlines come from the floorplan scripts, throughput from the testbench's
workload run, and flop counts from synthesis of this revision. Every other area, delay and
power figure is an estimate unless a run record in runs/ gives it.

Levels and data flow
--------------------

===============  ======  ==========================================  ==========================
level            copies  contents                                    macros
===============  ======  ==========================================  ==========================
``kdt_top``      1       update FIFO and decoder, query queue,       1 ``fakeram7_128x64``,
                         dispatcher and follow-up routing, result    2 ``fakeregfile_128x64``
                         port, status counters, rebuild arbiter,
                         reset synchronizers, link registers
``kdt_tile``     4       node store (1,024 nodes), barrel search     12 ``fakeram_256x64``,
                         pipeline, finished-search buffer, update    1 ``fakeram7_128x64``
                         walks, search stack
``kdt_rebuild``  1       point buffers, merge sort, tree build,      8 ``fakeram_256x64``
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
one read returns the three words of a node (192 bits, 188 used) in one cycle. Node index bits
[1:0] select the bank, so nodes allocated one after another fall in different banks. The
packing is in Shortwing-KDT interface, Node store.

A node holds its point, split axis, subtree size (nodes of every state), deleted count,
point-deleted and subtree-deleted flags, two child links and the bounding box of its subtree.
Bounds grow on insert and never shrink on delete, so a box is always a superset of the live
points below it and pruning by box distance stays safe.

Contexts and the barrel
~~~~~~~~~~~~~~~~~~~~~~~

The search datapath is a barrel of six stages. Each stage holds one context in each cycle,
and a context moves one stage per cycle, so every context comes back to V0 six cycles after
it left. One trip round the barrel is one node visit.

=====  ==========================================================================
stage  work
=====  ==========================================================================
V0     bank read and stack access, both from registers set a cycle earlier
V1     4:1 bank multiplexer of 192 bits, refill of the top stack entry
V2     order test, coordinate differences, box clamps, partial products of the
       six squares
V3     square sums, giving point, box and split-plane distances of 36 bits
V4     compare with the five kept distances, prune and discard tests against the
       fifth, child select, dead-stack tests
V5     insert into the kept list, next index and push, then requests, finished
       searches and the plan of the next V0
=====  ==========================================================================

The read address and the stack address of V0 are decided as the context passes from V5 to
V0 and are held in registers, so the bank read starts at a clock edge. The context (query
point and tag, five kept neighbors, top stack entry, stack depth, next index) travels with
its stage. No context is ever selected by a wide multiplexer, and the shared resources, the
bank read port and the stack port, are both used in V0 by exactly one context per cycle.

The six phases of the barrel are shared among the contexts as follows.

==============  ====================================================================
slots           phase use
==============  ====================================================================
4               four search slots, the follow-up context, the update context
5 (built)       five search slots, then the follow-up and update contexts taking
                turns in the last phase while both have work
6               six search slots, slot 5 sharing the last phase in turn with the
                follow-up and update contexts
==============  ====================================================================

Home queries use the search slots. The follow-up context takes only follow-ups, so a
follow-up always finds a context that drains, whatever the slots hold.

Requests, inbox and finished searches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request's six beats are kept in one set of field registers, and the target context loads them
as it passes from V5 into V0. Besides the slots, each tile has an inbox that holds one whole
request, header and five neighbors. A home query or a follow-up bound for a slot goes to a free
slot, else into the inbox. A follow-up bound for the follow-up context goes there directly, and
the follow-up context never takes a search from the inbox, so the inbox never stands between a
follow-up and the follow-up context.

A finished search leaves its context at once for an entry of the finished-search buffer. The
buffer has ``FINISHED_SLOTS`` (3) entries for the slots and one for the follow-up context. In
the same round the slot restarts from the inbox if the inbox holds a search, and the tile
returns ``FREE_INBOX`` instead of ``FREE_SLOT``. A home query in the inbox can be taken in the
cycle of its header, a follow-up only once its last beat is in. A search that finds no free
entry stays in its context until one frees.

Each finished search is offered to the top once, with its header, as it enters the buffer.
After the top accepts it, the buffer sends its six beats on ``res_*`` and frees the entry.

Search walk
~~~~~~~~~~~

A search starts at the tile's root with the list it was given (all missing for a home
query, the running list for a follow-up). At each visit the tile computes the squared box
distance from the query to the node's bounds, the squared distance to its point and the
squared distance to its split plane.

- If the box distance is not below the fifth kept distance, the subtree is pruned, and so is
  a subtree whose node carries the subtree-deleted flag.
- Otherwise a live point nearer than the fifth is inserted into the kept list.
- The split test compares the query with the node's point in the order of Shortwing-KDT
  interface, Node store, and the walk goes on into the near child.
- When the node has both children, the far child is pushed with the split-plane distance as
  its bound.

When there is no child to go to, the context pops its top stack entry. A popped entry whose
bound is no longer below the fifth distance is discarded, and the context spends that round
without a visit. To save those rounds, a context that goes down without a push drops a top
entry that can no longer beat the fifth and refills it from the stack in the same round.

Stack
~~~~~

The search stack is one ``sram_128x64``. Each search slot, the follow-up context and the
update context own a segment of ``STACK_ENTRIES`` = 128 / (``SEARCH_SLOTS`` + 2) entries,
which is 18 at five slots. The top entry of each context is held in the context itself, and
the entries beneath it are in the SRAM. An entry holds the node index, its 36-bit bound, and
a rounded-down minimum of the bounds of every entry beneath it (12 bits of mantissa and a
5-bit shift). A search therefore ends as soon as its next step is a pop and neither the top
entry nor that minimum is below the fifth distance, since nothing left in the stack can beat
the fifth. Rounding down only keeps entries that could have gone.

A depth-first walk holds at most one entry per level above its current node, and inserts are
refused below ``MAX_DEPTH`` = ``STACK_ENTRIES`` levels (Shortwing-KDT interface, Updates), so
no segment can overflow.

Update walks
~~~~~~~~~~~~

Inserts, deletes and the walks of a rebuild job run in the update context, one at a time per
tile. The update context reads a node in each round of the last phase that it wins, and it
alternates with the follow-up context while both have work. Every walk follows one total
order: the split coordinate first, then the other two in a fixed rotation, with an equal point
going right. Identical points therefore all lie on the one path that an insert of that point
would take, and a delete takes the highest live copy there, the first that its walk meets.

An insert is refused at once when the tile holds ``LIVE_LIMIT`` live points or has no free
node. Otherwise it makes two walks. The first walk reads the path down to the place of the
new leaf and writes nothing. It finds the depth. An insert that would go too deep is held in
the tile and walks again after a job. If the tile has a request pending, it waits for that
job. Otherwise it keeps its own path as a deep path (see Rebuild requests), raises the request
and waits for that job. It is refused only when it is still too deep after the job on its own
path, and then ends with no trace in the tree. The tile then takes a free node. The second walk follows the
same turns, widens each bound and increments each size on the way down, tests each node for
the rebuild thresholds, writes the new leaf and links it into its parent last. A search sees
the tree either with or without the new point.

A delete also makes two walks. The first looks for a live point equal to the payload on the
insert path. If there is none, the delete is a miss and nothing is written. Otherwise what the
second walk does depends on the found node.

- A found node with at most one child is spliced out, together with every ancestor just above
  it that is a flagged router left with at most one child by the splice below it (its other
  child empty, or the node coming up to it empty), each replaced by whichever is present. The link above the highest of them
  (or the root register) is set to the found node's only child, or to no child. For k nodes
  spliced, the size of every node above drops by k and its deleted count by k - 1, since the
  found node was live. The spliced nodes go onto the retired list (see Free nodes and
  capacity), and the kept path of the delete ends above them.
- A found node with two children keeps its place as a router. The second walk increments the
  deleted count of every node on the path down to it, tests the thresholds, and sets its
  point-deleted flag.

Node sizes count nodes of every state that are still linked into the tree, so a flagged node
counts in its ancestors' sizes and deleted counts until a job removes it, and a spliced node
counts in neither.

The second walk of an update records its path, the node index at each level, which becomes
the kept path of a rebuild request.

Node writes and bank sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A search read takes the bank of the node it visits. The update context writes through a
one-node buffer, and a write takes its bank in any cycle in which no read uses that bank.
Since only one read is issued per cycle, three banks are always free, and a write waits at
most until the next cycle in which its bank is not read. A write stores every word that it
changes in one cycle (all three for inserts and write-back, the third alone for deletes, the
swap and the free list), so a read sees every node whole, before or after the write.

Free nodes and capacity
~~~~~~~~~~~~~~~~~~~~~~~

Free nodes form a list threaded through the child field, behind a high-water mark that hands
out never-used nodes first, so reset does not have to write 1,024 nodes. Every node is in one
of four places: linked into the tree live, linked into the tree with its point deleted (a
flagged router), on a retired list, or free. ``LIVE_LIMIT`` is 768, so whatever the flagged
and retired nodes hold, the tile must get them back before it refuses an insert below 768
live points.

A spliced node, and a router that a job's swap unlinks (see Rebuild job), may still be read by
a search that was already running, so it is not freed at once. It goes onto the collecting
list, threaded through its size field, which no search reads. When no list is waiting, the
tile moves the collecting list to the waiting list and records which search contexts (every
slot and the follow-up context) are running at that moment, one cycle after the last write
that unlinked those nodes has been stored in its bank.
Each context clears its mark when its search finishes. When no mark is left and the update
context is idle, the tile walks the waiting list and puts its nodes onto the free list, one
read and one write each. A search that started after the unlink cannot reach those nodes, so
none is reused while a search can still read it.

Flagged routers are removed only by a job, which copies the live points of a subtree and
frees the old copy. Besides the balance and deleted-share requests (next section), a tile
makes a reclaim request when an insert finds fewer than ``RECLAIM_NODES`` (64) free nodes
while the tree holds flagged routers. The insert then stays pending in the tile until that job
has ended, while the update context serves, in turn, a release of retired nodes that is ready,
a granted job, and then the pending update. A reclaim job walks the tree depth-first from the
root, left child before right, skips every subtree whose deleted count is zero, and takes the
first node whose subtree holds a flagged router and whose live points fit the free nodes and
``JOB_LIMIT``. It then walks from the root along the insert path of that node's point to record
the path for the swap, since by the total order the node lies on that path. If the walk finds
no such node, the job is dropped and the insert goes on.

When a reclaim job has ended, the waiting insert asks for another while fewer than
``RECLAIM_NODES`` nodes are free and flagged routers remain, so one insert may wait for several
reclaim jobs. A dropped reclaim job ends the series, and the tile asks for no reclaim job again
until the next update arrives.

The tree never holds all 1,024 nodes, since a 10-bit size could not count them. An insert never
takes the last free node. With one free node left, no retired node waiting and the reclaim
tried, it is refused with ``refused_full``.

With splicing at delete, a flagged router always has two children. A tile of 1,024 nodes and
at most 18 levels holds at most 18 x 1,024 / s nodes whose subtrees hold s nodes or more. With
fewer than 64 free nodes below 768 live points, more than 192 nodes are flagged or retired, and
the depth-first walk then finds a subtree with a flagged router whose live points fit, so an
insert is not refused below 768 live points.

Rebuild requests
~~~~~~~~~~~~~~~~

A node is unbalanced when its larger child holds more than ``alpha_bal``/16 of its subtree and
deleted-heavy when more than ``alpha_del``/16 of its subtree is deleted. Both are tested as
states on every node of every update path, not as crossings, so a node that stays over a
threshold is found again by the next update through it.

A tile raises at most one request (``rb_req``) and keeps the path of the update that raised
it, or for a reclaim request no path. The subtree is chosen when the job is granted, not when
it is asked for. For a balance or deleted-share request, the tile walks the kept path again
and takes the highest node that is unbalanced or deleted-heavy and whose live points (size
less deleted count) number at most ``JOB_LIMIT`` (512, the rebuild's slots) and at most the
free nodes at that moment. A reclaim request takes the subtree of the reclaim walk above.
An insert whose new leaf lands at level ``DEEP_LEVEL`` (15) or deeper raises a request even when
no node on its path qualifies, and a job from such a path takes the highest node of the path
whose live points fit, whether it qualifies or not, unless a qualifying node that fits lies
higher. An insert held because it would go too deep keeps the path down to its place as a deep
path of its own. Its job takes the highest node that fits and has fewer than 2^(``MAX_DEPTH`` -
L) live points, L being the node's level, since a balanced copy of such a node ends at level
``MAX_DEPTH`` - 1 or above and leaves the insert a level. Failing that it takes the path's last
node, and a qualifying node does not count. If no node qualifies, the job is dropped at once with ``rb_done``. A job therefore always fits the
free nodes and the rebuild's slots, and a stale or nested request can never rebuild a subtree
that is gone. A splice that unlinks a node of the kept path makes the path invalid at once, and a job
that starts with no valid path and no reclaim request is dropped. Staleness is judged when the
job starts, after any update that was running at the grant.

The tile starts a granted job only between updates, or while an insert waits for its reclaim
job or for a job because it would go too deep. From the grant until the job's release the update context belongs to the job, and an
update sent to the tile meanwhile waits in the tile until the release. The top sends the tile nothing more until that update's ``upd_done``.

Imbalance in a subtree whose live points exceed ``JOB_LIMIT`` or the free nodes stays. A map
that moves on keeps the trailing sides of such nodes emptying, and they are spliced out. The
deep-insert rule keeps the insert path at about ``DEEP_LEVEL`` levels where a node too large to
rebuild leans.

Rebuild job
-----------

One job runs at a time in the whole engine. The top grants the tiles' requests round-robin and
connects the granted tile's rebuild link to ``kdt_rebuild`` until that tile's ``rb_done``. The
link's beats are defined in Shortwing-KDT interface, Partition ports. A job runs in five steps.

1. Flatten. The tile walks the chosen subtree depth-first in its update context, skipping
   subtrees that hold no live point, and sends each live point. The rebuild writes them into
   buffer A in arrival order and gathers the bounding box.
2. Sort and build. Each segment is merge-sorted bottom-up on its widest axis, ties to the
   lowest axis, in passes of doubling run width at one element per cycle. A pass reads one
   buffer and writes the other, so the buffers swap roles on every pass, and a segment that is
   already in order on that axis is only read once. The last pass yields the node, the point
   at position floor(n/2) moved down to the first of its run of identical points, and the
   boxes of both halves. The larger half goes on an eight-entry segment stack and the build
   goes on with the smaller one. A run of identical points that holds more than half of a
   segment becomes a chain of nodes, each the right child of the one before, without further
   sorting.
3. Write-back. Each node is recorded under its post-order slot in the upper half of the
   buffers, so write-back reads the slots in order and needs no traversal stack. The slots
   limit a build to 512 points, which is ``JOB_LIMIT``. For each node the rebuild sends beats A, B
   and C, and the tile allocates a node, writes it and returns its index, which the parent's
   beats carry later. New nodes have no deleted points and a deleted count of zero.
4. Swap. One write of the parent's child link (or of the root register) makes the new copy
   visible. The same walk up the kept path subtracts the number of deleted nodes that the job
   removed from the size and the deleted count of every ancestor, so the counts above the new
   copy are exact. A job over a subtree with no live point leaves an empty link. Going up the
   kept path, the swap then splices out each flagged router whose other child is empty, and
   the first node above them takes the link to what remains. Sizes and deleted counts above
   drop by the job's removed nodes and the spliced routers, and the routers go onto the retired
   list. This is how a window that moves on empties the nodes above its trailing side.
5. Release. The tile marks the search contexts that are running at the swap, waits until each
   of them has finished, then walks the old subtree in its update context and returns its
   nodes to the free list. Only then does it raise ``rb_done``. The tile's updates resume, and
   it may raise its next request, after the release.

Searches use the old copy until the swap and either copy after it. Both hold the same live
points, so results are not affected. A clear-map packet waits for a running job's release,
then empties the map, and each tile drops its request.

Job length for 256 random points, from a unit harness of the rebuild that sends one point per
cycle and answers each index five cycles after beat C:

===============  ==============================================  ============
step             work                                            cycles
===============  ==============================================  ============
receive          256 points                                      about 260
sort and build   every segment down to single points             about 12,600
write-back       256 nodes, about 20 cycles each                 about 5,100
total                                                            about 17,900
===============  ==============================================  ============

In the engine each index takes longer to return, through the links and the tile's allocation,
and the flatten and release walks take one node per round that the update context wins, every
6 to 12 cycles. In the drift run at full length (``make drift-long``, RTL of commit 517c91a) the
engine ran 4,087 jobs over 158,168 points in 13.0 million core cycles, about 82 cycles a point:
76% of them sorting, building and writing back, 13% flattening and 11% releasing. Almost all
were balance jobs (4,084, 38 points on average); 3 were deep-insert jobs (374 points on
average), and none was a reclaim job. Since one job runs at a time in the engine, a window that
drifts steadily at 600 live points a tile takes an insert and a delete in each tile about every
3,500 core cycles (about 10 points rebuilt per insert). The run took 15,200 inserts in 13.4
million core cycles, 0.91 million inserts a second at 800 MHz. That is a figure of this drift,
measured in simulation, and not a rate that the ports promise.

Top
---

Update path
~~~~~~~~~~~

``u_*`` is registered at the pins on ``clk_fe`` and written into the update FIFO, two
``regfile_2clk_128x64`` side by side for 128 bits, with Gray-coded pointers synchronized into
the other clock. Either reset clears both pointers (see Clocks, resets and modes). The read
side reads a word only into an empty output register, so the decoder's pop stays off the
register file's read path. That limits the read side to one word per three core cycles, below
the front end's peak rate. The queue absorbs bursts, and each insert or delete keeps its tile
busy for far longer than three cycles.

The decoder takes the words in order. An insert or delete goes to the tile of its point as
soon as that tile has answered its previous update with ``upd_done``. Thresholds and box
delete go to all four tiles once all four are idle, and box delete is counted as ignored. A
word never passes the word ahead of it. Updates to different tiles may therefore overlap,
while two updates to one tile, and every configuration packet, keep their order. The decoder
counts the outcomes in the status counters, and a status packet waits until every earlier
update is done.

Query path
~~~~~~~~~~

``q_*`` is registered at the pins into one input register. The query queue is one
``sram_128x64`` kept as four rings of 32 entries, one per home tile, each with its own head
register that is read ahead for the dispatcher. A run of queries for one tile therefore does
not block the others. The SRAM has one port, so a query in the input register is written
first and head reads take the other cycles. ``q_ready`` comes from a register. While every
ring is at least two short of full, the port takes a query every cycle. Once any ring holds 31
queries, ``q_ready`` drops after each query until that query is written, and a query whose ring
is full waits in the input register, holding back the queries behind it.

The ring is chosen with the cell size in force when the query arrives, and the home tile is
computed again at dispatch. The two differ only for queries that were queued across a
cell-size change.

Dispatch
~~~~~~~~

The dispatcher counts, for each tile, the slots and the inbox as one pool and the follow-up
context on its own, from ``free_*``. A pool is one resource larger than the slots, and a
request sent to a full tile's inbox may find a slot freed on the way. A ring's head goes to its
tile when the pool has room, the tile's request link is idle and no finished search is
waiting to go to that tile, so follow-ups take priority over new home queries. One ring is
dispatched per cycle, round-robin.

Follow-ups
~~~~~~~~~~

For each tile's offers the top works out the destination in a three-stage pipeline. It squares
the query's distances to the nearest cells of the other parities and compares them and their
sum with the search's fifth distance. Each square stays in two parts, and each compare adds the
fifth distance to the inverted parts with rows of full adders, so that the sign of fifth less
the distance less one decides it. Offers are rare, so each stage is clocked only when it takes
one. A home search goes next to the lowest-numbered other
tile that is near enough, a follow-up to the lowest such tile above its own that is not its
home tile, and a search with no such tile goes to the result port.

The top keeps every routed offer until it accepts it, up to one per buffer entry of each tile.
Each tile's waiting searches take turns, and each destination accepts round-robin among the
tiles whose candidate it is. A destination has room when its request link is idle and its
follow-up context or pool has a free resource, or, for the result port, when an assembly
buffer is free. A follow-up goes into the follow-up context if it is free, else into the pool.
The accepted search holds its destination's link until its six beats have passed.

After its home tile a search visits the remaining tiles in ascending order, so a follow-up
waits only on a higher-numbered tile or on the result port. The follow-up context of every
tile keeps running and has a buffer entry of its own, and tile 3's follow-ups drain into the
result port, so by induction every follow-up drains and no cycle of waits can form as long as
``r_ready`` is eventually 1.

Result port
~~~~~~~~~~~

The result port assembles searches in two buffers, a holding buffer and the ``r_data``
register itself, each taking the six beats of one search, so two searches can arrive at once
and one can fill while the other waits for ``r_ready``. The switch fills the holding buffer
first. A full holding buffer moves into ``r_data`` when that is free or being taken, and new
searches stay out of it until then. A search is accepted for the result port only when a
buffer is free for it, so a beat never stalls. Distances are carried as exact 36-bit
values everywhere inside the engine, and only here are they saturated to 32 bits. A missing
neighbor is written with distance all ones and point 0.

Status and counters
~~~~~~~~~~~~~~~~~~~

The counters of Shortwing-KDT interface, Words, live in the top. The refusal and miss counters
count ``upd_status``, ``jobs_done`` counts jobs that swapped, and the four
visit counters count each tile's ``visit`` output. Each counter is four bytes with the carries
between them registered, so no 32-bit carry chain limits the clock. A status packet is loaded,
with every counter in the same cycle, only when no carry is pending, every tile has finished
its updates and the holding buffer is free. A status word waiting for the holding buffer keeps searches
out of it.

Clear map and cell size
~~~~~~~~~~~~~~~~~~~~~~~

Both packets change what every search depends on, so neither acts while a search is in a tile.
When the decoder reaches one, the top stops dispatch and holds ``q_ready`` low, stops rebuild
grants once every tile has finished its updates (an insert may be waiting in its tile for a
reclaim job), waits until every dispatched query has left through the result port, any running
rebuild job has been released and every tile has finished its updates, and then acts. Without
this, a clear during a search could return points of the old map twice or overrun a stack
through half-freed nodes, and a cell-size change could send a follow-up to the wrong tile. A
clear goes to all four tiles, and each drops its rebuild request and empties its free list, its
retired lists and their marks. A cell-size packet that
arrives while the map is not empty is counted as ignored at once and holds nothing
(Shortwing-KDT interface, Updates).

Box-delete revision
-------------------

The box-delete revision lets the front end drop a whole region of the map with one update word.
The word carries an axis-aligned box, and every tile removes each live point inside it by
walking its tree once. Both revisions ship. The base revision counts the word as ignored, and
the sections above describe it. The revision changes the decoder, the tile's update
context and its node management, and keeps every port, word format and search stage of the
base. The command's format and its outcomes at the ports are defined in Shortwing-KDT
interface, Box delete and Meeting requests.

It is an ECO on the base layouts, which keeps the floorplan, pins and pin order, macro
positions and power grid. The update bus and the tile's pins already carry both corners, and
the tile's outline books the revision's logic as 8% more cell area (see Outline per level).

Decoder
~~~~~~~

A box delete waits at the head of the queue until all four tiles are idle and then goes to all
four in the same cycle, as thresholds do. Before that, the decoder compares the corners on
each axis as signed values. A box whose low coordinate lies above its high coordinate on some
axis holds no point, so it is counted in ``ignored_box`` at once and not sent. Every other box
is sent and counted nowhere. The decoder learns nothing about how many points a box removed,
so a box never changes whether the map counts as empty for a cell-size packet.

Box walk
~~~~~~~~

Each tile runs the box in its update context as a depth-first walk from the root. The walk
reads a node, compares its bounds and its point with the box, and acts on the first row of the
table that matches.

.. table:: What the box walk does at a node

   =============================================  ==============================================
   node                                           action
   =============================================  ==============================================
   subtree-deleted, or deleted count equal to     skip the subtree, no write
   the size
   bounds miss the box on some axis               skip the subtree, no write
   bounds lie wholly inside the box               set subtree-deleted and the deleted count to
                                                  the size, skip the subtree, and add size less
                                                  the old deleted count to the tally
   otherwise                                      flag the node's point if it is live and inside
                                                  the box, visit both children, then raise the
                                                  deleted count by the node's tally
   =============================================  ==============================================

Because bounds only grow, a node whose bounds lie inside the box has only points inside the
box below it, and a node whose bounds miss the box has none. The flag therefore never hides a
point that the box does not delete.

The walk keeps one entry per level of its current path in the update context's stack segment:
the node index, the child still to visit and a tally of the points deleted so far below that
node. The tree is at most ``MAX_DEPTH`` levels deep, the same number as the segment's entries,
so the segment cannot overflow. When a child's subtree is finished, its tally is added to the
parent's.

Each node is written at most once, and only its third word, when its subtree is finished. A
node that is written after its children were visited is read again first, since the write
needs the whole word. A node whose subtree lost no point is not written at all. A
search therefore sees each node before or after the box, never a mix, as for a delete. When
the walk ends, the tile's live count drops by the root's tally and the tile answers
``upd_done`` with done.

Every node that the walk writes is tested for the deleted share, and the walk keeps its current
path in the kept-path registers while the tile holds no request. The first node that it finds
deleted-heavy keeps the path down to that node, and the walk raises the request only when it
ends. A request raised partway through would be granted at once and then hold the rebuild until
the rest of the walk and the job were done, while another tile's insert might be waiting for a
reclaim job (Shortwing-KDT design review, Findings of the box-delete review, B2). The ancestors
of the kept node are still on the walk's stack and are tested later as they are finished, and
the job takes the highest node of the kept path that qualifies and fits, as for any request.
The balance test is left out because a box changes no size. A box that deletes at least one
point allows a new reclaim request, as a delete that flags a router does.

The walk never splices. A splice rewrites the parent's link and the sizes above, and takes its
node through the retired lists, so doing that for every leaf in a large box would cost several
writes per point. Flagged nodes are instead left to the jobs, and a subtree-deleted node is the
cheapest job of all, since it has no live point to flatten or write back.

Cost of a walk
~~~~~~~~~~~~~~

The walk reads every node whose bounds meet the box without lying inside it, once when it
arrives and once more when the subtree is finished if anything below was deleted. Each child
that is skipped costs the one read that tests it. Every return to a level costs one round for
the stack read. The figures below count node reads for a tile whose tree is balanced.

.. table:: Node reads of one box walk

   =====================================  ===============================  ==================
   box                                    reads                            writes
   =====================================  ===============================  ==================
   holds the root's bounds (whole map)    1                                1
   holds the bounds of one subtree at     about 3(L - 1) + 1, for example  L
   level L and nothing else               22 at level 8
   misses the root's bounds               1                                0
   meets some bounds but holds no point   one per node whose bounds meet   0
                                          the box, one per skipped child
   cuts through part of the tree          at most 2 per linked node        at most 1 per node
   =====================================  ===============================  ==================

The worst case, a tile of 1,023 linked nodes (an insert never takes the last free node) that
the box cuts everywhere, takes at most 2,046 reads and 1,022 stack reads, 3,068 rounds. At five
slots, as built, the update context gets one round every 6 to 12 cycles, so the walk takes
18,400 to 36,800 cycles. At six slots it would share the last phase with two other contexts
and get one round in 18 cycles, about 55,200 cycles. The tile takes no other update during the
walk, and the search slots keep their rate.

Inserts and deletes through a subtree-deleted node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An insert whose path passes a subtree-deleted node must not put the new point under that flag,
where every search would prune it (Shortwing-KDT design review, Further cases, No. 12). The
insert's first walk follows the links through such a node like any other and writes nothing.
When the second walk reaches it, it works in this order before it descends.

1. It reads each child of the node and writes it with subtree-deleted set and its deleted count
   set to its size.
2. In one write of the node, it sets point-deleted and clears subtree-deleted, together with
   the widened bounds and the size plus one that every node of an insert path gets. The node's
   deleted count keeps its value, the old size.

The child on the path is then itself subtree-deleted and is treated the same way, down to the
new leaf's parent, which is linked to the leaf last as in any insert. Each such level costs two
reads and two writes more. A search that reads the node before step 2 prunes it whole, and one
that reads it after prunes both children, so no deleted point ever becomes visible, and the new
point appears with its link. The node's deleted count, its old size s, is then more than half
of its new size s + 1 whenever s is 2 or more, so at the default ``alpha_del`` it is
deleted-heavy, and unless the tile already holds a request, the insert raises one that can
take the old points out. A flagged leaf with one new point below it (1 of 2 deleted)
is not deleted-heavy at the default threshold, and it goes at the next job or reclaim job over
that part of the tree.

A delete's first walk stops at a subtree-deleted node, since neither the node nor anything
below it is live. If the walk found no live equal point above it, the delete is a miss and is
counted in ``delete_miss``, even though a deleted copy of the point lies below.

Counts under the flag
~~~~~~~~~~~~~~~~~~~~~

While a node carries the subtree-deleted flag, the deleted counts below it are not raised and
its descendants' point-deleted flags are not set. The counts stay exact wherever they are read,
because no reader goes below such a node.

.. table:: Counts in the box-delete revision

   ======================  ==========================================  ========================
   count                   exact at                                    read by
   ======================  ==========================================  ========================
   size                    every linked node                           balance test, job fit
   deleted count           every node that is not below a              deleted-share test, job
                           subtree-deleted node                        fit, reclaim walk
   tile's live count       the tile                                    ``LIVE_LIMIT`` test
   root's deleted count    the tile                                    reclaim request
   ======================  ==========================================  ========================

Sizes stay exact below the flag because nothing links or unlinks a node there. Deletes stop at
the flag, the box walk skips it, an insert pushes the flag down before it goes through, and no
job is chosen below it. The deleted counts are kept exact above the flag by the box walk's
tallies, and a flagged node's own count equals its size.

The readers never need a count below the flag for these reasons.

- The thresholds are tested only on nodes that an update writes, and the box walk and deletes
  write no node below a subtree-deleted node. An insert's push-down writes the two children of
  a flagged node, but it sets their counts exact as it flags them.
- A subtree-deleted node is deleted-heavy for every value of ``alpha_del``, since its whole
  size is deleted, and its live points (size less deleted count) are zero, so it fits any job.
  The job walk along the kept path therefore takes it, or a node above it, and never goes
  further down.
- The reclaim walk stops there for the same reason, since the node holds flagged nodes and its
  live points fit the free nodes. The walk's choice between two children compares counts that
  are exact, because both children sit below a node that is not flagged.
- The flatten skips the subtree, and the swap subtracts the job root's deleted count, which
  lies at or above the flag.

In the revision, a flagged node may be a leaf or a node under a subtree-deleted flag as well as
a router. The deleted count counts every such node that is still linked, and the reclaim walk
uses it unchanged.

Box delete and other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The box reaches a tile only when the decoder sees every tile idle, so it follows every earlier
insert and delete, and later ones for a tile wait until that tile has finished its walk. An
insert for a tile that has finished may therefore run while another tile still walks, since
its point cannot be in the other tile's tree.

A tile that holds a granted job keeps its update context for the job until the release, so the
box waits there until the old copy has been freed and then walks the new copy. A box never
walks between a swap and its release, and never sees two copies of a subtree. A grant that
arrives during a walk waits until the walk has ended, and the job then chooses its subtree with
the counts that the box left. A job over a subtree-deleted node sends no point, writes back
nothing and leaves an empty link, and the swap may splice its parent (see Rebuild job).

Clear map and cell size wait until every tile has finished its updates, walks included. A clear
then empties the tree with every flag in it. The box goes to all four tiles whatever the cell
size, and each tile removes its own points, so a box that spans several cells removes the
points of every tile inside it.

Timing
~~~~~~

The walk needs 18 signed 16-bit compares per node: on each axis, the point against both
corners, the node's bounds against the opposite corners for the miss test, and against the
same corners for the inside test. They are made in the update context from its own register
copy of the node, the one that the insert's order test and bound widening read, in the cycle
after the read. The box's corners are held in the command register, which grows by the
48-bit high corner. Each of the three tests then combines six compare results, so the update
context's paths stay about as short as the insert's.

The search stages get no new logic. The subtree-deleted flag is already a prune input in V4 of
the base, and the walk's writes go through the update context's write buffer like every other
update. V3 to V5 therefore keep the slack of the base layouts.

900 MHz speed grade
-------------------

The 900 MHz speed grade is the box-delete revision at a core period of 1.111 ns, for the chip's
next speed bin, dropped into the same place on the chip. Every port, word, latency and the
six-stage barrel stay as in release 1.0, and the grade has no RTL change of its own: at 1.111 ns
its layouts met timing without one (see Timing of the grade), so no path asked for one. The top
keeps release 1.0's outline, ports, pins and pin order, and each partition its outline, pins,
macro places, taps and supply grid, all drawn by the same floorplan scripts. The grade builds in
its own folder (``make g900-TARGET``, ``make signoff-900``), from the box-delete revision's
sources. Its period and budgets are in ``constraints/grade_900.tcl``, which each level's SDC
reads when ``SPEED_GRADE`` is 900, and its layout changes are the stage hooks in ``grade/900``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Each level's SDC takes the core period and every budget from one grade file:
``constraints/grade_800.tcl`` for release 1.0, whose figures are derived under Port budgets and
Link budgets above, and ``constraints/grade_900.tcl`` for this grade.

=============  ==============  ============================================================
clock          period          reaches
=============  ==============  ============================================================
``clk_core``   1.111 ns        as in release 1.0
``clk_fe``     2.0 ns, async   as in release 1.0
shift mode     10 ns, both     every scan flop, chains of at most 600 flops
=============  ==============  ============================================================

The top's port budgets are release 1.0's for the estimator's ports scaled to the period and
rounded up, and release 1.0's for the front end's port, whose clock does not change.

==========================  ========  =================  ============================
port                        clock     outside budget     left inside
==========================  ========  =================  ============================
``q_valid``, ``q_data``     core      input 500 ps       1,111 - 500 - 40 = 571 ps
``q_ready``                 core      output 556 ps      1,111 - 556 - 40 = 515 ps
``r_ready``                 core      input 500 ps       571 ps
``r_valid``, ``r_data``     core      output 556 ps      515 ps
``u_valid``, ``u_data``     fe        input 800 ps       1,140 ps
``u_ready``                 fe        output 1,000 ps    940 ps
resets, crossings                     max 1.111 ns       to the synchronizers
scan pins                   shift     4 ns each way      5.96 ns
==========================  ========  =================  ============================

In the functional mode the scan pins take the estimator's budgets, as in release 1.0.

The partitions' link budget is derived as in Link budgets, at the new period. Release 1.0 gave
the top 750 ps of 1,250 outside each partition pin, 60% of the period; the grade keeps that
share, 0.6 x 1,111 = 667 ps. Inside a partition that leaves 1,111 - 667 - 40 = 404 ps for the pin
and the register next to it, of which such a register uses about 100 ps. On the top's side a
link has the period less 40 ps of uncertainty, 30 ps of skew between the two registers, about
100 ps inside the partition and about 30 ps of setup, about 910 ps for the top's wire and
buffers, against 1,050 ps in release 1.0: about 350 um of channel, which every link's one or two
register stages in the top still cover. The top's budgets toward its partitions come from the
partitions' timing views, so the figure only has to be the same in the partitions' SDCs and
their sign-off configurations (``kdt_tile_900`` and ``kdt_rebuild_900``, 0.667 ns each way).
The grade's layouts met it on both sides. In the flat timing of the make signoff-900 at
``d58de26``, the paths that cross a tile's pins had +44.1 ps of setup slack at SS under the
tile's own budgets and +23.7 ps in the whole engine, and the rebuild's +25.1 ps and +146.4 ps
(runs/, the 900 MHz grade's runs). The top's real links thus take about 20 ps more than the
tile's budgets grant at SS, which the slack of those paths covers.

Scan chains by clock-tree leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stitches the chains by location after the first global placement, before there is a
clock tree. After the tree, half of the shift paths join flops on different leaves, and nearly
all of those with less than the 10 ps hold margin do: in the tile at 1.111 ns, 1,737 of 1,751
such shift paths at FF after the tree were between leaves and 14 within one. Hold repair spent
4,531 of the tile's 5,559 hold buffers on shift paths (Planned and present sizes gives the whole
engine's count in release 1.0).

The grade stitches the chains again once the tree is built (``grade/900/5_clock_tree.tcl``).
Each clock domain's flops are cut into the same number of chains as before, leaf by leaf: the
leaves are sorted west to east by their centre and cut into groups of about equal flop count,
one a chain. A chain runs north through the west half of its leaves and back south through the
east half, and takes each leaf's flops in a row, so it changes leaf only about once per leaf,
some 25 times in a chain of 550 flops. The chains keep their scan ports, clock and length limit,
and none ends on a synchronizer's first stage. The hold buffers and utilization before and after
are in runs/, the 900 MHz grade's runs; in the tile, hold buffers fell to about a fifth and those
on shift paths to about one in twenty.

Timing of the grade
~~~~~~~~~~~~~~~~~~~

Timed at 1.111 ns with no change, release 1.0's layouts of the box-delete revision miss in three
families: the tile's distance unit, whose V2 partial products from the context registers end
98 ps short, and the update unit's request paths, 91 ps short; the rebuild's buffer address
from the segment size, 18 ps short; and the top's switch follow-up and pool logic from the update
queue's output, 8 ps short. Synthesized for 1.111 ns, the tile's netlist meets the period with
ideal clocks (its worst path is the V3 square sum, 75 ps to spare), and the rebuild's misses
only on its reset input budget. The grade's own layouts, repaired at the new period, meet it at
every level with the same RTL. In the make signoff-900 at ``d58de26`` their worst paths are the
V3 square sum in the tile (+12.4 ps, 31 cells), the merge's remaining count from its width in
the rebuild (+21.1 ps) and the switch's pool logic from the update queue's output in the top
(+20.1 ps) (the grade's worst setup paths record). No register moved and no module changed, so there is nothing for the equivalence
checker to prove beyond sign-off's own equivalence and RTL checks of each level.

Known limits
------------

An insert is refused by the depth limit when its place is still too deep after the job on its
own path, whose node must fit the free nodes (see Rebuild requests). A run of identical points
is built as a chain (see Rebuild job), and a run of k copies leaves ``MAX_DEPTH`` - k levels for
every path that follows it to its end (Shortwing-KDT interface, Updates), so in a populated tile
fewer than ``MAX_DEPTH`` copies of one point reach the limit. Since the free nodes bound every
job, a tile that is short of free nodes and holds flagged routers can also refuse an insert of a
distinct point for which a reclaim job would first have made room. Each insert refused for depth
costs one job before it is refused, and packets for all tiles wait behind it. Subtrees of more
than ``JOB_LIMIT`` live points are not rebuilt, and a tile holds at most 768 live points, so the
imbalance that stays is at most a few levels near the root.

An insert is refused below 768 live points only if the reclaim walk finds no subtree that fits,
which the counting bound under Free nodes and capacity rules out for a tree of at most 18
levels.

Floorplan
---------

The die is a 1.6:1 rectangle with every port on the south edge. The four tiles stand in a row
across the north, tile 0 in the west. A band along the south holds the rebuild partition at its
west end, then the update path, whose pins are packed just west of the die's centre, then the
query and result path from the centre eastward, next to the estimator's pins. Every tile's
interface pins are on its south edge, facing the band, so its links run straight south into the
channel above the band.

.. table:: Placement of the levels (die origin at the south-west corner)

   ============  ==========================  ======================
   block         outline (um)                lower-left corner (um)
   ============  ==========================  ======================
   die           577.908 x 360.990
   tile 0        134.46 x 228.42             (2.256, 130.368)
   tile 1        134.46 x 228.42             (148.560, 130.368)
   tile 2        134.46 x 228.42             (294.912, 130.368)
   tile 3        134.46 x 228.42             (441.264, 130.368)
   rebuild       200.448 x 73.44             (2.160, 45.024)
   ============  ==========================  ======================

The corners are those of the routed top at commit ``b1420a9``. The floorplan script centres the
row of tiles in the core with channels of 11.88 um, and each tile then goes down with its
corner on the 48 nm track grid, up to 47 nm east of where it was asked for. The channels
between the tiles therefore measure 11.844, 11.892 and 11.892 um from west to east. The
channel between the rebuild and the tiles runs from y = 118.464 um to 130.368 um and is
11.904 um high, and the band takes the 118.464 um of die height below it. The rebuild takes the
band's top 73.44 um at the west end, and the 45.024 um strip below the rebuild and the whole
band east of it hold the top's own logic and its pins. The two FIFO register files stand back
to back 24 um west of the centre, just above the update pins, and the query queue's SRAM stands
24 um east of the centre with its pins facing the dispatcher. Both touch the top of the band.

Tile. Ten node SRAMs stand in two columns of five along the west and east edges, with their
pins facing inward (the west column mirrored). Stacked SRAMs stand 1.08 um apart, because
abutted SRAMs broke the M4 spacing rule at their seams. The columns therefore take the northern
214.32 um of the 226.26 um core height. Along the north edge between the columns stand a
back-to-back pair of node SRAMs and the stack SRAM, whose pins face the pair, with three pin
channels of about 16.2 um. Logic fills the middle and the 11.9 um strip below the columns, and
the interface pins sit in one row on M5 at the middle of the south edge, from west to east
rebuild link, updates, clock, reset and scan, search requests and finished searches, following
the top's band.

Rebuild. The eight SRAMs stand in four back-to-back pairs along the north edge, with five pin
channels of about 12.9 um at both ends and between the pairs, and the logic in the 29 um strip
below them. The link pins are in one row on M4 on the east edge beside the logic, facing the
top's update path.

No SRAM is rotated. Partitions route signals up to M6 and carry their power grid up to M6 with
their power pins there. The top routes signals up to M7, and over the partitions on M7 only.
Its power grid uses M8 and M9 and is fed at bump pads on a 50 um pitch per rail on M9 (see
Power and IR drop).

Clocks, resets and modes
------------------------

=============  ==============  ==========================================================
clock          period          reaches
=============  ==============  ==========================================================
``clk_core``   1.25 ns         every level, everything but the update FIFO's write side
``clk_fe``     2.0 ns or more  the top's update pins, FIFO write side and its
               (async)         synchronizers
shift mode     10 ns, both     every scan flop, with ``scan_en`` and ``scan_mode`` at 1
=============  ==============  ==========================================================

Each partition builds its own clock tree. The top's ``clk_core`` tree runs up the middle of the
band and along the channel, and is balanced to the partitions' pin-to-register latency, so the
registers on either side of every link are within 30 ps of each other. ``clk_fe`` stays inside
the update path's part of the band.

SRAM clock pins are fed from the register tree, not from a tree of their own. After the tree
is built, each SRAM clock pin gets a ``BUFx8`` of its own placed beside the pin, driven from
the net above the leaf of the register nearest to that pin. We first hung the pins on that leaf
directly, and in the tile four SRAMs shared one leaf, whose long wires to the SRAMs slowed the
whole leaf past the slew limit.

Register groups that load rarely are clock-gated through ``kdt_clock_gate``, whose test enable
is ``scan_en``. They are the FIFO's input and output registers, the query input register and
ring heads, each beat's field of the result buffers and the ``r_data`` register in the top, the
request fields, the finished-search entries and the whole update context in the tile, and the
whole rebuild partition, whose clock runs only around a job and in reset.

Each raw reset is synchronized into both clocks by four reset synchronizers
(``kdt_reset_sync``). In each, three stages clear at once and release after three edges, and two
more stages without a clear pass their output on, so the synchronized reset falls at the third
edge of its clock after the raw reset falls and rises at the fifth after it rises. Every
register behind it resets synchronously at one edge, and ``u_ready``, ``q_ready`` and
``r_valid`` come straight from registers, so no register sees the reset inside its setup window
and no port output changes between edges of its clock. The update FIFO's write side is reset by
either reset as seen on ``clk_fe``, and its read side by either reset as seen on ``clk_core``, so
a reset of one domain clears both pointers and drops the queued updates. The partitions get ``rst_core_n``
from a two-register pipeline in the top and use it as a synchronous reset. They enter and
leave reset two cycles after the top's logic, so a beat that the top was sending when the reset
came may arrive cut short just before the partition's own reset. Every path from ``q_*`` or
``u_*`` to a link is longer than the pipeline, so the top sends nothing to a partition that is
still in reset. What each reset alone does is given in Shortwing-KDT interface, Reset. In
``scan_mode`` a high reset pin releases the synchronized reset, and a low one leaves it to the
two assertion stages, which are scan flops and so set by the chains. The bypass is an AND into
an OR, so that with ``scan_mode`` at 0 the raw reset is stopped at one gate.

Sizes and margins
-----------------

Planned and present sizes
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements planned about 22,000 cells per tile, 18,000 for the rebuild and 10,000 of the
top's own, about 116,000 as placed. The present netlists differ from that, for reasons that
follow from the function. The figures in the list below are those of the netlists of the frozen RTL.
The tables under Cells per unit are written again by ``make unit-sizes``, and their first line
names the commit of their netlists; with the capacity change the tile reads 33,165 cells after
synthesis and 41,306 as placed.

- Tile: 32,077 cells after synthesis and 39,048 as placed. Most of the excess is registers in the
  search unit. The six barrel contexts carry the query, the five kept neighbors and the top stack
  entry, 640 bits each, 3,837 flops in all, and the finished-search buffer adds 1,956 flops and
  the request fields and inbox about 980. Every flop is a cell.
- Rebuild: 10,720 cells after synthesis, 40% under the plan, since the points live in the eight
  SRAMs and the sort moves one element per cycle through one compare.
- Top: 18,642 cells of its own after synthesis and 29,943 as placed. The four offer routers take
  5,661 cells, the link registers 4,738 (two stages for tiles 0 and 1), the result port's two
  assembly buffers 2,764, and the switch's beat multiplexers 2,747.
- As placed, the engine holds 198,273 cells with signals (four tiles of 39,048, the rebuild's
  12,138 and the top's own 29,943), the count of sign-off's placement figures, and 63 macros.
  That is 71% over 116,000, and 157,670 after synthesis, 36% over. Hold buffers are 32,558 of
  the placed cells, and 21,602 of them lie on scan shift paths from one flop to the next scan
  input. Ordering the chains so that neighbors share a clock branch removes most of them; the
  900 MHz grade does so (900 MHz speed grade, Scan chains by clock-tree leaf), and release 1.0
  keeps its chains.

The limits' ceilings (44,000 per tile, 36,000 for the rebuild, 20,000 of the top's own) hold all
three levels.

.. include:: unit_sizes.rst

Outline per level
~~~~~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area, and a partition's core is
its outline less a 1.08 um margin on each side. The outline is sized for the final revision,
so the tile books the box-delete logic as 8% more cell area. Cores are whole sites (0.054 um)
and rows (0.27 um). The cell areas and utilizations below are those of the routed layouts of
commit ``b1420a9``, as the targets check measures them.

.. table:: Macro areas

   ========================  ===============  ========
   macro                     size (um)        um2
   ========================  ===============  ========
   ``fakeram_256x64``        16.72 x 42.00    702.2
   ``fakeram7_128x64``       16.72 x 21.60    361.2
   ``fakeregfile_128x64``    8.36 x 33.60     280.9
   ========================  ===============  ========

.. table:: Outline of the partitions

   ===========================  ===================  ==================
   item                         tile                 rebuild
   ===========================  ===================  ==================
   macros                       8,788 um2            5,618 um2
   routed cells and taps        6,227 um2            1,849 um2
   box-delete growth            8% of the cells      none
   target utilization           52%                  54%
   core (um)                    132.30 x 226.26      198.288 x 71.28
   core (sites x rows)          2,450 x 838          3,672 x 264
   core area                    29,934 um2           14,134 um2
   utilization, base revision   50.2%                52.8%
   utilization, final           51.8%, estimate      52.8%, estimate
   outline (um)                 134.46 x 228.42      200.448 x 73.44
   ===========================  ===================  ==================

The SRAM columns fix the tile's height, 214.32 um of columns with about 12 um of logic below
them, so its area sets its width. The first routed tile, 130.68 um wide, held 6,160 um2 of
cells and taps, which with the 8% growth would have stood at 53.1% of its core. The tile was
therefore widened by 70 sites to 2,450 sites of core, 134.46 um with the margins. At that
width the routed tile holds 6,227 um2 of cells and taps, 50.2% of the core, and the final
revision's figure adds 8% to the cells for 51.8%. That figure is an estimate until the
box-delete logic is built.

The rebuild's height is one row of SRAMs over a strip of logic, and its width follows from the
area. The first routed rebuild, 194.94 um wide, read 54.5% against 54%, so it was widened by
102 sites to 3,672 sites of core, 200.448 um with the margins, where it reads 52.8%. The
box-delete revision does not change it. Its eight SRAMs take 133.76 um of the 198.288 um core
width, and the rest makes the five pin channels.

The first outline of the tile, 118.80 um wide, was sized from the first synthesis. The
finished-search buffer and the inbox's neighbor fields brought the tile to about 9,500 flops
and 55% in that outline, so the tile was widened to 130.68 um, and then to its present size
from the routed figures above.

Top outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The core width is four tiles and three channels of 11.88 um, 573.48 um or 10,620 sites, and two
spare sites. With the 2.16 um core margin that gives 10,622 sites and 577.908 um of die. The
two spare sites are there because the tiles go down with their corners on the 48 nm track
grid, which moves each one up to 47 nm east of its place in the row. With the row exactly as
wide as the core, tile 3 ended 36 nm past the core's east edge. For 1.6:1 the height is 1,321
rows of core, 360.99 um of die (aspect 1.601), which holds the 228.42 um tiles, the 11.904 um
channel, the 73.44 um rebuild and a 45.024 um strip below it. The top's own content, 923 um2 of
macros and 4,142 um2 of routed cells and taps, fills under a tenth of the 67,007 um2 that the
partitions leave in the core, so the top's area is set by the aspect ratio and the tile row,
not by its logic.

Horizontal routing of the top is possible only in the channel, the margins and the band east of
the rebuild, since the top routes over the partitions on M7 only and M7 runs north-south. The
rebuild lies under tile 0 and the west half of tile 1, so the links of tile 0, and part of tile
1's, run east along the channel to the top's logic. The tightest cut is between tiles 0 and 1,
where tile 0's search, update and rebuild links (315, 116 and 149 wires) and its 36 scan wires
pass, about 620 in all. The 11.9 um channel offers about 740 horizontal tracks on M2, M4 and
M6, so tile 0's links use most of the channel there. The routed top of commit ``b1420a9`` has
no global-route overflow and no router marker (Closing the first full pass, Routed figures at
commit b1420a9).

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
requirements give none. ``q_ready``, ``r_valid`` and ``u_ready`` come straight from their
registers.

Link budgets
~~~~~~~~~~~~

A partition's port budget is 750 ps of the period outside on both sides, which leaves
1,250 - 750 - 40 = 460 ps inside for the pin and the register next to it. A register next to its
pin uses about 100 ps of that. On the top's side a link is a register-to-register path from a
register in one partition to one in the top or in another partition. It has the period less
40 ps of uncertainty, 30 ps of skew between the two registers, about 100 ps inside the
partition and about 30 ps of setup, so about 1,050 ps are left for the top's wire and buffers,
which we take as about 400 um of channel.

The top registers every link once. The search links of tiles 0 and 1, which run along the
channel above the rebuild, get a second register stage in the top. Their update and rebuild
links reach the west half of the band and keep one stage, with 320 ps or more to spare after
placement. The update word and the rebuild link's data are the same for every tile, so one
register set in the top feeds all four, and only the valids and grants are kept per tile. The
rebuild's link has one stage each way.

Memory views
~~~~~~~~~~~~

The kit's SRAMs and register file (``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeregfile_128x64``) come with one Liberty view each, characterized at the typical corner
(0.7 V, 25 C), and every level reads it at SS, TT and FF alike, with 10% of derate each way on
the memories' cells in its SDC. In the kit's own cells the SS delay is about 1.42 to 1.52 times
the typical one and the FF delay about 0.72 to 0.75 times (``BUFx2_ASAP7_75t_R``,
``DFFHQNx1_ASAP7_75t_R``), so at SS a 256x64 read could take some 76 ps more than the 240 ps that
is timed. Every timing figure in this document and in the run records that rests on a path that
starts or ends at a memory is therefore an estimate on a typical-only view with a 10% derate. The
worst such paths of the build at ``517c91a``, timed from sign-off's own extraction of each final
layout (``make memory-paths``, ``runs/memory_paths.rst``), leave this slack in ps:

===================  ========  =======  ========  =======
configuration        setup SS  hold SS  setup FF  hold FF
===================  ========  =======  ========  =======
``kdt_tile``         +185.6    +65.2    +703.4    +19.4
``kdt_rebuild``      +531.0    +108.6   +757.2    +21.7
``kdt_top``          +196.9    +118.7   +640.5    +31.8
``kdt_tile_box``     +212.7    +76.8    +713.3    +17.6
``kdt_top_box``      +149.9    +108.2   +638.0    +19.9
``kdt_tile_900``     +165.0    +97.1    +559.9    +25.4
``kdt_rebuild_900``  +412.2    +102.4   +629.3    +19.6
``kdt_top_900``      +125.6    +119.1   +555.3    +26.2
===================  ========  =======  ========  =======

The read paths keep the most margin, since every read lands in a register. The closest are the
setup of the memories' inputs at SS (+125.6 ps in the grade's top, at the query queue SRAM's
address) and their hold at FF (+17.6 ps in the box-delete revision's tile, at a bank's address).
The kit has
no memory view of the SS or FF corner, so these figures stay estimates.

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

Macro power is 3.0 mW per 256x64 and 2.0 mW per 128x64 at SS. The cell power is an estimate,
and the runs show it to be low. The partitions' own last runs read 75.9 mW for a tile and
38.7 mW for the rebuild, so with the top's estimate the engine draws about 350 mW, about
560 mA, at SS. Each 256x64 draws about 4.8 mA through its M4 power pins, which join the M5
straps that cross it.

The top's grid is built in four parts.

.. table:: The top's power grid

   ==========  =====================================================================
   part        straps
   ==========  =====================================================================
   mesh        M8 and M9 filled with 1.6 um straps at 1 um spacing, VDD and VSS
               alternating, one pair every 5.2 um
   band        M1 and M2 rails along the rows, M5 and M6 straps every 5.4 um, M7
               pairs every 21.6 um
   partitions  two VDD and two VSS M7 straps alternating across the middle of the
               partition's M6 supply pins, 1.088 um apart, and M7 pairs every 10.8 um
               elsewhere
   SRAMs       M5 straps every 1.152 um from the middle of the M4 supply pins, and one
               M7 pair across that middle
   ==========  =====================================================================

M8 and M9 carry no signals at the top, so the mesh fills them and carries each bump's current
sideways to the partitions. The M7 straps over the partitions are placed for the way the drop
is analysed. The analysis takes a partition's whole current at the middle of each of its M6
supply pins, and a 0.288 um pin costs about 1.3 ohm for every micron between a via and that
middle, so the straps cross the pins right there. Elsewhere they stay sparse, which leaves most
M7 tracks to the links that cross the partitions. The SRAMs of the top get the same treatment
on their M4 pins.

The grid is fed at bump pads, not along its straps. Each rail has a 16 um pad every 50 um, in
12 columns at x = 10.9 + 50n um, with VDD rows at y = 19.2 + 50n um and VSS rows 25 um above
them, so 84 pads a rail and 168 in all. The columns pass within 9 um of the middle of every
partition. Each pad feeds the two or three M9 straps of its rail that lie under it, at five
points 3.2 um apart, which gives 1,155 feed points a rail and about 6.6 mA a pad.
``make bump-sources`` writes these points into the top's sign-off configuration from the
floorplan's grid, and ``make bump-sources-check`` fails when the two differ.

Fed along every M9 strap, with one M8 strap a rail every 25 um and sparse M7 pairs, the earlier
top grid read 7.76% of drop on VDD and 6.97% on VSS. Between 8 and 30 mV of that lay in the
partitions' M6 pins between the nearest M7 via and the pin's middle, and the rest in M7, the
vias and M8. With the present grid and the bump feed, sign-off's ir group read 1.15% on VDD and
1.46% on VSS against the top's 2%, on a routed trial top at commit ``b1420a9`` with the
partitions' powers set to the figures above (Closing the first full pass, The top's grid). That
figure rests on the trial run of the ir group alone. Inside the partitions the drop read 0.60%
in the tile and 0.32% in the rebuild against 1%, in their first whole sign-off runs at the
earlier outlines (First routed pass and whole sign-off runs, Sign-off of the partitions).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and the clock trees are RVT, and LVT and SLVT are used where a path needs them, with
SLVT at most 32% of each level's cells. The paths that need speed are the squares and sums of
V2 and V3 and the compares of V4 in the tile, the merge compare and its pointer update in the
rebuild, and the cell distances of the follow-up routing and the result saturation in the top.
They are a small share of each level's cells.

The 900 MHz grade gives SLVT back where routing left the slack for it. After the routed repair,
each SLVT cell with more than 20 ps of setup slack at its output goes to its LVT twin, which has
the same footprint and pins, and stays there only if every pin of the cell keeps 20 ps at both
corners and no slew limit breaks (``grade/900/8_detail_route.tcl``). Each SLVT cell that stays is
listed with its reason in the level's ``8_detail_route_slvt.rpt``. In the rebuild partition that
took 360 of 386 SLVT cells back to LVT (runs/, the 900 MHz grade's runs).

Throughput
~~~~~~~~~~

A tile can retire at most ``SEARCH_SLOTS``/6 node visits per cycle from its search slots,
capped at one, so the ideal rate at five slots is 5/6 per tile and 3.33 visits per cycle for the
engine. The sustained workload must reach 80% of it during a rebuild, 2.67 visits per cycle or
2,667 per 1,000 cycles. The workload run prints the figure as ``visits_per_kcycle``, the rise of
the four visit counters (Shortwing-KDT interface, Status) over the rise of ``cycles`` between
two status words, so it counts every node read of every tile, search and update context alike.
The window between the two words must lie inside a rebuild job, which the ports show only
through ``jobs_done``. The run therefore waits until ``jobs_done`` stops changing, lowers
``alpha_bal`` so that its next insert raises a balance job, sends one insert and takes a status
word, waits 3,000 cycles and takes another, and then a third after restoring the threshold. The
window counts only if ``jobs_done`` is equal in the first two words and has risen in the third.
Otherwise the run tries again with half the window, three times at most.

The design keeps the slots busy in these ways.

- A finished search leaves its slot for the finished-search buffer at once, and the slot
  restarts from the inbox in the same round, so the top's round trip costs no slot time.
- The top counts slots and inbox as one pool and keeps the inbox filled, so an emptied slot
  finds work waiting.
- Each search is offered once and the top keeps the offer until its destination has room, so a
  busy destination does not hold back searches bound elsewhere.
- The stack minima end a search as soon as nothing left can beat its fifth, and dead entries
  dropped while descending cost no round.

The workload run (``+test=workload +seed=12``) gave 3,049 visits per 1,000 cycles at commit
``9b9862c``, against 1,754 before these changes, and seeds 1 to 16 gave 2,794 to 3,215, all
above the target. The smaller top logic of commit ``cf0b722`` gives 3,023, 91% of the ideal,
which lies within the 4% that the figure moves from seed to seed.

Scan chains
~~~~~~~~~~~

Chains hold at most 600 flops and one clock domain each. The reset synchronizers' clearing
flops, the only ones with an asynchronous reset, stay out of the chains. Their two assertion
stages are ordinary scan flops. The flop counts are those of synthesis of this revision.

===============  ================================  ======  =============
domain           flops                             chains  flops a chain
===============  ================================  ======  =============
tile             about 9,500, about 10,200 with    18      at most 570
                 the box-delete growth
rebuild          about 2,350                       6       about 390
top, clk_core    about 5,230                       16      134 to 328
top, clk_fe      about 160                         1       about 160
===============  ================================  ======  =============

The tile's 10,200 flops would fill 17 chains to the limit, so 18 chains leave each about 5%
below it. The top's core logic needs at least 9 chains, and its 16 were sized when it held about 7,400
flops, before the register sharing of the frozen RTL. The rebuild's six chains were sized for the plan and still hold
well under the limit. The top therefore has 4 x 18 + 6 + 16 + 1 = 95 chains, ``TOP_CHAINS``
scan inputs and outputs.

Reset minimum length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low long enough that everything it has to clear sees it, wherever its edges
fall against the clocks. Every synchronizer's clearing stages go low at once when the raw reset
falls and release on the third edge of its clock after it rises, so they are low for at least
two whole cycles of their clock however short the pulse, and the two assertion stages pass that
on. The partition pipeline, the tile's own reset register and the FIFO's pointer synchronizers
follow the synchronized reset, so each sees at least two edges in reset as well. The update
FIFO sets the length: each side must be in reset before the other side leaves reset, or the
pointers can disagree. A side enters reset at most four edges of its clock after the raw reset
falls, and the other side leaves it five edges of its own clock after the raw reset rises, so
a reset held for eight cycles of each clock covers both orders. The 16 ns minimum of
Shortwing-KDT interface, Reset, is eight ``clk_fe`` cycles at 500 MHz, and a slower ``clk_fe``
needs eight of its own cycles. The reset runs of the testbench use exactly 16 ns.

Verification
------------

The reference model keeps the live point multiset and answers each query by brute force, so it
shares nothing with the tree. The top-level testbench is written from Shortwing-KDT interface
and checks every result and status word against a scoreboard of its own, accepting any order
among equal distances. It has twelve runs (``+test=NAME``), and all pass on the RTL of the
capacity change. The sign-off ``drift`` run holds 150 live points a tile over three turnovers.
At full length (600 live points a tile, 15,200 inserts, five turnovers after the fill) it takes
about 11.9 million core cycles behind the rebuild jobs, too long for the sign-off bench, so it
runs as a bench run of its own, the own check ``make drift-long`` (Map capacity runs in runs/). Its sustained workload keeps every tile's slots full while a rebuild writes back and
prints the visit figure above. The runs that cover the plan review are listed in Shortwing-KDT
design review.

The capacity run also keeps a tree model of every tile, built from the update walks, requests
and jobs of this page, and checks ``jobs_done`` against it. It checks once after the reclaim
fill, and after every update of a sequence in tile 0 that takes it through router deletes,
refills by reclaim jobs, deleted-share requests that no node can take, and spliced leaf
deletes. No search runs meanwhile, so retired nodes are free again before the next update.
