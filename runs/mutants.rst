Mutant draws on the capacity change
===================================

Sign-off draws 30 mutants over all modules of a level and 20 more in control logic, and the
bench must catch 26 and 14 of them. The capacity change (RTL of commit 1e2d92c) moved the
draws into the tile's new update walks. The rebuild's draw passes (in its whole run of
make signoff at commit c7b25e7). After round 4, the tree model's job sequence, the tile's draw
of all modules meets the bar (26 of 30, control 19 of 20), and so does the revision tile's
(27 of 30). Round 5 catches the top's survivor 8 with a leaf delete in tile 1, and the top's
draw then meets the bar too: 26 of 30 and 17 of 20 in control logic, in CI's draw on the bench of
commit 739da69 (``signoff run signoff/kdt_top.toml --only ...,mutants``). Every control draw
passes, and no mutant row is left in signoff/pending.

Rounds of tests
---------------

======  ===================================================  ==============  ==============
round   change to the bench                                  tile, all       top, all
======  ===================================================  ==============  ==============
0       bench of the capacity change (tile whole run)        22 of 30        24 of 30
1       lone-query latency pair (previous stop)              -               25 of 30
2       reclaim phase in the capacity run, and the           24 of 30        25 of 30
        workload's 80% visit rate as a failure
3       churn at 768 live points after the reclaim phase     24 of 30        -
        (by hand on the survivor it aimed at)
4       tree model in the capacity run: jobs_done after      26 of 30        25 of 30
        the reclaim fill and after each step of a
        sequence in tile 0
5       a leaf delete in tile 1 at the end of the job        -               26 of 30
        sequence, which only the sizes after the splice
        answer with a job
6       job walk fix (new draws); a router delete in tile    26 of 30        26 of 30
        2 and a busy rebuild behind tile 0's deletes
======  ===================================================  ==============  ==============

The capacity run's deleted-node phase made no reclaim job, since its deletes of nodes with one
child are spliced out and free room at once (the job probe counted 0 reclaim jobs). The reclaim
phase flags all 256 routers with two children of a 768-point tree at ``alpha_del`` 15, so the
fill back to 768 live points needs reclaim jobs (20 of them, 304 flagged routers removed). It
catches tile mutant 11 (a reclaim request cleared at once, which now hangs). The workload run
now fails below 80% of the ideal rate, as the specification requires, which catches tile
mutant 28 (dead stack entries kept: 2,637 visits per 1,000 cycles). Round 3 put the
reclaim survivor 18 by hand into a copy of the RTL: the run passed with the same results and
refusals, and 33 jobs instead of 42.

Round 4 adds a tree model of every tile to the bench, written from the specification's update
walks, requests and jobs. It follows the capacity run's reclaim phase, where each tile's jobs
are reclaim jobs that the waiting insert starts, so their number does not depend on timing, and
checks ``jobs_done`` once the fill is done (20 jobs on the design). Tile 0 then takes a sequence
of its own, one update at a time with the jobs it asks for finished before the next. Routers
between levels 4 and 10 are deleted and refilled through reclaim jobs, a leaf is deleted whose
request no node can take (alpha_del at 3, every qualifying node larger than the free nodes), two
routers are deleted with alpha_del at 0, and sixteen leaves are deleted at thresholds 13 and 5,
each spliced out. The design swaps seven jobs there, four of them reclaim jobs, and drops one
request, as the model does.

The check fails on tile mutant 18: after its reclaim jobs the counts at the top of the tree are
wrong, and at the seventh leaf delete the tile swaps a job that the model does not have
(``job sequence, leaf delete 6: jobs_done 29, the tree model has 28``). Tile mutant 25 now fails
in the churn that follows, which refuses an insert at 768 live points.

The revision's tile runs the same sequence. Its bench (eco/tb.patch, regenerated) passes all
twelve runs, and its draw on this bench (``signoff run signoff/kdt_tile_box.toml --only
mutants``) catches 27 of 30, against 25 of 30 in its whole run (runs/box_eco.rst), and 19 of
20 in control logic. Its survivors are the base tile's 9, 12 and 19 in the revision's numbering
(10, 12 and 17).

