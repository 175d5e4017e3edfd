Depth refusals under a waiting request, and readies that fell between edges
===========================================================================

Two defects of the released RTL, in the tile of both revisions and of the 900 MHz grade and in
the top of every build, mended at ``71f56a3`` and laid out again on the frozen floorplan.

Inserts refused while a job could shorten their path
----------------------------------------------------

A stream of 600 distinct points along a diagonal, p(i) = (-25000 + 97i, -25000 + 89i,
-25000 + 83i), sent as fast as ``u_ready`` takes them with a query near every third, lost inserts
to ``refused_depth`` in tiles of 50 to 110 live points. The cell parity spreads the diagonal over
the four tiles in runs of about ten, so each tile sees an ordered stream. An insert that reached
level 15 raised a deep request, and that request waited for the one rebuild partition while
other tiles' jobs ran. Meanwhile the tile took an insert about every 115 cycles and linked the
stream below its deepest leaf, down to level 18, and the first walk refused the next insert
whatever the tile's request state.

The mend holds such an insert in the tile (``deep_wait``). It waits for the job that the tile has
requested, or keeps its own path as a deep path and requests a job on it (``deep_own``), and it
walks again after each. The plan review of the change (Shortwing-KDT design review, D1) showed that
the highest node that fits can be too large to leave the insert a level, so the job of the held
insert's own path takes the highest node that fits and has fewer than 2^(``MAX_DEPTH`` - level)
live points. Only after that job is an insert refused.

The bench's ``limits`` run now sends the stream and requires no refusal:

===================================  ====================================================
RTL                                  ``limits`` run
===================================  ====================================================
before the mend (``edc9b0c``)        ``deep stream: 72 of 600 inserts refused by depth``
after it, both revisions             ``deep stream: 99 jobs, 0 inserts refused by depth``
===================================  ====================================================

The figure of 72 is that of the stream's place in the run; sent straight after the lone-query
latency checks it was 56. The drift run at full length (``make drift-long``, 600 live points a
tile, 15,200 inserts) is not changed by the depth mend alone: on the tile's new RTL with the old
top it gave the same 12,133,926 cycles and 3,826 jobs as before, since no insert of that run
reaches level 18.

Readies that fell between edges
-------------------------------

``u_ready``, ``q_ready`` and ``r_valid`` were ANDed with the synchronized resets, which fall at
once through the synchronizers' asynchronous clear. With ``rst_core_n`` alone falling a few tens
of ps before a ``clk_fe`` edge, ``u_ready`` fell inside the front end's setup window, which could
leave its queue pointers split over a transfer that some registers saw and others did not. The
constraints declared the resets false paths to every output, so no timing check saw it.

A first mend put the logic behind each port on a copy of its reset delayed by two stages of the
port's clock. The plan review of the change (R1) showed that this port logic then ran on for
three edges while the registers that fed it had been cleared at once, inside its setup window, so
a result with a mixed beat could leave as a normal result. The mend that stands gives every reset
synchronizer two assertion stages without a clear (``kdt_reset_sync``), so every register of a
domain resets at one edge, the third after the raw reset falls, and the three outputs come
straight from registers. The scan bypass follows the new stages. The review also showed that the
update FIFO then sets the reset length (R2), so a reset is held for eight cycles of each clock as
well as 16 ns.

The bench watches the three outputs in every run and asserts ``rst_core_n`` 30 ps before a
``clk_fe`` edge while inserts stream and between ``clk_core`` edges while queries flow:

===================================  ========================================================
RTL                                  ``reset`` run
===================================  ========================================================
before the mend (``edc9b0c``)        ``u_ready changed to 0 between rising edges of clk_fe``
after it                             ``u_ready seen 11100 at edges 1 to 5, fell at edge 3, 3
                                     updates dropped``; ``q_ready seen 11100 and r_valid
                                     11100 ... 3 queries dropped``
===================================  ========================================================

The core logic now leaves reset two edges later than before (at the fifth edge after
``rst_core_n`` rises), and the partitions with it, so the lone-query latency's phase term moved
from (2 - n) to (4 - n) mod 6 (Shortwing-KDT interface, Latency). The drift run at full length
took 13,148,369 cycles and 4,181 jobs with the first mend in place, against 12,133,926 and 3,826
before: the same traffic starting two cycles later meets the jobs in another order. Its figure
on the RTL that stands is in the sign-off record of the release build.

Layout of the tops
------------------

With the new RTL, global routing of the grade's top ended with one gcell over capacity at
(68.4, 46.2) um, at 6 and at 8 threads, and later that of the base top with one at (90.1, 44.5)
um. Both lie at the rebuild partition's south edge, under nets that cross the partition on M7
tracks above straps that end 72 nm short of that edge (a repair buffer chain from tile 0's
``scan_out[16]`` in the grade, four hold-buffered nets in the base). The box-delete revision's ECO
floorplan has blocked those tracks since its own first route met the same case; the base and the
grade build their tops from release 1.0's floorplan scripts and had no blockage. The blockage is
now a script of the top's floorplan (``flow/kdt_top/rebuild_m7_blockage.tcl``, 10 strap widths),
and every top routes with no overflow. The revision's ECO floorplan sources the script too,
although it already takes the base's blockages, so its top holds each rectangle twice (20 in its
floorplan DEF against the base's 10); equal copies, left for the next layout run.

