Shortwing-KDT design review
===========================

The plan was reviewed before any design work, against the requirements alone, by working
concrete cases through it step by step. Each finding below came with its failing case, and the
plan, now Shortwing-KDT specification, carries its fix. Runs named in the last column
are testbench runs (``+test=NAME``) unless they are run records in runs/.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two inserts through one unbalanced node queue two requests while another tile's job
       runs, and the second job flattens whatever index the node holds after the first has
       freed it, dropping live points. Nested deleted-heavy requests and a clear between swap
       and release free nodes that are in use.
     - High
     - One request per tile, thresholds tested as states, subtree chosen when the job starts
       by walking the kept path again, job dropped if nothing qualifies, clear waits for the
       release and empties the request queue.
     - ``rebuild``
   * - 2
     - A skewed fill sends a 470-node subtree against 341 free nodes, so write-back stops, the
       job never swaps and the in-order update stream stops for good.
     - High
     - A job takes the highest qualifying node of at most ``JOB_LIMIT`` nodes and never more
       than the free nodes, for balance and for deletes alike.
     - ``capacity``
   * - 3
     - Points equal to the median's split coordinate land on both sides, so a delete walks
       the wrong way, misses its point and corrupts sizes.
     - High
     - One total order everywhere, equal points right, and the build takes the first of a run
       of identical points at the median.
     - ``grid``, ``limits``
   * - 4
     - Keeping a slot free for follow-ups caps five slots at four home searches, exactly 80%
       of the ideal before any turnaround loss.
     - High
     - Home queries use every slot, a separate follow-up context takes only follow-ups, and
       an inbox restarts an emptied slot in the same round. Follow-ups bound for a slot may
       now wait in the inbox too, but the follow-up context never takes from it, so the
       inbox still never stands between a follow-up and the follow-up context.
     - ``workload``, ``stress``
   * - 5
     - A quadrant split puts a drifting ±50 m window into one tile, which then refuses inserts
       past its limit and takes every query.
     - High
     - Tiles by cell parity, with the follow-up distance taken to the nearest cell of each
       other tile.
     - ``drift``
   * - 6
     - A reset of one clock domain alone leaves the update FIFO's pointers out of step, so
       stale updates are read or applied updates replayed.
     - High
     - Either reset clears both pointers through synchronizers into the other domain,
       ``u_ready`` stays low until both sides are out of reset, queued updates are dropped.
     - ``reset``, ``reset_sweep``
   * - 7
     - A 32-bit fifth distance on the links reads all ones for an empty home region and stops
       the follow-up to a region 4.6e9 away, so a far query reports missing neighbors.
     - Medium
     - Distances are 36 bits inside the engine and on the links, and only ``r_data``
       saturates.
     - ``limits``
   * - 8
     - Inserts queued during a job are applied right after the swap, while the old copy
       still holds its nodes, and are refused.
     - High
     - The tile's updates and its next request wait for the job's release, not the swap.
     - ``capacity``
   * - 9
     - A four-entry dispatch window fills with queries for one busy tile and leaves the other
       three idle.
     - Medium
     - The query queue holds four rings of 32, one per home tile, each with its own head.
     - ``azimuth``, ``workload``
   * - 10
     - With the rebuild in the middle of the band, the channel cut between tiles 1 and 2
       needs more horizontal tracks than 12 um hold, and tile 0's links grow to about 500 um.
     - Medium
     - Band ordered west to east as rebuild, update path, query and result path. Links over
       about 400 um get a retiming stage, and the rebuild is sized for 54%.
     - the top's placement and global-route congestion record in runs/, not yet recorded