Round 5 aims at the top's survivor 8, the splicing delete's balance test with the size of the
path child before the splice (``step == S_DEL_WALK2`` stuck at 0 in ``path_child_size``). The
mutant compares the parent's size after the splice with the child's size before it, so a node
whose larger child lies off the delete's path looks one node less unbalanced than it is. After
the job sequence in tile 0, the model picks a live leaf of tile 1 below a live parent and an
``alpha_bal`` (from 15 down) at which exactly one node above the parent is unbalanced with the
sizes after the splice, and neither with those before it nor with the mutant's mix. Every other
node of the path stays clear of both thresholds by one node, and that node fits a job. The leaf
is deleted, ``jobs_done`` is checked against the model, and the leaf goes back in at thresholds
15 and 15 so that the churn still finds 768 live points in tile 1.

On the design the model chooses a leaf at ``alpha_bal`` 9, and the capacity run passes with 28
jobs in the sequence, 24 of them reclaim jobs, and one dropped. The top's draw was started on
this bench (commit 7b94d5a). Its run of mutant 8 fails at the new step::

    BENCH FAIL capacity: job sequence, tile 1 leaf delete at alpha_bal 9: jobs_done 27, the tree model has 28

That draw was stopped before its end. CI's draw on the bench of commit 739da69, which differs
only by a plusarg that is off in every sign-off run, went to its end: 26 of 30, and 17 of 20 in
control logic. The other four survivors of round 4 are argued unreachable and are not
touched by this step. The tile's draw (tile 0 alone) was not run again, and neither was the
revision's bench on the regenerated eco/tb.patch.

The capacity run took 14.4 s and 15.0 s in that draw's bench runs, on a machine loaded by
other sign-off runs. The same run took 19.8 s under mutant 8 in the round 4 draw, also loaded,
so no side-by-side figure for the new step exists yet. It adds two updates, two status polls
and one job.

The capacity run takes about 1 s longer for the model's steps (8.9 s against 8.0 s, both
binaries side by side on one machine), which puts the twelve runs about 1 s above their time
before this round.

Tile survivors
--------------

The tile's draw, from ``signoff run signoff/kdt_tile.toml --only mutants`` on the bench of
round 4. Numbers are the draw's. Mutants 18 and 25 of the earlier list are caught.

=====  ==========================================================  ==================================
No.    change                                                      why no run fails
=====  ==========================================================  ==================================
9      a delete with no root clears ``run_valid`` too              ``run_valid`` is written before it
                                                                   is read by every delete walk, so
                                                                   the change is equivalent; the proof
                                                                   did not finish on the level
12     the reclaim flag is kept after a job's end                  by reading, the flag is still
                                                                   cleared in a cycle where the job's
                                                                   last release write waits, which is
                                                                   likely at the end of every job, so
                                                                   the dropped request of the job
                                                                   sequence stays dropped
19     a delete's second walk keeps the last update's              a spurious request, which its job
       ``qualified``                                               walk drops: no swap, no counter
21     the swap's splice walk reads a wrong parent (bit 9)         the walk splices upwards only after a
                                                                   job over a subtree with no live
                                                                   point, which the base revision never
                                                                   has, since every leaf is live
=====  ==========================================================  ==================================

Top survivors
-------------

The top's draw, from ``signoff run signoff/kdt_top.toml --only mutants`` on the bench of
round 4 (commit 2cf5dd1, before the dropped-request step), the same five as on the earlier
benches. Mutant 8 sits in tile 1's update walk, so the job sequence in tile 0 cannot reach it.
The tile 1 step of round 5 catches it.

=====  ==========================================================  ==================================
No.    change                                                      why no run fails
=====  ==========================================================  ==================================
4      the search switch's request valid ignores the home          argued unreachable: the switch only
       beats' count                                                sends home beats while that count
                                                                   is non-zero
8      a splicing delete tests the thresholds with the sizes       round 4: other requests, same
       before the splice                                           results. Caught in round 5
                                                                   (tile 1 leaf delete)
21     a link stage's control flops lose their reset value         argued unreachable: every valid bit
                                                                   behind them is reset in its own
                                                                   stage, and the control word is only
                                                                   read with it
22     the core-side copy of the front-end reset leaves reset a    it releases only the update queue's
       cycle early                                                 read side, which stays empty until
                                                                   the write side leaves reset three
                                                                   front-end cycles later
31     the box distance's low test misses one bit                  argued unreachable: it differs only
                                                                   for a box whose low corner lies
                                                                   above its high corner
=====  ==========================================================  ==================================

What is left: tile survivors 12 and 19 change only which rebuild jobs run and when, and the
job sequence does not reach them. Survivor 19's spurious request is always dropped.
Top survivor 8 is caught by the round 5 step.

Where the specification is silent the model takes the design's reading, and these cases are
open questions for the specification: the order of the reclaim walk (left child first), reclaim
jobs repeated for one insert until 64 nodes are free or one is dropped, and which copy of an
identical point a delete finds (the highest).