The grade's routed top then failed sign-off's slack check by 3.3 ps (setup at SS, ``scan_in[69]``
to tile 3's ``scan_in[15]``), a path of two buffers and some 200 um of wire that the flow's own
extraction read at +9.7 ps. The grade's top now repairs setup to a margin of 25 ps rather than 10,
and sign-off's slack check then passed with +7.8 ps setup and +10.2 ps hold, and with +20.3 ps
and +11.0 ps on the final top, after the blockage above and the bypass change below.

The first form of the new scan bypass, a mux of the assertion stages and the reset pin, was folded
by synthesis into the AND of two synchronized resets in front of the update FIFO's read side. The
timer then kept the arc from the reset pin open with ``scan_mode`` at 0, and sign-off's crossing
check of the box-delete revision's top failed: ``rst_core_n`` reached some 690 registers as data, each
taken as the first stage of a synchronizer. The bypass is again an AND into an OR, which stops the
raw reset at one gate, and in scan mode a high pin releases the reset while the assertion stages,
which are scan flops, set it otherwise.

The job probe
-------------

The job profile of ``make drift-long`` had printed a JOB line at every step of a job's release
walk since the reclaim states were added to the update context, because the probe compared the
step with stale codes: 159,475 lines against 4,181 jobs in ``jobs_done``. The probe reads the
present codes, and scripts/job_profile.py now fails when the JOB lines do not number the jobs of
``jobs_done`` (it fails on that log and passes with 4,181 lines on the mended probe).

Search rate during a rebuild
----------------------------

Sign-off's bench check read 2,782 visits per 1,000 cycles in the workload's window on the RTL of
``517c91a``, against 3,022 on release 1.0's (seed 12, both revisions' tiles). The cause is the
stimulus, not the engine. The bench draws the map, the queries, the trigger point and the port
drivers' idle and hold decisions from one random generator, and the drivers draw on every idle
cycle of a port, so a reset released two edges later (the new assertion stages) shifts every
later draw: the first inserted point, the fill and the window all change. Runs of the workload
with the project's simulator (``tools/bench_sim.sh bench-run``, ``+test=workload +seed=12``, one
thread), each a bench and an RTL of the commits named:

==============================  ==============================================  ============
bench                           RTL                                             visits/kcycle
==============================  ==============================================  ============
``79c3a31``                     ``79c3a31``                                     3,189
``517c91a``                     ``79c3a31``                                     3,189
``79c3a31``, ``517c91a``        ``517c91a``                                     3,175
``517c91a``                     ``517c91a``, tile update file of ``79c3a31``    3,175
``517c91a``                     ``517c91a``, reset files of ``79c3a31``         3,189
``517c91a``                     ``79c3a31``, reset synchronizer of ``517c91a``  3,175
``517c91a``                     ``79c3a31``, port files of ``517c91a``          3,189
==============================  ==============================================  ============

The reset synchronizer alone decides the figure. In both cases the window lies in the flatten
phase of tile 0's job over its whole tree (392 points on the new RTL, 391 on the old), and no
insert is held for depth in any of these runs. A scratch copy of the bench whose port drivers
draw from a generator of their own gave both RTLs the same fill, the same 280 jobs within two
cycles of each other, and the same figure (3,201 at seed 12, 3,066 at seed 13).

The figure moves with the stimulus by up to about 500 either way. With the bench of ``517c91a``,
seeds 13, 14 and 15 gave 2,843, 3,144 and 3,173 on the RTL of ``517c91a``, and 3,122, 2,771 and
2,666 on release 1.0's, whose seed 15 fails the bench's 80% check. Sign-off's own build of the
bench (Verilator) gives other numbers for the same seed (2,782 and 3,022, against 3,175 and 3,189
above), which were not reproduced here, and why some stimuli give a window near 2,700 rather than
3,100 was not analysed. The 80% target is met by sign-off's seed on every configuration, not
shown for every seed.

A bench check that depends on job timing
----------------------------------------

The ``limits`` run fails at seed 16 on the RTL of ``517c91a`` (sign-off runs seed 8, which
passes), with the project's simulator::

    BENCH FAIL limits: tile 3 retired 51 visits for 40 searches that tile 0 settles alone (core cycle 308459, 385614375)

A probe bound into tile 3 logged every node read in that window: all 51 are flatten reads of a
rebuild job over tile 3's whole tree (113 live points), and no search reached tile 3. The last
insert of the check's fill made tile 3's root unbalanced at ``alpha_bal`` 15 (106 of 113 points
in one child), the job was granted as tile 2's ended, and about 62 of its 113 flatten reads had
been counted when the status packet sampled the counters. The status packet waits for every
earlier update, not for a job (Shortwing-KDT interface, Updates), and a job's flatten, swap and
release walks count as visits, so the design is right and the check's assumption that the map
is quiet after its fill is wrong. The check's own guard compares ``jobs_done`` before and after,
and that job swapped only after its last status packet. On a scratch copy of the bench that
waits for the jobs to end before it takes the first counters, the ``limits`` run at seed 16
passes. At seed 8 the last job before the check happens to end before the fill's status
packet. The bench is not changed here: the check stays as a known weakness, open until the next
change of the bench.

Sign-off of the build
---------------------

The layouts of ``517c91a`` and their sign-off runs are recorded in ``runs/signoff.rst``. The set
of runs did not fit the session: the tops' whole runs, started beside their partitions', failed
sign-off's levels check, the box-delete tile's run was stopped by the out-of-memory killer, and
the grade's levels had the slack check alone.

Not checked
-----------

No directed run makes the case of review finding D1 (a node too large to leave the insert a
level above one that fits), and none holds a ``clk_fe`` slower than 500 MHz (R2). Findings D2 and
D3 stand as known limits of the specification.
