Whole sign-off runs of the capacity change
==========================================

One ``make signoff SIGNOFF_JOBS=6 THREADS=6 SIGNOFF_ARGS=--record``, started at commit
``0753dab``, on the layouts of the capacity change (RTL of commit ``1e2d92c``). Every stage was
up to date, so it ran the own checks, the partitions' sign-off side by side, the top's, and the
hand-off views, and ended with ``make signoff: every step passed``. The figures went into
``signoff.csv``. The excerpts below are the runs' summary lines, with the notes left out but
for the mutant survivors, which ``mutants.rst`` explains.

kdt_tile
--------

::

   signoff 1.6d: kdt_tile (block, asap7); logs in build/signoff/kdt_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    2 of 2 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 481 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  corners      11 of 11 items passed, 485 s
   PASS  exceptions   3 of 3 items passed, 882 s
   PASS  constrained  19 of 19 items passed, 883 s
   PASS  clocks       10 of 10 items passed, 883 s
   PASS  sdc          20 of 20 items passed, 884 s
   PASS  macros       11 of 11 items passed, 904 s
   PASS  bench        15 of 15 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1207 s
   PASS  coverage     3 of 3 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  gatesim      24 of 24 items passed, 2263 s
   PASS  power        3 of 3 items passed, 2277 s
   PASS  ir           2 of 2 items passed, 2452 s
   PASS  rtl          7 of 7 items passed, 2548 s
   OPEN  mutants      1 of 2 items passed, 2751 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see build/signoff/kdt_tile/mutants/mutants.csv [open: 24 of 30 caught against 26; the six survivors change no result
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kdt_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

kdt_rebuild
-----------

::

   signoff 1.6d: kdt_rebuild (block, asap7); logs in build/signoff/kdt_rebuild
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  routing      6 of 6 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  macros       7 of 7 items passed, 258 s
   PASS  placement    4 of 4 items passed, 305 s
   PASS  clocks       10 of 10 items passed, 310 s
   PASS  constrained  19 of 19 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 310 s
   PASS  sdc          20 of 20 items passed, 310 s
   PASS  crossings    2 of 2 items passed, 329 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 427 s
   PASS  power        3 of 3 items passed, 462 s
   PASS  bench        15 of 15 items passed, 464 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  drc          3 of 3 items passed, 783 s
   PASS  gatesim      24 of 24 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 1159 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

kdt_top
-------

::

   signoff 1.6d: kdt_top (block, asap7); logs in build/signoff/kdt_top
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  rtl          7 of 7 items passed, 434 s
   PASS  bench        16 of 16 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  grid         7 of 7 items passed, 861 s
   PASS  placement    4 of 4 items passed, 1012 s
   OPEN  mutants      1 of 2 items passed, 1837 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/kdt_top/mutants/mutants.csv [open: 25 of 30 caught against 26; of the five surviv
   PASS  lvs          7 of 7 items passed, 2086 s
   PASS  parasitics   3 of 3 items passed, 2426 s
   PASS  electrical   13 of 13 items passed, 2426 s
   PASS  slack        42 of 42 items passed, 2427 s
   PASS  corners      11 of 11 items passed, 2427 s
   PASS  clocks       16 of 16 items passed, 2952 s
   PASS  constrained  19 of 19 items passed, 2952 s
   PASS  exceptions   3 of 3 items passed, 2952 s
   PASS  sdc          23 of 23 items passed, 2953 s
   PASS  power        4 of 4 items passed, 3078 s
   PASS  crossings    5 of 5 items passed, 3111 s
   PASS  macros       19 of 19 items passed, 3465 s
   PASS  ir           2 of 2 items passed, 3789 s
   PASS  routing      6 of 6 items passed, 4166 s
   PASS  drc          3 of 3 items passed, 4500 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kdt_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record


Whole sign-off runs of the first full pass
==========================================

Each level ran whole with ``signoff run signoff/<level>.toml`` (the partitions with ``-j 4``
and ``-j 6``, the top with ``-j 8``), partitions first, on the layouts recorded in
``closure.rst``. The excerpts below are the runs' own summary lines, with the notes left out.
The figures of each passing run are recorded in ``signoff.csv`` (``--record``).

kdt_rebuild
-----------

Layout of commit ``38f124b`` (RTL of ``cf0b722``), sign-off at commit ``c4529a4`` with the
bench of ``33e4982``. Earlier runs on the same layout ended FAIL only on pending rows that no
longer failed (the mutants row and the record row), which were then removed.

::

   signoff 1.6d: kdt_rebuild (block, asap7); logs in build/signoff/kdt_rebuild
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  routing      6 of 6 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  rtl          6 of 6 items passed, 249 s
   PASS  crossings    2 of 2 items passed, 308 s
   PASS  macros       7 of 7 items passed, 394 s
   PASS  bench        15 of 15 items passed, 529 s
   PASS  electrical   13 of 13 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  corners      11 of 11 items passed, 532 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 671 s
   PASS  power        3 of 3 items passed, 711 s
   PASS  constrained  19 of 19 items passed, 797 s
   PASS  clocks       10 of 10 items passed, 797 s
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  sdc          20 of 20 items passed, 797 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_visits_per_kcycle=3023 bench_searches_per_tile=5 synth_cells=10720 die_area_um2=14721 core_area_um2=14134 cell_area_um2=1784.5 wire_length_um=1.085e+05 power_mw=38.172 period_ns=1.25 setup_slack_ns=0.093593 hold_slack_ns=0.009838 timed_endpoints=10756 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

kdt_tile
--------

Layout of commit ``38f124b`` (RTL of ``cf0b722``), sign-off at commit ``a0fb685`` with the
bench of ``8242267``. The run before it, on the same layout, ended FAIL only on the record
row, which no longer failed.

::

   signoff 1.6d: kdt_tile (block, asap7); logs in build/signoff/kdt_tile
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  placement    4 of 4 items passed, 322 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 337 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  crossings    2 of 2 items passed, 460 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  exceptions   3 of 3 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  clocks       10 of 10 items passed, 827 s
   PASS  sdc          20 of 20 items passed, 828 s
   PASS  macros       11 of 11 items passed, 841 s
   PASS  bench        15 of 15 items passed, 858 s
   PASS  power        3 of 3 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  gatesim      24 of 24 items passed, 1571 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_visits_per_kcycle=3023 bench_searches_per_tile=5 synth_cells=32077 die_area_um2=30713 core_area_um2=29934 cell_area_um2=6131.6 wire_length_um=3.602e+05 power_mw=75.853 period_ns=1.25 setup_slack_ns=0.036938 hold_slack_ns=0.012718 timed_endpoints=40364 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS kdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

kdt_top
-------

Layout of commit ``07190eb`` (RTL of ``cf0b722``) with the partitions' views and GDS of
``38f124b``, sign-off at commit ``07190eb`` with the bench of ``8242267``. The run before it, on
the layout of ``b1420a9``, was stopped after its electrical group failed on ``rst_fe_n``
(``closure.rst``, A port buffer put back), and one before that after its structure group named
28 unread bits of ``u_data``, which were then listed under ``[[allow]]``.

::

   signoff 1.6d: kdt_top (block, asap7); logs in build/signoff/kdt_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    5 of 5 items passed, 148 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  rtl          7 of 7 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 261 s
   PASS  grid         7 of 7 items passed, 461 s
   PASS  placement    4 of 4 items passed, 568 s
   OPEN  mutants      1 of 2 items passed, 823 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/kdt_top/mutants/mutants.csv [open: 80%, with 24 of 30 caught against 26 needed, on the RTL of commit cf0b722; the six survivors change nothing at the ports (a switch data path that no accepted search reaches, a link stage's reset and a reset synchronizer's first stage that a reset of 
   PASS  lvs          7 of 7 items passed, 875 s
   PASS  parasitics   3 of 3 items passed, 1431 s
   PASS  electrical   13 of 13 items passed, 1431 s
   PASS  slack        42 of 42 items passed, 1431 s
   PASS  corners      11 of 11 items passed, 1431 s
   PASS  power        4 of 4 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 1748 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  clocks       16 of 16 items passed, 1918 s
   PASS  constrained  19 of 19 items passed, 1918 s
   PASS  sdc          23 of 23 items passed, 1918 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  macros       19 of 19 items passed, 2495 s
   PASS  routing      6 of 6 items passed, 2660 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_visits_per_kcycle=3023 bench_searches_per_tile=5 synth_cells=18642 die_area_um2=2.0862e+05 core_area_um2=73408 cell_area_um2=3985.1 wire_length_um=5.1564e+05 power_mw=361.39 period_ns=1.25 setup_slack_ns=0.073808 hold_slack_ns=0.012502 timed_endpoints=24820 exceptions=11 excepted_endpoints=1677 max_delays_ns=1.25 die_aspect=1.6009 visit_efficiency_pct=90.69
   SIGNOFF OPEN kdt_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