One disagreement with the specification stands. The specification tests both thresholds on
every node of an update path, and a job takes the highest node of the kept path that qualifies
and fits. The design tests the last node of a kept path for the deleted share alone in the
job's walk, and so does a flagging delete for its found router. A probe of round 5 reached it
with a splicing delete. Its first choice of leaf in tile 1 left the leaf's parent unbalanced at
``alpha_bal`` 13 with the sizes after the splice, and no other node qualified. The delete walk
raised the request from the parent's balance, but the parent is the last node of the kept path,
so the job's walk dropped it, while the model rebuilds the parent::

    BENCH FAIL capacity: job sequence, tile 1 leaf delete at alpha_bal 13: jobs_done 27, the tree model has 28

The cause was found by reading the job's walk. The RTL is unchanged, and the bench's step now
leaves the parent out and takes its request from a node higher on the path. A map in which a
delete leaves only its parent unbalanced therefore keeps that imbalance until a later update
through the parent, which the specification does not allow for.

The RTL was then fixed (Shortwing-KDT design review, design changes after the review): the job
walk tests the last node of the kept path for balance as well, from its size when it has at most
one child and from its left child's size, read in one more step, when it has two, and a flagging
delete tests its router's balance in the same way. ``make job-walk-parent`` (the capacity run
with ``+job_probe=parent``) passed on the fixed RTL and still fails on the earlier RTL
(``jobs_done 28, the tree model has 29``), so it stays among the own checks.

Two faults of the capacity run's bench came out with the fix, since the extra read steps moved
the bench's random draws. The reclaim fill drew a point whose leaf landed at ``DEEP_LEVEL``, and
the tree model, which places no job outside a stepped phase, stopped on the deep insert's
request; the fill now brings the tree model up to date and draws again where a leaf would land
that deep. The churn then deleted a point that the job sequence had inserted and deleted again,
missed it, and the tile, one point fuller than the bench held, refused an insert at 768 live
points; the churn now leaves such points out. With the fill mended and the churn not, the earlier
RTL failed the churn in the same way (one insert refused at 768 live points), so the fault was
the bench's.

Round 6: the job walk fix
-------------------------

The job walk fix (Shortwing-KDT design review, design changes after the review) changed the
tile's update unit, and the draws took some of its new expressions. On the bench of round 5
(``signoff run ... --only mutants`` on the fixed RTL, commit fe27914) the tile caught 25 of
30 and the top 13 of 20 in control logic, both under the bar. The new survivors were the job
walk's test of a last node with two children inverted (top 109), an update walk that keeps its
finding into the next delete (tile 18) and a request raised after every insert (tile 24).