The cases below were found later by working through the plan. Each held and is entered with its
status in this revision.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 4 30 8 30 10 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 11
     - A map that moves one way grows subtrees over ``JOB_LIMIT`` that can't be rebuilt.
       After about 1,300 inserts at the high-x end and deletes at the low-x end, some ten of
       them stand above the growing end, and inserts there are refused by the depth limit
       though the tile has room.
     - High
     - Splice out a deleted node with an empty child by linking its parent to the other child,
       and release it after the searches busy at that moment have finished. Jobs take up to 512
       live points (see the node management review below).
     - Changed in the RTL of the capacity change; shown by the drift run at full length
     - ``make drift-long`` (five turnovers at 600 live points a tile); the sign-off ``drift``
       run holds 150 live points a tile over three turnovers
   * - 12
     - In the box-delete revision an insert below a subtree-deleted node is hidden by the
       flag and lost.
     - High
     - Before descending, set subtree-deleted on both children, then in one write set the
       node's point-deleted flag and clear its subtree-deleted flag.
     - Fixed in the box-delete revision's tile, as an insert's push-down of the flag
     - ``box_inserts`` of the box-delete revision's bench: a box that flags a whole subtree,
       inserts through it and deletes of the points it took out, checked by queries
   * - 13
     - Clear map or cell size acting with queries in flight gives duplicate results, a stack
       overrun, or wrong home tiles after the cell size changes.
     - High
     - The top stops dispatch and waits until every dispatched query has left through the
       result port and any running job is released, then acts.
     - Fixed
     - ``config``
   * - 14
     - Deleted nodes used up the capacity, so a full map refused a replacement point.
     - Medium
     - Refuse only at ``LIVE_LIMIT`` live points or with no free node, and cap each job at the
       free nodes. Deleted nodes that no job reaches still hold nodes, so with more than 256 of
       them an insert can still be refused below the live limit.
     - Fixed in the RTL of the capacity change: reclaim jobs before an insert is refused
     - ``capacity`` (deleted inner nodes at every depth, then 768 live points per tile)
   * - 15
     - Ancestor sizes and deleted counts stayed wrong after a rebuild removed deleted nodes,
       and after a refused insert had already counted its point.
     - High
     - The swap subtracts the removed deleted nodes from every ancestor on the kept path, and
       an insert finds its place in a first walk that writes nothing.
     - Fixed
     - ``rebuild``, ``capacity`` (counts are not visible at the ports)

The tile's node management was changed for capacity (splices, retired lists, jobs of up to 512
live points, reclaim jobs) and reviewed again against the requirements and the changed
specification alone, by working concrete cases through it, some on a small behavioral model of
the tree rules. The specification carries each fix. Cases that held include concurrent searches
on a spliced node with the marks taken after the store, counts after a delete splice and after a
job, dropped jobs, a tile with about 295 flagged routers filled to 768 live points, and square
and corridor windows at 600 live points over five turnovers.

.. list-table:: Findings of the node management review
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A delete splice leaves a flagged router with one child or none, and nothing removes it once
       it heads more live points than a job can take. In a narrow window moving one way at 600 live
       points per tile, levels 1 to 3 became such routers and inserts were refused by depth from
       the tile's insert 2,040 on.
     - High
     - A splice takes with it every flagged router just above whose other child is empty, and the
       swap's splice after an empty job result cascades up the same way.
     - ``make drift-long`` (five turnovers at 600 live points a tile, every refusal an error)
       and the sign-off ``drift`` run (150 live points a tile)
   * - N2
     - An insert waiting for its reclaim job meets a clear map: the top stops grants and waits for
       every tile's updates, so the reclaim is never granted and the engine stops.
     - High
     - Grants stop only once every tile has finished its updates; the clear still waits for the
       running job's release.
     - no directed run yet
   * - N3
     - Staleness tested at the grant misses a splice by the update that is running at the grant;
       the job then reads a retired node's size field as a count and may link the new copy under an
       unlinked node.
     - High
     - A splice of a kept-path node invalidates the path at once, and staleness is judged when the
       job starts.
     - ``capacity``; ``make drift-long``
   * - N4
     - An insert held for a retired node's release occupies the update context that the release
       needs, so the tile hangs.
     - Medium
     - A waiting insert stays pending; the idle update context serves a ready release, then a
       granted job, then the pending update.
     - ``capacity``
   * - N5
     - The marks of running searches taken at the swap can come before the unlinking write is
       stored, while that write waits behind reads of its bank; a search that starts in between
       walks freed nodes.
     - Medium
     - Marks are taken one cycle after the write is stored in its bank, for every slot and the
       follow-up context.
     - ``rebuild`` (whole-tile jobs under searches); no directed run of the six cycles
   * - N6
     - A clear map while a node is retired lets the later release free a node that the high-water
       mark hands out again, so two tree positions share it.
     - Medium
     - A clear empties both retired lists and their marks with the free list.
     - no directed run yet
   * - N7
     - The greedy reclaim walk can miss every subtree that fits (661 live points, 300 flagged
       routers, 63 free nodes); then all 1,024 nodes fill and the root's 10-bit size reads 0.
     - Medium
     - The reclaim walk is depth-first and takes the first subtree with a flagged router that fits;
       the tree never takes the last free node.
     - ``capacity``
   * - N8
     - With splices alone, a window at 700 live points still reaches depth 17 to 18, since
       unbalanced nodes larger than the free nodes stay.
     - Medium
     - An insert that lands at level 15 or deeper raises a request, and its job takes the highest
       node of the path that fits.
     - ``make drift-long`` at 600 live points a tile, every refusal an error; no run holds 700
   * - N9
     - The kept path of a splicing delete includes the spliced node, so every request it raises is
       stale.
     - Low
     - The kept path ends above the spliced nodes.
     - ``make drift-long`` and the sign-off ``drift`` run, whose deletes splice leaves; no
       directed run checks the kept path itself
   * - N10
     - The swap splice did not say that deleted counts drop too, so live counts above would read
       low.
     - Low
     - Sizes and deleted counts above drop by the removed nodes and the spliced routers.
     - ``rebuild``

