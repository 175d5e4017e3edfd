Map capacity runs
=================

The bench's ``drift`` and ``capacity`` runs test the capacity rule of Shortwing-KDT interface,
Updates: an insert is refused only when its tile holds 768 live points.

- ``drift`` moves a window steadily in +x, at about 600 live points a tile over five turnovers
  after the fill (``+drift_live=600 +drift_inserts=15200``): 15,000 or more inserts at the
  leading edge, matching deletes at the trailing edge, queries throughout, and every refusal of
  any kind an error. Since the capacity change below, this full length runs as the own check
  ``make drift-long``; the sign-off bench's ``drift`` run holds 150 live points a tile over
  three turnovers (2,400 inserts).
- ``capacity`` deletes inner nodes at every depth, more than 256 a tile, each subtree below
  the deleted-share threshold, then inserts until every tile holds 768 live points. Each of
  those inserts must be accepted and the next refused with ``refused_full``.

Frozen RTL (commit cf0b722)
---------------------------

Both runs fail, as the design review's second set, cases 1 and 4, predicted.

- ``drift``: the first insert refused by the depth limit came among inserts 4,929 to 4,992,
  with 600 live points in every tile.
- ``capacity``: with 300 deleted nodes a tile below the deleted-share threshold, inserts were
  refused as full at 723 to 739 live points a tile.

Capacity change (RTL of commit 1e2d92c)
---------------------------------------

Splicing, retired lists, jobs of up to 512 live points, depth-first reclaim jobs and
deep-insert jobs (Shortwing-KDT specification, Free nodes and capacity, Rebuild requests).

- ``capacity`` passes: the tiles held 467 live points in 767 nodes each after the deletes, and
  then took every insert up to 768 live points, with no refusal below it.
- ``drift`` does not finish. The bench's watchdog stopped it at 12,000,000 core cycles with
  25,723 of 25,904 updates confirmed, 36 queued and no refusal of any kind. A probe of the
  ports, in a debug copy of the bench, showed every accepted query answered. A first try had
  failed on the bench's result watchdog, which counted from the last result and so fired at
  the first query after 42,000 cycles without one; it now counts from that query. A second
  probe, sampling every tile's update context every 50,000 cycles from 11.35 to 12.0 million
  cycles, showed no stall: live points held at 600 a tile and updates were still applied, but
  a rebuild job was running in nearly every sample. The tiles' updates wait behind jobs of up to
  512 points, one at a time in the engine, so the run is too slow for the watchdog. See the
  next section for the measurement and what followed.
- The rebuild run's job of 450 points reaches every SRAM of both rebuild buffers; the own check
  ``make rebuild-banks`` reports each bank's writes and reads (bank 3 of buffer B: 275 writes
  and 487 reads).
- The other eleven runs pass.

Job load in the drift run
-------------------------

``make drift-long`` binds a probe (tests/job_probe.sv) into each tile's update context and sums
its lines with scripts/job_profile.py. On the RTL of commit 1e2d92c, at 600 live points a tile
and 15,200 inserts, in the simulator with one core period of 1.25 ns:

==========================  ======  ========  ==========  ============
kind                        jobs    points    cycles      cycles/point
==========================  ======  ========  ==========  ============
balance or deleted share    3,579   127,723   10,396,657  81
deep insert                 34      10,418    989,618     95
reclaim                     0       0         0           -
dropped at the start        3,013
all jobs                    3,613   138,141   11,386,275
==========================  ======  ========  ==========  ============

Cycles by step: flatten 1,447,749, sort, build and write-back 8,687,344, swap 41,888, release
1,209,294. The run passed: no refusal, 600 live points a tile at the end, at core cycle
11,891,574.

Reading: jobs take nearly every cycle of the run. They are balance jobs: the window's inserts
all go to the leading side and its deletes (spliced leaves, hardly any flagged routers: the
jobs removed 2,276 deleted nodes in all) to the trailing side, so every node that splits in x
leans after about 0.4 times its size in updates, and each insert costs about 9 rebuilt points
at about 82 cycles a point, as the rebuild's sort was planned (Shortwing-KDT specification,
Rebuild job). The design keeps up with about a million inserts a second at this drift; the
requirements state no update rate. The 3,013 dropped jobs are requests raised by a node that no
job can take (more live points than JOB_LIMIT or the free nodes), found again by every update
through it, as the specification's state test intends; each costs one walk of the kept path.

What followed: the five-turnover run stays at full length as the own check ``make drift-long``
(in make signoff and in CI, about 40 s in the simulator), with a watchdog of 1,500 core cycles
an insert. The sign-off bench's ``drift`` run keeps the same traffic at 150 live points a tile
over three turnovers (914,448 core cycles in the simulator), since gate simulation and mutants
repeat every sign-off run. ``make drift-long-bad`` runs it with 800 live points a tile, over the
768 a tile may hold, and fails as it must (first refusal among inserts 3,073 to 3,136).

Not done: a faster rebuild (the sort repeats at every level of the build) or a looser default
balance threshold would cut the job load; neither was tried.

The old runs that asked for whole-tile jobs by deleting one point at ``alpha_del`` = 0 now ask
with ``alpha_bal`` = 0, since a deleted leaf is spliced out and flags nothing.
