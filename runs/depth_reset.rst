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