The box-delete revision was reviewed in the same way, against the requirements and the
revision's specification alone, before its RTL. Its walk, flags under concurrent searches and
jobs, counts, thresholds, capacity and boxes across tiles, cells and exact edges held in every
case worked. The findings are below, with their status in this revision.

.. list-table:: Findings of the box-delete review
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - B1
     - The tile's outline is frozen for the revision. The 52% target on the 29,934 um2 core leaves
       6,778 um2 for cells and taps against the base tile's 6,227, room for 8.8% more. If the
       requirements' 8% more logic means 8% of the whole engine landing mostly in the tiles, each
       tile grows 9 to 10% and reads 52.05 to 52.3%.
     - Medium
     - Synthesize the box logic in the tile before the ECO and book the measured growth. Recovery
       if needed: order the scan chains by clock branch to remove hold buffers on shift paths.
     - Measured: the revision's tile synthesizes to 5,249.0 um2 of cells against the base's
       5,094.9 (3.0% more, 34,322 cells against 33,165), inside the 8.8% of room
   * - B2
     - A long box walk in one tile holds a rebuild grant that it raised partway through, and
       another tile's insert waiting for a reclaim job then waits for the rest of the walk and the
       job.
     - Low
     - Raise the request only when the walk ends, keeping the kept path meanwhile.
     - Fixed in the specification (Box walk) and the revision's RTL
   * - B3
     - The walk time at six slots is wrong: the update context then gets one round in 18 cycles,
       not 6 to 12, and the tree holds at most 1,023 nodes.
     - Low
     - Give the round period and walk bound for each slot count.
     - Fixed in the specification (Cost of a walk)
   * - B4
     - After a flag push-down a small subtree is not deleted-heavy (a flagged leaf with one new
       point reads 16 x 1 > 8 x 2, false), though the text says it is.
     - Low
     - Correct the text; results are unaffected and the dead nodes go at the next reclaim job.
     - Fixed in the specification (Inserts and deletes through a subtree-deleted node)
   * - B5
     - The interface's node-store row for bit 19 says it is set only by box delete, while an
       insert's push-down sets it on children, and deleted counts are not exact below the flag.
     - Low
     - Align the node-store rows with the specification's counts under the flag, and add the
       exception for reinserted points to the meeting row.
     - Fixed in the interface (Node store, Meeting requests)

Three changes to the tile's design came after the review. None changes a port, word or
outcome of the top. The tile's offer and accept fields now name buffer entries (Shortwing-KDT
interface, Partition ports).