Two steps were added at the end of the job sequence. Tile 2 deletes a router that is, at the
highest ``alpha_bal`` that allows it, the one node of its path out of balance; its size does
not change, so the delete walk and the job's walk must both read the router's child. A copy of
the RTL with that branch of the job walk inverted in every tile fails there (``tile 2 router
delete at alpha_bal 10: jobs_done 32, the tree model has 33``). Sign-off's top 109 inverts it only
in the logic of tile 0's ``previous_deleted`` and still survives; the control draw meets the bar
without it. Then a
leaf delete in tile 0 asks for a job from a node two or more levels above its parent, tile 3
starts its longest job at ``alpha_del`` 3 (54 points on the design), and while that job holds
the rebuild, tile 0 takes a leaf delete that asks for nothing and one that asks for a job off the
first one's path. A request kept from the earlier walk then stands in for the later one, is
dropped at its grant, and the later job is lost, which catches tile 18 (shown on a copy of the
RTL with the walk's reset of ``qualified`` removed)::

    BENCH FAIL capacity: job sequence, quiet and asking deletes in tile 0 behind a job of 54 points in tile 3: jobs_done 30, the tree model has 31

Tile 24 (a request after every insert) changes nothing but timing: its requests carry no path
and are dropped at the grant, and a request that counts is still kept behind them. A check of
the rebuild link on the partition ports was tried and taken out, since sign-off's mutant runs
build the bench on a flattened netlist where the bench cannot name a partition's ports.

Draws on this bench (commit b56e903, ``--only mutants`` on the working layouts):

=================  ==========  ==============  ============================================
level              all         control         survivors (all)
=================  ==========  ==============  ============================================
``kdt_tile``       26 of 30    18 of 20        9, 12, 24, 25
``kdt_rebuild``    27 of 30    16 of 20        4, 15, 26
``kdt_top``        26 of 30    14 of 20        4, 21, 22, 31 (as in round 5)
``kdt_tile_box``   27 of 30    19 of 20        10, 12, 25 (the base tile's 9, 12, 24)
=================  ==========  ==============  ============================================

Tile 9 clears a delete's run register on an empty tree, where the delete misses anyway; 12
clears the reclaim flag while the job's last write is pending, which is every time; 25 is the
swap's splice of a flagged router left with no child, which needs a job with no live point, and
the base revision never makes one (a flagged router has two children and every leaf is live).
The top's control draw meets the bar by one.

Draws on the depth and reset mends
----------------------------------

The whole runs of sign-off on the build of ``517c91a`` (runs/signoff.rst) drew on the RTL with
the held insert and the reset assertion stages, and on the bench of ``517c91a``. Every draw
meets its bar. Numbers are each draw's own:

=====================  ==========  ==============  ==============  =====================================
level                  all         control         survivors, all  survivors, control
=====================  ==========  ==============  ==============  =====================================
``kdt_tile``           26 of 30    18 of 20        1, 11, 23, 25   92, 107
``kdt_rebuild``        27 of 30    16 of 20        4, 15, 26       94, 105, 107, 113 (106 set aside)
``kdt_top``            26 of 30    14 of 20        4, 21, 22, 31   98, 100, 101, 104, 105, 109
``kdt_tile_box``       27 of 30    19 of 20        1, 11, 26       93
``kdt_top_box``        26 of 30    15 of 20        4, 21, 22, 31   98, 100, 103, 104, 108
``kdt_tile_900``       27 of 30    19 of 20        1, 11, 26       93
``kdt_rebuild_900``    27 of 30    16 of 20        4, 15, 26       94, 105, 107, 113 (106 set aside)
``kdt_top_900``        26 of 30    15 of 20        4, 21, 22, 31   98, 100, 103, 104, 108
=====================  ==========  ==============  ==============  =====================================

The tile's survivors, by the mutant's text and the RTL (no proof was run on any of them):

- 1 (box-delete and grade tile 1): a delete on an empty tree clears ``run_valid`` too, as the
  earlier draws' 9; the delete misses anyway.
- 11 (box-delete and grade 11): the reclaim flag is cleared at a job's end while its last write
  is pending, as the earlier draws' 12.
- 23: bit 9 of the path entry stuck at 1 in the swap's splice, as the earlier draws' 25; it needs
  a job over a subtree with no live point, which the base revision never makes.
- 25 (box-delete and grade 26): new, in the job walk's choice for an insert held for depth. The
  mutant keeps ``previous_room`` from an earlier node instead of the node just passed, so a held
  insert's job may start at a node that does not leave the insert room, or pass over one that
  does. No check of the bench fails: the deep stream in ``limits`` still loses no insert. A probe
  bound into each tile's update context (``tests/room_probe.sv``, ``make room-rule``) now judges
  every job of a held insert against the room rule (Shortwing-KDT specification, Tile) and the
  context's room flag on every job walk. On the design it passes (``ROOM PASS: 2 held-insert jobs
  checked, 0 mismatched, 0 decided by room, 2 above the path's last node; room flag 500
  checked, 0 without room, 0 wrong``). With the line that takes each node's room test deleted
  (``make room-rule-bad``) the bench still passes and the probe fails (``ROOM FAIL: 2
  held-insert jobs checked, 2 mismatched ...; room flag 526 checked, 2 without room, 526
  wrong``). The catch is weak: the two jobs are those of the 19th and 20th copies of one point,
  the room test decides neither, and the mutant is caught only because the flag it leaves stale
  is unknown in the four-state simulation, so the job falls back to the path's last node. A
  flag held at 1 instead would take the highest node that fits, which the rule also names on
  every job that the bench makes. No existing test makes a held insert whose highest fitting
  node lacks room (all twelve tests over seeds 1 to 9, ``limits`` over seeds 1 to 40 and the
  drift run at four fill levels were tried), so the weak spot stays open.
- 92 (box-delete and grade 93), control: the delete walk's test of the path child inverted where
  ``pivot_top`` is kept; not analysed further.
- 107, control: the balance test of the insert path stuck at 1, so every insert's path looks
  deep and asks for a job; like the earlier draws' 24, this changes which jobs run and when, and
  no result.

The rebuild partition's survivors are those of release 1.0's draw. The top's draw over all
modules has release 1.0's four survivors (Top survivors, above); its control survivors were not
analysed one by one. The mutant texts are in each run's ``mutants/mutants.csv``.
