Sign-off runs
=============

The build of 517c91a
--------------------

Commit ``517c91a`` carries the depth and reset mends (``runs/depth_reset.rst``). Its layouts were
built from a clean checkout with an empty build folder at ``THREADS=8``: release 1.0's tile,
rebuild partition and top, the box-delete revision's tile and top, and the 900 MHz grade's three
levels, all to GDS with no router violation and no global-route overflow. The own checks of both
builds then passed on it: ``scan-flush``, ``targets``, ``bump-sources-check``,
``reset-x-final``, ``flat-timing``, ``exceptions``, ``reset-random``, ``rebuild-banks``,
``drift-long``, ``box-frozen``, ``box-targets``, ``box-scan-flush``, ``box-reset-x-final``,
``box-flat-timing`` and ``job-walk-parent``, and the grade's ``scan-flush``, ``reset-x-final``,
``flat-timing``, ``targets``, ``bump-sources-check`` and ``grade-frozen``. The hand-off views of
all three builds were collected (``make handoff``, ``box-handoff``, ``g900-handoff``).

Release 1.2 is this build. The sign-off command judged it in lanes of its own, each started by
hand as ``signoff run signoff/<config>.toml -j N`` with ``--record`` for a whole run or with
``--release --out build/release/<config>``, in one clean checkout whose build folder held the
build, rather than through ``make signoff``, so that the set might fit the machine's 47 GB and
the time at hand. The checkout was at ``517c91a`` for the first runs, then at ``6116472``, and
moved to ``c1972d9`` and ``c966663`` only by the commits of the renewed rows of runs/signoff.csv;
no stage of the build was out of date at any of them.

The first round, at ``517c91a``, ran the two tops side by side with the partitions beside them.
The kernel's out-of-memory killer stopped the whole run of ``kdt_tile`` after 33 minutes and one
of ``kdt_tile_box`` after 7, at 35 GB in use, each with a raised out-of-memory score so that the
tops kept their memory, and the tops' runs failed the levels check alone, since no partition
run had passed on their GDS when they judged it. ``kdt_rebuild`` passed whole.