.. list-table:: Design changes after the review
   :header-rows: 1
   :widths: 40 32 14 14

   * - Change
     - Reason
     - Status
     - Covered by
   * - A finished search leaves its slot at once for one of ``FINISHED_SLOTS`` buffer
       entries, or the follow-up context's own entry, and the top keeps each offer until it
       accepts it. Each stack entry carries a rounded-down minimum of the bounds beneath it,
       so a search ends once nothing left can beat its fifth.
     - The buffer frees a slot without waiting for the top's round trip. With the kept offers
       and dead entries dropped while descending, it raised the workload rate from 1,754 to
       3,049 visits per 1,000 cycles. The minima let a search stop without popping entries
       that cannot win.
     - Checked by the full bench
     - every run, ``workload`` for the rate
   * - The job walk tests the last node of the kept path for balance too: from its size when
       it has at most one child, and from its left child's size, read in one more step, when it
       has two. A delete that flags a router tests that router's own balance in the same way
       before it finishes.
     - Shortwing-KDT specification, Rebuild requests, takes the highest node of the kept path
       that is unbalanced or deleted-heavy. The design tested the path's last node for the
       deleted share alone, so a splicing delete that unbalanced only the leaf's parent had its
       job dropped (jobs_done 28 against the tree model's 29), and a flagged router's own
       balance raised no request.
     - Fixed in the tile's RTL
     - ``make job-walk-parent`` (the ``capacity`` run with the parent as the one qualifying
       node); the tree model's job checks in every ``capacity`` run

Two later changes were reviewed in the same way, against the requirements and the changed
specification and interface alone: an insert that would go too deep waits for a job before it
is refused, and every reset reaches its domain's registers at a clock edge, so that
``u_ready``, ``q_ready`` and ``r_valid`` change only at edges of their own clocks. Cases that
held include 18 copies of a point followed by a 19th copy and by a point just above it, a held
insert behind a request whose path a splice had made stale, a grant during the held insert's
first walk, clear map, cell size, status and box delete behind a held insert, round-robin
grants with every tile holding an insert, each reset alone and both at 16 ns with random
phase at 500 MHz, and a reset that falls in the cycle of a transfer.

.. list-table:: Findings of the depth and reset review
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The highest node of the held insert's path that fits can be too large: 300 live points at
       level 10 rebuild into levels 10 to 18, and the insert is refused, while its child of 100
       live points at level 11 would rebuild into levels 11 to 17 and leave it room.
     - Medium
     - The job of a held insert's own path takes the highest node that fits and whose live
       points number less than 2^(``MAX_DEPTH`` - level), or else the path's last node.
     - no directed run
   * - D2
     - The free nodes cap the job. With 124 free nodes, 300 flagged routers and no node
       deleted-heavy, a job that a reclaim series would have enlarged is too small, and the
       insert is refused.
     - Low
     - None. Known limits of Shortwing-KDT specification says that the free nodes bound the
       job. A ready release of retired nodes is served while the insert waits.
     - no directed run
   * - D3
     - Each repeat of a point beyond its run of copies now costs one job, up to about 29,000
       cycles, before it is refused, and packets for all tiles wait behind it.
     - Medium
     - None. Known limits of Shortwing-KDT specification says so.
     - ``limits`` (18 copies and the point above them)
   * - R1
     - The port logic ran on for three edges after registers that fed it had cleared at once,
       inside its setup window, so a result with a mixed beat could leave as a normal result.
     - High
     - Each reset synchronizer passes its output through two more stages without a clear, so
       every register of a domain resets at one edge and sees a clean reset.
     - ``reset``, ``reset_sweep``, the port edge monitor of every run
   * - R2
     - With the reset reaching the update FIFO's write side up to four ``clk_fe`` edges late, a
       200 MHz ``clk_fe`` lets the read side leave reset first and read stale entries.
     - Medium
     - Each reset is held for at least eight cycles of each clock as well as 16 ns, and the
       specification derives that from the FIFO's two sides.
     - no run below 500 MHz
   * - R3
     - ``u_ready`` can still rise or fall at the edges before the one at which the reset reaches
       it, which the first wording denied.
     - Low
     - The interface says that the logic runs on until that edge and that what it takes after
       the reset asserted is dropped.
     - the port edge monitor of every run
   * - R4
     - Two new reset stages outside the scan bypass would leave the reset in capture to flops
       that scan cannot control.
     - Low
     - The two stages are scan flops, which the chains set, and in scan mode a high reset pin
       releases the reset over them. A full mux as the bypass was tried and gave way to an AND
       into an OR: folded into the logic behind it, the mux left a timed path from the reset pin
       to every register, which sign-off's crossing check failed.
     - scan flush own check
   * - R5
     - ``rst_fe_n`` alone cleared the FIFO's output register inside the setup window of the
       running decoder.
     - Medium
     - Fixed by R1: the read side's reset also falls at an edge.
     - ``reset`` (``rst_fe_n`` alone in mid-traffic)
