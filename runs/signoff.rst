Sign-off runs of release 1.0
============================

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