The second round ran the four other partitions whole, side by side at ``-j 3``, beside the
rebuild partition's release run. Once they had passed, the tops' power figure was renewed alone
(``signoff run ... --only power --record --out build/power_only/<config>``), since a top counts
each partition at its own run's power and the first round had counted the top's own logic only
(19.9 mW and 20.2 mW, against 364.1 mW and 368.9 mW with the partitions). The grade's top then
ran whole, and every other configuration had its release run, at most two tops at a time, with
the partitions' release runs beside them at a raised out-of-memory score. One release run of
``kdt_tile_box`` was stopped by hand three minutes in, when the machine had 8 GB left beside
two tops and a tile, and ran again later. The summary lines::

    SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kdt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL kdt_top_box (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_tile_box: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_tile_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_rebuild_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS kdt_rebuild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_rebuild_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kdt_top_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kdt_tile_box: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_tile_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_top_box: 31 passed; not applicable: antenna, rebuilt, faults

The base and box-delete tops passed only in their release runs, which run every check of a whole
run and the release bars; no whole run of either has passed on these layouts.

===================  =========  =========  ======  =========  ==========  ==========  ========
configuration        setup SS   hold       IR      power      mutants     coverage    cells
===================  =========  =========  ======  =========  ==========  ==========  ========
``kdt_tile``         +50.9 ps   +12.8 ps   0.57%   76.3 mW    26, 18      97.0, 94.1  33,245
``kdt_rebuild``      +93.6 ps   +9.8 ps    0.32%   38.8 mW    27, 16      98.1, 98.3  10,713
``kdt_top``          +84.0 ps   +7.6 ps    1.46%   364.1 mW   26, 14      98.0, 96.4  19,008
``kdt_tile_box``     +50.1 ps   +12.7 ps   0.57%   77.5 mW    27, 19      97.5, 94.6  34,314
``kdt_top_box``      +48.4 ps   +12.3 ps   1.46%   368.9 mW   26, 15      98.5, 96.9  19,010
``kdt_tile_900``     +28.2 ps   +11.9 ps   0.64%   86.0 mW    27, 19      97.5, 94.6  34,859
``kdt_rebuild_900``  +23.8 ps   +12.2 ps   0.36%   43.5 mW    27, 16      99.6, 99.6  10,785
``kdt_top_900``      +20.3 ps   +11.0 ps   1.64%   409.5 mW   26, 15      98.5, 96.9  19,237
===================  =========  =========  ======  =========  ==========  ==========  ========

Figures are those of the whole runs, and of the release runs for the base and box-delete tops.
Setup is at SS and hold the worst of SS and FF; power is at SS on the bench's workload with each
partition at its own run's power; mutants are caught of 30 over all modules and of 20 in control
logic; coverage is lines and branches; cells leave buffers and ties aside. The survivors are in
runs/mutants.rst (Draws on the depth and reset mends); tile survivor 25 of the base draw (26 in
the box-delete and grade tiles) is new and shows a weak spot of the bench in the room rule of a
held insert's job, which the own check ``make room-rule`` covers only weakly. Each run's full
report is its ``report.json`` in the build folder.

Release 1.1: the 900 MHz grade at 52235b0
-----------------------------------------

The released layouts of the grade were built by one ``make signoff-900 SIGNOFF_ARGS=--record
THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_TOP_JOBS=6``, run as one command from a clean checkout of commit
``52235b0`` with an empty build folder. It rebuilt release 1.0's layouts that the frozen checks
compare with, built the grade's three levels to GDS, passed every own check (scan flush through
every chain, four-state reset on the final netlists, flat timing in both modes at SS, TT and FF,
targets, bump table, frozen layouts), ran the sign-off command whole on the partitions side by
side and then on the top, collected the hand-off views of every level, and ended with ``make
signoff: every step passed`` after 2 hours 34 minutes on 15 cores. The partitions' release runs
ran beside it once their whole runs had passed (``nice`` and a raised out-of-memory score, so that
the make's runs kept the memory). Each final DEF equals, by SHA-256, that of the grade's first
build at ``d58de26`` below (tile e9772ed1d12b, rebuild 37450732a101, top 95486337fe4c), and the
``--record`` rows came out equal to the committed ones, so runs/signoff.csv did not change.

After each level's whole run, ``signoff run signoff/<config>.toml --release --out
build/release/<config>`` ran on the same build; the top's began as the make collected the
hand-off views, after the top's whole run and its record. The
release bars compare each run's figures with runs/signoff.csv (the record check) and allow no open
item. Summary lines::

    SIGNOFF PASS kdt_tile_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_rebuild_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kdt_tile_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_rebuild_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kdt_top_900: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in each (16 items in the rebuild's run, 17 in the tile's, 20 in the
top's), and the mutant draws are those of the whole runs, with the same survivors.

=====================  ==========  ========  ======  ============  =============  ==============
configuration          setup SS    hold FF   IR      power (SS)    mutants        cells (limit)
=====================  ==========  ========  ======  ============  =============  ==============
``kdt_tile_900``       +28.1 ps    +10.1 ps  0.64%   86.2 mW       28/30, 19/20   34,653 (44,000)
``kdt_rebuild_900``    +23.8 ps    +12.2 ps  0.36%   43.1 mW       27/30, 16/20   10,785 (36,000)
``kdt_top_900``        +20.4 ps    +11.9 ps  1.62%   409.8 mW      26/30, 16/20   19,169 (37,000)
=====================  ==========  ========  ======  ============  =============  ==============

The checks that decided something: frozen passed on every level against release 1.0's final
layouts (ports, pins, pin order, outline); slack at 1.111 ns; ir and power with the SRAMs'
stated power scaled to 900 MHz; mutants at the bars. Sign-off's rtl check left compare points to
random cycles, which stand as undecided, not proven: 49 of 30,457 in the tile (the V2 partial
products of the distance unit, ``u_search.u_distance.high_low_q`` and others) and 37 of 18,305 at the top (the search links' control stage registers, ``g_tile[0].u_search_down.control_stage[0][0]`` and others).
Mutant survivors, for which the bench, locked for the grade, cannot be given better tests: tile 10
and 12 (all modules) and 93 (control); rebuild 4, 15 and 26 (all) and 94, 105, 107 and 113
(control); top 4, 21, 22 and 31 (all) and 98, 100, 103 and 108 (control), as in release 1.0's
revision top. Each run's full report is its ``report.json``.


The grade's first build at d58de26
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff-900`` with the same arguments from a clean checkout of ``d58de26``, beside
release 1.0's make signoff at ``e26ffe7`` and a CI run, passed every step up to the top's sign-off
run, which the kernel's out-of-memory killer stopped 16 minutes in (12.7 GB, with the machine's
47 GB shared), so the make ended with ``make signoff: failed: signoff-kdt_top_900``. The top's run,
started again by hand on that build with the make's command, passed (30 checks), and the release
runs of all three levels passed on that build (30, 30 and 31 checks). Its figures are those of the
table above.

Release 1.0 built again at e26ffe7
----------------------------------

Commit ``e26ffe7`` gave each level's SDC its period and budgets from a grade file, which changed
files that release 1.0's build reads (the SDCs, the synthesis script and the layout set-up). One
``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_TOP_JOBS=8`` ran again from a
clean checkout of it, with an empty build folder, beside the grade's runs. Its netlists equal the
released ones of ``79c3a31`` by SHA-256 (``kdt_tile`` 07e5feca2945, ``kdt_rebuild`` f98fc956605c,
``kdt_top`` 6869a32055a8), and so do its figures. The make ended with ``make signoff: every step passed`` after 3 hours 14 minutes, with the grade's
runs on the same machine; its rows of runs/signoff.csv came out equal to the committed ones, so
the file did not change. Summary lines::

    SIGNOFF PASS kdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_tile_box: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kdt_top_box: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup and hold slack, IR drop, power, cells and mutant draws are those of the table below, to the
digit: tile +36.9 and +11.1 ps, rebuild +93.6 and +9.8 ps, revision tile +48.4 and +10.1 ps, top
+34.3 and +12.5 ps, revision top +121.3 and +12.7 ps. At commit ``b71258c``, ``make kdt_tile
kdt_rebuild abstracts kdt_top box-kdt_tile box-kdt_top`` on that build ran no stage, and again at
``4899323``: no input of release 1.0's layouts changed after ``e26ffe7``.

Release 1.0 at 79c3a31
----------------------

The released layouts were built by one ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_TOP_JOBS=8``, run as one command from a clean checkout of commit ``79c3a31`` with an empty
build folder. It built every level of both revisions to GDS, passed every own check (the
revision's scan flush, reset check and flat timing among them), ran the sign-off command whole on
all five configurations and collected both revisions' hand-off views, and ended with ``make
signoff: every step passed`` after 3 hours 35 minutes on 15 cores. A second whole run of
``kdt_top_box`` on the same build folder, started beside the base top's run with its own output
folder, also passed (30 checks). Summary lines of the five runs::

    SIGNOFF PASS kdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_tile_box: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kdt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kdt_top_box: 30 passed; not applicable: antenna, rebuilt, faults, record

=================  ==========  ========  ======  ============  =============  ==============
configuration      setup SS    hold FF   IR      power (SS)    mutants        cells (limit)
=================  ==========  ========  ======  ============  =============  ==============
``kdt_tile``       +36.9 ps    +11.1 ps  0.57%   76.2 mW       26/30, 18/20   33,196 (44,000)
``kdt_rebuild``    +93.6 ps    +9.8 ps   0.32%   38.6 mW       27/30, 16/20   10,713 (36,000)
``kdt_tile_box``   +48.4 ps    +10.1 ps  0.57%   76.7 mW       27/30, 19/20   -
``kdt_top``        +34.3 ps    +12.5 ps  1.45%   363.1 mW      26/30, 14/20   18,639 (20,000)
``kdt_top_box``    +121.3 ps   +12.7 ps  1.45%   365.3 mW      26/30, 15/20   19,102 (20,000)
=================  ==========  ========  ======  ============  =============  ==============

Power of the tops is the whole block on the workload run. Flat timing (own checks, functional
mode): base +22.7 ps setup at SS and +10.3 ps hold at FF, revision +36.8 ps and +10.3 ps. Line and branch coverage:
tile 97.0% and 94.0%, top 97.9% and 96.3%, revision top 98.7% and 97.1%. The release runs on this build
follow.

Release runs at 79c3a31
~~~~~~~~~~~~~~~~~~~~~~~

After the record, ``signoff run signoff/<config>.toml --release --out build/release/<config>``
ran on every configuration in the same clean checkout of ``79c3a31`` and its build folder, with no
stage out of date: the tiles of both revisions and the base top side by side at ``-j 5`` each,
then the revision's top and the rebuild partition side by side at ``-j 5``. The release bars
compare each run's figures with runs/signoff.csv (the record check) and allow no open item. All
five passed::

   SIGNOFF PASS kdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kdt_rebuild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kdt_tile_box: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kdt_top_box: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in each (16 items in the tile's run, 20 in the revision top's). The
mutant draws are those of the whole runs, with the
same survivors, which runs/mutants.rst explains (round 6): tile 9, 12, 24 and 25; the top's 4,
21, 22 and 31 in the draw over all modules. Each run's full report is its
``build/release/<config>/report.json``, which the run writes.

Earlier runs
------------

The layouts of release 1.0 were first built by one ``make signoff SIGNOFF_ARGS=--record
THREADS=8 SIGNOFF_JOBS=4`` from a clean checkout of commit ``1a12ffe``, in 2 hours 50 minutes on
15 cores. It ended with ``make signoff: failed: signoff-kdt_top_box``: the revision's top run was
stopped by the kernel's out-of-memory killer after 10 minutes, while four other sign-off runs and
a bench job shared the machine's 47 GB. The testbench then gained a tree model that checks the
rebuild job sequence (runs/mutants.rst, rounds 4 and 5), and the same layouts were judged again
on the later benches, each in a clean checkout of its commit whose build folder held the make
signoff's built files, with no stage out of date. The verdicts, and the checks that decided them:

=====================  ========  ==========  ============================================================
configuration          commit    run         verdict
=====================  ========  ==========  ============================================================
``kdt_tile``           1a12ffe   whole       OPEN: mutants 1 of 2 (the draw over all modules, listed pending)
``kdt_rebuild``        1a12ffe   whole       PASS, 28 checks
``kdt_tile_box``       1a12ffe   whole       OPEN: mutants 1 of 2 (listed pending)
``kdt_top``            1a12ffe   whole       OPEN: mutants 1 of 2, and levels, since the tile's run was OPEN
``kdt_top_box``        1a12ffe   whole       stopped by the out-of-memory killer after 10 minutes
``kdt_tile``           f22cd4f   whole       PASS, 28 checks (round 4 bench)
``kdt_tile_box``       f22cd4f   whole       PASS, 29 checks (round 4 bench)
``kdt_rebuild``        1a12ffe   release     PASS, 29 checks
``kdt_top_box``        86577e5   whole       stopped by hand after its bench check, at the end of a session
``kdt_top``            86577e5   release     FAIL: mutants 2 of 3, since the draw caught 26 of 30 and the
                                             pending row for it matched nothing; the row then left
                                             signoff/pending (commit 09322eb)
=====================  ========  ==========  ============================================================

The summary lines of these runs, kept in this file up to commit ``47cb54a``, are in its history.
