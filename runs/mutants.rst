Mutant draws on the capacity change
===================================

Sign-off draws 30 mutants over all modules of a level and 20 more in control logic, and the
bench must catch 26 and 14 of them. The capacity change (RTL of commit 1e2d92c) moved the
draws into the tile's new update walks. The rebuild's draw passes (in its whole run of
make signoff at commit c7b25e7). The tile's and the top's draws of all modules stay below the bar after
three rounds of better tests, and are listed in signoff/pending. Both control draws pass.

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

Tile survivors
--------------

The tile's draw, from ``signoff run signoff/kdt_tile.toml --only mutants`` on the bench of
round 2. Numbers are the draw's.

=====  ==========================================================  ==================================
No.    change                                                      why no run fails
=====  ==========================================================  ==================================
9      a delete with no root clears ``run_valid`` too              ``run_valid`` is written before it
                                                                   is read by every delete walk, so
                                                                   the change is equivalent; the proof
                                                                   did not finish on the level
12     the reclaim flag is kept after a job's end                  the next granted job walks for
                                                                   flagged routers instead of its kept
                                                                   path, or is dropped and clears the
                                                                   flag: other jobs, same results
18     the reclaim job's path walk starts at level 4               the swap walks four stale path
                                                                   entries more and subtracts counts
                                                                   there: other jobs (33 instead of
                                                                   42), same results and refusals
19     a delete's second walk keeps the last update's              a spurious request, which its job
       ``qualified``                                               walk drops: no swap, no counter
21     the swap's splice walk reads a wrong parent (bit 9)         the walk splices upwards only after a
                                                                   job over a subtree with no live
                                                                   point, which the base revision never
                                                                   has, since every leaf is live
25     a grant in an insert's link cycle leaves ``rb_req`` up      a second grant, whose job is dropped
                                                                   since the path is used
=====  ==========================================================  ==================================

Top survivors
-------------

The top's draw, from ``signoff run signoff/kdt_top.toml --only mutants`` on the bench of
round 2, the same five as on the earlier bench.

=====  ==========================================================  ==================================
No.    change                                                      why no run fails
=====  ==========================================================  ==================================
4      the search switch's request valid ignores the home          argued unreachable: the switch only
       beats' count                                                sends home beats while that count
                                                                   is non-zero
8      a splicing delete tests the thresholds with the sizes       other requests, same results
       before the splice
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

What is left: survivors 12, 18, 19, 25 and top 8 change only which rebuild jobs run and when.
They would be caught by a check of the job sequence against the specification's request rules,
which needs a tree model in the bench; the bench's model keeps no tree. Not tried: exact job
counts from such a model.
