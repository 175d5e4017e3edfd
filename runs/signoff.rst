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

The mutant draws are those of the whole runs: the same survivors, explained in runs/mutants.rst
(round 6). Summary lines of each release run, with the notes left out but for the survivors:

kdt_tile, release run at 79c3a31
""""""""""""""""""""""""""""""""

::

   signoff 1.6d: kdt_tile (block, asap7); logs in build/release/kdt_tile
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 64 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  crossings    2 of 2 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  grid         7 of 7 items passed, 465 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  parasitics   3 of 3 items passed, 1350 s
   PASS  electrical   13 of 13 items passed, 1350 s
   PASS  corners      11 of 11 items passed, 1353 s
   PASS  slack        36 of 36 items passed, 1353 s
   PASS  power        3 of 3 items passed, 1376 s
   PASS  bench        15 of 15 items passed, 1399 s
   PASS  rtl          7 of 7 items passed, 1541 s
   PASS  coverage     3 of 3 items passed, 1663 s
   PASS  macros       11 of 11 items passed, 1779 s
   PASS  exceptions   3 of 3 items passed, 1979 s
   PASS  constrained  19 of 19 items passed, 1980 s
   PASS  clocks       10 of 10 items passed, 1980 s
   PASS  sdc          20 of 20 items passed, 1982 s
   PASS  ir           2 of 2 items passed, 2669 s
   PASS  drc          3 of 3 items passed, 3296 s
   PASS  gatesim      24 of 24 items passed, 3301 s
   PASS  mutants      2 of 2 items passed, 3929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 9 (all): rtl/kdt_tile_update.sv:533: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): rtl/kdt_tile_update.sv:1097: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.reclaim
           note: survivor 24 (all): rtl/kdt_tile_update.sv:658: the value after 'if (rb_grant) begin' stuck at 1 in 'if (!write_pending) begin', in the logic of u_update.rb_req
           note: survivor 25 (all): rtl/kdt_tile_update.sv:1033: bit 9 of 'path[depth-5'd1]' stuck at 1 in 'if (depth == '0) begin', in the logic of u_update.request_index (Yosys's $mux, pin A, bit 9 
           note: survivor 92 (control): rtl/kdt_tile_update.sv:708: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in the logic of u_update.pivot_top
           note: survivor 109 (control): rtl/kdt_tile_update.sv:172: '{larger, 4'd0} > (14'(alpha) * 14'(size))' stuck at 1, in the logic of u_update.path_deep

kdt_rebuild, release run at 79c3a31
"""""""""""""""""""""""""""""""""""

::

   signoff 1.6d: kdt_rebuild (block, asap7); logs in build/release/kdt_rebuild
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  macros       7 of 7 items passed, 184 s
   PASS  routing      6 of 6 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  corners      11 of 11 items passed, 243 s
   PASS  crossings    2 of 2 items passed, 329 s
   PASS  power        3 of 3 items passed, 483 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  constrained  19 of 19 items passed, 639 s
   PASS  exceptions   3 of 3 items passed, 639 s
   PASS  clocks       10 of 10 items passed, 639 s
   PASS  sdc          20 of 20 items passed, 639 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  bench        15 of 15 items passed, 713 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 1153 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdt_rebuild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 4 (all): rtl/kdt_rebuild.sv:106: u_control.busy stuck at 1 in 'busy || beat_valid', in the logic of linger
           note: survivor 15 (all): rtl/kdt_rebuild_gather.sv:51: bit 7 of the value after 'if (first) begin' stuck at 0 in 'if (tap_valid) begin', in the logic of u_gather.first_run (Yosys's $mux, pi
           note: survivor 26 (all): rtl/kdt_rebuild_merge.sv:206: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_merge.scan_pass
           note: survivor 94 (control): rtl/kdt_rebuild_control.sv:491: the value after 'S_PUSH: begin' inverted, in the logic of u_control.stack_shift
           note: survivor 105 (control): rtl/kdt_rebuild_control.sv:303: the arm 'if (count == '0 || count > 10'(BUILD_LIMIT)) begin' is never taken, in the logic of u_control.busy (Yosys's $pmux, pin
           note: survivor 107 (control): rtl/kdt_rebuild_control.sv:491: the case match for 'S_PUSH: begin' stuck at 1, in the logic of u_control.stack_lo
           note: survivor 113 (control): rtl/kdt_rebuild_control.sv:478: bit 6 of 'first_run - 10'd1' stuck at 0 in 'if (left_size == '0) begin', in the logic of u_control.seg_run (Yosys's $mux, pin B

kdt_tile_box, release run at 79c3a31
""""""""""""""""""""""""""""""""""""

::

   signoff 1.6d: kdt_tile_box (block, asap7); logs in build/release/kdt_tile_box
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  frozen       4 of 4 items passed, 200 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  placement    4 of 4 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  crossings    2 of 2 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 1406 s
   PASS  routing      6 of 6 items passed, 1538 s
   PASS  power        3 of 3 items passed, 1576 s
   PASS  coverage     3 of 3 items passed, 1617 s
   PASS  electrical   13 of 13 items passed, 1630 s
   PASS  parasitics   3 of 3 items passed, 1631 s
   PASS  corners      11 of 11 items passed, 1634 s
   PASS  slack        36 of 36 items passed, 1634 s
   PASS  bench        15 of 15 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 2219 s
   PASS  exceptions   3 of 3 items passed, 2502 s
   PASS  constrained  19 of 19 items passed, 2503 s
   PASS  clocks       10 of 10 items passed, 2503 s
   PASS  sdc          20 of 20 items passed, 2504 s
   PASS  macros       11 of 11 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 3726 s
   PASS  gatesim      24 of 24 items passed, 3868 s
   PASS  mutants      2 of 2 items passed, 4406 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdt_tile_box: 30 passed; not applicable: antenna, rebuilt, levels, faults
           note: survivor 10 (all): build/box/src/rtl/kdt_tile_update.sv:615: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): build/box/src/rtl/kdt_tile_update.sv:1213: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.reclaim
           note: survivor 25 (all): build/box/src/rtl/kdt_tile_update.sv:771: the value after 'if (rb_grant) begin' stuck at 1 in 'if (!write_pending) begin', in the logic of u_update.rb_req
           note: survivor 93 (control): build/box/src/rtl/kdt_tile_update.sv:824: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in the logic of u_update.pivot_top

kdt_top, release run at 79c3a31
"""""""""""""""""""""""""""""""

::

   signoff 1.6d: kdt_top (block, asap7); logs in build/release/kdt_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          7 of 7 items passed, 429 s
   PASS  bench        16 of 16 items passed, 641 s
   PASS  coverage     3 of 3 items passed, 641 s
   PASS  grid         7 of 7 items passed, 1186 s
   PASS  gatesim      24 of 24 items passed, 1278 s
   PASS  crossings    5 of 5 items passed, 2436 s
   PASS  placement    4 of 4 items passed, 2585 s
   PASS  electrical   13 of 13 items passed, 2740 s
   PASS  parasitics   3 of 3 items passed, 2743 s
   PASS  slack        42 of 42 items passed, 2744 s
   PASS  corners      11 of 11 items passed, 2744 s
   PASS  power        4 of 4 items passed, 2945 s
   PASS  lvs          7 of 7 items passed, 3134 s
   PASS  clocks       16 of 16 items passed, 4083 s
   PASS  exceptions   3 of 3 items passed, 4083 s
   PASS  constrained  19 of 19 items passed, 4083 s
   PASS  sdc          23 of 23 items passed, 4084 s
   PASS  macros       19 of 19 items passed, 4235 s
   PASS  ir           2 of 2 items passed, 4586 s
   PASS  mutants      2 of 2 items passed, 4885 s
   PASS  routing      6 of 6 items passed, 4945 s
   PASS  drc          3 of 3 items passed, 5657 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
           note: survivor 4 (all): rtl/kdt_top_search_switch.sv:289: 'home_beats[d] != '0' stuck at 0 as the condition of 'req_valid[d] = 1'b1;', in the logic of g_tile[2].u_search_down.data_in
           note: survivor 21 (all): rtl/kdt_top_link_stage.sv:22: 'control_stage[i] <= '0' stuck at 0, in the logic of g_tile[0].u_search_down.control_stage
           note: survivor 22 (all): rtl/kdt_reset_sync.sv:14: u_fe_reset_core.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 3)
           note: survivor 31 (all): rtl/kdt_tile_distance.sv:47: bit 1 of 'lo - q' stuck at 1 in 'lo_minus_q != '0', in the logic of u_tile0.u_search.u_distance.box_delta (Yosys's $reduce_bool, pin A,
           note: survivor 98 (control): rtl/kdt_tile_search.sv:800: 'v5.last && |need' stuck at 0, in the logic of u_tile2.u_search.last_turn
           note: survivor 100 (control): rtl/kdt_rebuild_merge.sv:219: u_rebuild.u_merge.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_rebuild.u_merge.lo
           note: survivor 101 (control): rtl/kdt_tile_update.sv:881: the case match for 'if (n.deleted != '0 && fits) begin' stuck at 0, in the logic of u_tile3.u_update.depth
           note: survivor 104 (control): rtl/kdt_tile_update.sv:569: 'request_served && request_read' stuck at 1 in 'request_served && request_read && v2', in the logic of u_tile2.u_update.node_word
           note: survivor 105 (control): rtl/kdt_rebuild_control.sv:375: bit 0 of a constant inverted in 'delay == 2'd1', in the logic of u_rebuild.u_control.state
           note: survivor 109 (control): rtl/kdt_tile_update.sv:832: 'n.left[IDX_W] && n.right[IDX_W] && fits' inverted as the condition of 'end else if (n.left[IDX_W] && n.right[IDX_W] && fits) begin

kdt_top_box, release run at 79c3a31
"""""""""""""""""""""""""""""""""""

::

   signoff 1.6d: kdt_top_box (block, asap7); logs in build/release/kdt_top_box
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  placement    4 of 4 items passed, 423 s
   PASS  frozen       4 of 4 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 788 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  bench        16 of 16 items passed, 934 s
   PASS  lvs          7 of 7 items passed, 1118 s
   PASS  crossings    5 of 5 items passed, 1224 s
   PASS  gatesim      24 of 24 items passed, 1472 s
   PASS  parasitics   3 of 3 items passed, 2423 s
   PASS  electrical   13 of 13 items passed, 2423 s
   PASS  slack        42 of 42 items passed, 2423 s
   PASS  corners      11 of 11 items passed, 2424 s
   PASS  grid         7 of 7 items passed, 2652 s
   PASS  power        4 of 4 items passed, 2974 s
   PASS  constrained  19 of 19 items passed, 3231 s
   PASS  exceptions   3 of 3 items passed, 3231 s
   PASS  clocks       16 of 16 items passed, 3231 s
   PASS  sdc          23 of 23 items passed, 3232 s
   PASS  ir           2 of 2 items passed, 3890 s
   PASS  macros       19 of 19 items passed, 4025 s
   PASS  routing      6 of 6 items passed, 4388 s
   PASS  mutants      2 of 2 items passed, 4626 s
   PASS  drc          3 of 3 items passed, 5065 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kdt_top_box: 31 passed; not applicable: antenna, rebuilt, faults
           note: survivor 4 (all): build/box/src/rtl/kdt_top_search_switch.sv:289: 'home_beats[d] != '0' stuck at 0 as the condition of 'req_valid[d] = 1'b1;', in the logic of g_tile[2].u_search_down.
           note: survivor 21 (all): build/box/src/rtl/kdt_top_link_stage.sv:22: 'control_stage[i] <= '0' stuck at 0, in the logic of g_tile[0].u_search_down.control_stage
           note: survivor 22 (all): build/box/src/rtl/kdt_reset_sync.sv:14: u_fe_reset_core.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 3)
           note: survivor 31 (all): build/box/src/rtl/kdt_tile_distance.sv:47: bit 1 of 'lo - q' stuck at 1 in 'lo_minus_q != '0', in the logic of u_tile0.u_search.u_distance.box_delta (Yosys's $reduc
           note: survivor 98 (control): build/box/src/rtl/kdt_tile_search.sv:800: 'v5.last && |need' stuck at 0, in the logic of u_tile2.u_search.last_turn
           note: survivor 100 (control): build/box/src/rtl/kdt_rebuild_merge.sv:219: u_rebuild.u_merge.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_rebuild.u_merge.lo
           note: survivor 103 (control): build/box/src/rtl/kdt_tile_update.sv:657: 'request_served && request_read' stuck at 1 in 'request_served && request_read && v2', in the logic of u_tile2.u_upda
           note: survivor 104 (control): build/box/src/rtl/kdt_rebuild_control.sv:375: bit 0 of a constant inverted in 'delay == 2'd1', in the logic of u_rebuild.u_control.state
           note: survivor 108 (control): build/box/src/rtl/kdt_tile_update.sv:948: 'n.left[IDX_W] && n.right[IDX_W] && fits' inverted as the condition of 'end else if (n.left[IDX_W] && n.right[IDX_W] 

Earlier runs
------------

The layouts of release 1.0 were built by one ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_JOBS=4``, run as one command from a clean checkout of commit ``1a12ffe`` with an empty
build folder. It built every level of both revisions to GDS, passed every own check, ran the
sign-off command whole on all five configurations and collected both revisions' hand-off views,
in 2 hours 50 minutes on 15 cores. It ended with ``make signoff: failed: signoff-kdt_top_box``:
the revision's top run was stopped by the kernel's out-of-memory killer after 10 minutes, while
four other sign-off runs and a bench job shared the machine's 47 GB. Its other four runs are below.

The testbench then gained a tree model that checks the rebuild job sequence (runs/mutants.rst,
rounds 4 and 5). The same layouts were judged again on the later benches, each in a clean checkout
of its commit whose build folder held the make signoff's built files, with no stage out of date:
the tiles of both revisions at commit ``f22cd4f`` (round 4), and the revision's top and the
base top's release run at commit ``86577e5`` (round 5). The release runs apply the release bars,
under which an open item fails. The excerpts are the runs' summary lines, with the notes left out
but for the mutant survivors, which runs/mutants.rst explains.

Whole runs of make signoff at 1a12ffe
-------------------------------------

kdt_tile
~~~~~~~~

::

   signoff 1.6d: kdt_tile (block, asap7); logs in build/signoff/kdt_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 803 s
   PASS  power        3 of 3 items passed, 868 s
   PASS  bench        15 of 15 items passed, 896 s
   PASS  grid         7 of 7 items passed, 978 s
   PASS  electrical   13 of 13 items passed, 1003 s
   PASS  parasitics   3 of 3 items passed, 1004 s
   PASS  corners      11 of 11 items passed, 1005 s
   PASS  slack        36 of 36 items passed, 1005 s
   PASS  routing      6 of 6 items passed, 1241 s
   PASS  crossings    2 of 2 items passed, 1299 s
   PASS  exceptions   3 of 3 items passed, 1336 s
   PASS  clocks       10 of 10 items passed, 1337 s
   PASS  constrained  19 of 19 items passed, 1337 s
   PASS  sdc          20 of 20 items passed, 1337 s
   PASS  macros       11 of 11 items passed, 1546 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 1688 s
   PASS  gatesim      24 of 24 items passed, 2634 s
   PASS  drc          3 of 3 items passed, 2651 s
   OPEN  mutants      1 of 2 items passed, 3221 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see build/signoff/kdt_tile/mutants/mutants.csv [open: 24 of 30 caught against 26; the six survivors change no res
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kdt_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 9 (all): rtl/kdt_tile_update.sv:531: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): rtl/kdt_tile_update.sv:1059: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.reclaim
           note: survivor 18 (all): rtl/kdt_tile_update.sv:843: bit 2 of a constant inverted in 'if (n.deleted != '0 && fits) begin', in the logic of u_update.depth (Yosys's $mux, pin B, bit 2 of 5)
           note: survivor 19 (all): rtl/kdt_tile_update.sv:690: the arm 'if (same_point && !n.point_deleted && !n.subtree_deleted) begin' is never taken, in the logic of u_update.qualified (Yosys's $p
           note: survivor 21 (all): rtl/kdt_tile_update.sv:995: bit 9 of 'path[depth-5'd1]' stuck at 1 in 'if (depth == '0) begin', in the logic of u_update.request_index (Yosys's $mux, pin A, bit 9 o
           note: survivor 25 (all): rtl/kdt_tile_update.sv:656: the value after 'if (rb_grant) begin' stuck at 1 in 'if (!write_pending) begin', in the logic of u_update.rb_req
           note: survivor 92 (control): rtl/kdt_tile_update.sv:706: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in the logic of u_update.pivot_top
           note: survivor 96 (control): rtl/kdt_tile_update.sv:817: 'heavy(n.deleted, n.size, alpha_del) || path_deep' stuck at 1, in the logic of u_update.after

kdt_rebuild
~~~~~~~~~~~

::

   signoff 1.6d: kdt_rebuild (block, asap7); logs in build/signoff/kdt_rebuild
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  macros       7 of 7 items passed, 181 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  power        3 of 3 items passed, 248 s
   PASS  crossings    2 of 2 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 329 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  placement    4 of 4 items passed, 383 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  clocks       10 of 10 items passed, 518 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  exceptions   3 of 3 items passed, 518 s
   PASS  sdc          20 of 20 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  bench        15 of 15 items passed, 611 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 1209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kdt_rebuild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 4 (all): rtl/kdt_rebuild.sv:106: u_control.busy stuck at 1 in 'busy || beat_valid', in the logic of linger
           note: survivor 15 (all): rtl/kdt_rebuild_gather.sv:51: bit 7 of the value after 'if (first) begin' stuck at 0 in 'if (tap_valid) begin', in the logic of u_gather.first_run (Yosys's $mux, pi
           note: survivor 26 (all): rtl/kdt_rebuild_merge.sv:206: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_merge.scan_pass
           note: survivor 94 (control): rtl/kdt_rebuild_control.sv:491: the value after 'S_PUSH: begin' inverted, in the logic of u_control.stack_shift
           note: survivor 105 (control): rtl/kdt_rebuild_control.sv:303: the arm 'if (count == '0 || count > 10'(BUILD_LIMIT)) begin' is never taken, in the logic of u_control.busy (Yosys's $pmux, pin
           note: survivor 107 (control): rtl/kdt_rebuild_control.sv:491: the case match for 'S_PUSH: begin' stuck at 1, in the logic of u_control.stack_lo
           note: survivor 113 (control): rtl/kdt_rebuild_control.sv:478: bit 6 of 'first_run - 10'd1' stuck at 0 in 'if (left_size == '0) begin', in the logic of u_control.seg_run (Yosys's $mux, pin B

kdt_tile_box
~~~~~~~~~~~~

::

   signoff 1.6d: kdt_tile_box (block, asap7); logs in build/signoff/kdt_tile_box
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  crossings    2 of 2 items passed, 146 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  placement    4 of 4 items passed, 344 s
   PASS  grid         7 of 7 items passed, 445 s
   PASS  electrical   13 of 13 items passed, 553 s
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  slack        36 of 36 items passed, 557 s
   PASS  corners      11 of 11 items passed, 557 s
   PASS  frozen       4 of 4 items passed, 758 s
   PASS  exceptions   3 of 3 items passed, 1030 s
   PASS  constrained  19 of 19 items passed, 1030 s
   PASS  clocks       10 of 10 items passed, 1030 s
   PASS  sdc          20 of 20 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1384 s
   PASS  coverage     3 of 3 items passed, 1422 s
   PASS  bench        15 of 15 items passed, 1455 s
   PASS  macros       11 of 11 items passed, 1751 s
   PASS  power        3 of 3 items passed, 2350 s
   PASS  ir           2 of 2 items passed, 2762 s
   PASS  gatesim      24 of 24 items passed, 3118 s
   PASS  drc          3 of 3 items passed, 3154 s
   OPEN  mutants      1 of 2 items passed, 3683 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/kdt_tile_box/mutants/mutants.csv [open: 25 of 30 caught against 26 in the revision tile's w
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kdt_tile_box (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
           note: survivor 10 (all): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:613: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:1175: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.r
           note: survivor 17 (all): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:803: the arm 'if (same_point && !n.point_deleted && !n.subtree_deleted) begin' is never taken, i
           note: survivor 24 (all): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:959: bit 2 of a constant inverted in 'if (n.deleted != '0 && fits) begin', in the logic of u_upd
           note: survivor 25 (all): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:769: the value after 'if (rb_grant) begin' stuck at 1 in 'if (!write_pending) begin', in the log
           note: survivor 93 (control): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:822: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in 
           note: survivor 97 (control): ../../var/cache/shortwing-kdt/cleanA/box/src/rtl/kdt_tile_update.sv:933: 'heavy(n.deleted, n.size, alpha_del) || path_deep' stuck at 1, in the logic of u_update

kdt_top
~~~~~~~

::

   signoff 1.6d: kdt_top (block, asap7); logs in build/signoff/kdt_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 862 s
   PASS  coverage     3 of 3 items passed, 893 s
   PASS  grid         7 of 7 items passed, 1023 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  lvs          7 of 7 items passed, 1252 s
   PASS  power        4 of 4 items passed, 1520 s
   PASS  placement    4 of 4 items passed, 1564 s
   PASS  crossings    5 of 5 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 2262 s
   PASS  parasitics   3 of 3 items passed, 3044 s
   PASS  electrical   13 of 13 items passed, 3044 s
   PASS  slack        42 of 42 items passed, 3044 s
   PASS  corners      11 of 11 items passed, 3044 s
   PASS  clocks       16 of 16 items passed, 3621 s
   PASS  exceptions   3 of 3 items passed, 3621 s
   PASS  constrained  19 of 19 items passed, 3621 s
   PASS  sdc          23 of 23 items passed, 3621 s
   PASS  macros       19 of 19 items passed, 3967 s
   PASS  routing      6 of 6 items passed, 4265 s
   OPEN  mutants      1 of 2 items passed, 4864 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/kdt_top/mutants/mutants.csv [open: 25 of 30 caught against 26; of the five sur
   PASS  drc          3 of 3 items passed, 5562 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail kdt_tile: build/signoff/kdt_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kdt_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
           note: survivor 4 (all): rtl/kdt_top_search_switch.sv:289: 'home_beats[d] != '0' stuck at 0 as the condition of 'req_valid[d] = 1'b1;', in the logic of g_tile[2].u_search_down.data_in
           note: survivor 8 (all): rtl/kdt_tile_update.sv:367: 'step == S_DEL_WALK2' stuck at 0 in 'step == S_DEL_WALK2 && found_splice', in the logic of u_tile1.u_update.previous_qualifies
           note: survivor 21 (all): rtl/kdt_top_link_stage.sv:22: 'control_stage[i] <= '0' stuck at 0, in the logic of g_tile[0].u_search_down.control_stage
           note: survivor 22 (all): rtl/kdt_reset_sync.sv:14: u_fe_reset_core.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 3)
           note: survivor 31 (all): rtl/kdt_tile_distance.sv:47: bit 1 of 'lo - q' stuck at 1 in 'lo_minus_q != '0', in the logic of u_tile0.u_search.u_distance.box_delta (Yosys's $reduce_bool, pin A,
           note: survivor 100 (control): rtl/kdt_rebuild_merge.sv:219: u_rebuild.u_merge.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_rebuild.u_merge.lo
           note: survivor 101 (control): rtl/kdt_tile_update.sv:843: the case match for 'if (n.deleted != '0 && fits) begin' stuck at 0, in the logic of u_tile3.u_update.depth
           note: survivor 102 (control): rtl/kdt_tile_update.sv:1013: 'depth == '0' stuck at 1, in the logic of u_tile0.u_update.step
           note: survivor 104 (control): rtl/kdt_tile_update.sv:567: 'request_served && request_read' stuck at 1 in 'request_served && request_read && v2', in the logic of u_tile2.u_update.node_word
           note: survivor 105 (control): rtl/kdt_rebuild_control.sv:375: bit 0 of a constant inverted in 'delay == 2'd1', in the logic of u_rebuild.u_control.state

kdt_top_box
~~~~~~~~~~~

::

   signoff 1.6d: kdt_top_box (block, asap7); logs in build/signoff/kdt_top_box
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          7 of 7 items passed, 343 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  bench        16 of 16 items passed, 610 s

Runs on the later benches
-------------------------

kdt_tile, whole run at f22cd4f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: kdt_tile (block, asap7); logs in build/signoff/kdt_tile
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  crossings    2 of 2 items passed, 191 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  power        3 of 3 items passed, 1255 s
   PASS  rtl          7 of 7 items passed, 1822 s
   PASS  routing      6 of 6 items passed, 1909 s
   PASS  electrical   13 of 13 items passed, 2028 s
   PASS  parasitics   3 of 3 items passed, 2029 s
   PASS  slack        36 of 36 items passed, 2031 s
   PASS  corners      11 of 11 items passed, 2031 s
   PASS  coverage     3 of 3 items passed, 2077 s
   PASS  bench        15 of 15 items passed, 2131 s
   PASS  ir           2 of 2 items passed, 2252 s
   PASS  macros       11 of 11 items passed, 2394 s
   PASS  exceptions   3 of 3 items passed, 2627 s
   PASS  clocks       10 of 10 items passed, 2627 s
   PASS  constrained  19 of 19 items passed, 2627 s
   PASS  sdc          20 of 20 items passed, 2628 s
   PASS  gatesim      24 of 24 items passed, 4009 s
   PASS  drc          3 of 3 items passed, 4136 s
   PASS  mutants      2 of 2 items passed, 4696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: survivor 9 (all): rtl/kdt_tile_update.sv:531: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): rtl/kdt_tile_update.sv:1059: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.reclaim
           note: survivor 19 (all): rtl/kdt_tile_update.sv:690: the arm 'if (same_point && !n.point_deleted && !n.subtree_deleted) begin' is never taken, in the logic of u_update.qualified (Yosys's $p
           note: survivor 21 (all): rtl/kdt_tile_update.sv:995: bit 9 of 'path[depth-5'd1]' stuck at 1 in 'if (depth == '0) begin', in the logic of u_update.request_index (Yosys's $mux, pin A, bit 9 o
           note: survivor 92 (control): rtl/kdt_tile_update.sv:706: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in the logic of u_update.pivot_top

kdt_tile_box, whole run at f22cd4f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: kdt_tile_box (block, asap7); logs in build/signoff/kdt_tile_box
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  crossings    2 of 2 items passed, 446 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 502 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  parasitics   3 of 3 items passed, 1205 s
   PASS  electrical   13 of 13 items passed, 1205 s
   PASS  slack        36 of 36 items passed, 1206 s
   PASS  corners      11 of 11 items passed, 1206 s
   PASS  macros       11 of 11 items passed, 1384 s
   PASS  power        3 of 3 items passed, 1400 s
   PASS  coverage     3 of 3 items passed, 1428 s
   PASS  frozen       4 of 4 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  exceptions   3 of 3 items passed, 2080 s
   PASS  constrained  19 of 19 items passed, 2081 s
   PASS  clocks       10 of 10 items passed, 2081 s
   PASS  sdc          20 of 20 items passed, 2081 s
   PASS  bench        15 of 15 items passed, 2180 s
   PASS  routing      6 of 6 items passed, 2264 s
   PASS  rtl          7 of 7 items passed, 2340 s
   PASS  gatesim      24 of 24 items passed, 4513 s
   PASS  drc          3 of 3 items passed, 4625 s
   PASS  mutants      2 of 2 items passed, 5226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kdt_tile_box: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           note: survivor 10 (all): ../../var/cache/shortwing-kdt/cleanB/box/src/rtl/kdt_tile_update.sv:613: the case match for 'if (!root_valid) begin' stuck at 0, in the logic of u_update.run_valid
           note: survivor 12 (all): ../../var/cache/shortwing-kdt/cleanB/box/src/rtl/kdt_tile_update.sv:1175: u_update.write_pending inverted in 'if (!write_pending) begin', in the logic of u_update.r
           note: survivor 17 (all): ../../var/cache/shortwing-kdt/cleanB/box/src/rtl/kdt_tile_update.sv:803: the arm 'if (same_point && !n.point_deleted && !n.subtree_deleted) begin' is never taken, i
           note: survivor 93 (control): ../../var/cache/shortwing-kdt/cleanB/box/src/rtl/kdt_tile_update.sv:822: u_update.child[10] inverted as the condition of 'end else if (child[IDX_W]) begin', in 

kdt_rebuild, release run at 1a12ffe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   signoff 1.6d: kdt_rebuild (block, asap7); logs in build/release/kdt_rebuild
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 168 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  crossings    2 of 2 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 481 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  macros       7 of 7 items passed, 604 s
   PASS  power        3 of 3 items passed, 604 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 660 s
   PASS  constrained  19 of 19 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 708 s
   PASS  clocks       10 of 10 items passed, 708 s
   PASS  sdc          20 of 20 items passed, 708 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  bench        15 of 15 items passed, 751 s
   PASS  coverage     3 of 3 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1702 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdt_rebuild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 4 (all): rtl/kdt_rebuild.sv:106: u_control.busy stuck at 1 in 'busy || beat_valid', in the logic of linger
           note: survivor 15 (all): rtl/kdt_rebuild_gather.sv:51: bit 7 of the value after 'if (first) begin' stuck at 0 in 'if (tap_valid) begin', in the logic of u_gather.first_run (Yosys's $mux, pi
           note: survivor 26 (all): rtl/kdt_rebuild_merge.sv:206: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_merge.scan_pass
           note: survivor 94 (control): rtl/kdt_rebuild_control.sv:491: the value after 'S_PUSH: begin' inverted, in the logic of u_control.stack_shift
           note: survivor 105 (control): rtl/kdt_rebuild_control.sv:303: the arm 'if (count == '0 || count > 10'(BUILD_LIMIT)) begin' is never taken, in the logic of u_control.busy (Yosys's $pmux, pin
           note: survivor 107 (control): rtl/kdt_rebuild_control.sv:491: the case match for 'S_PUSH: begin' stuck at 1, in the logic of u_control.stack_lo
           note: survivor 113 (control): rtl/kdt_rebuild_control.sv:478: bit 6 of 'first_run - 10'd1' stuck at 0 in 'if (left_size == '0) begin', in the logic of u_control.seg_run (Yosys's $mux, pin B

kdt_top_box, whole run at 86577e5, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third run of the revision's top, stopped by hand after its bench check since it could not
end within the working session. The second run's log was overwritten by it.

::

   signoff 1.6d: kdt_top_box (block, asap7); logs in build/signoff/kdt_top_box
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  bench        16 of 16 items passed, 645 s

kdt_top, release run at 86577e5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started while the pending row of the top's mutant draw was still listed. The draw caught 26 of 30,
so the row matched nothing and failed the check; the row left signoff/pending in commit 09322eb.
DRC was still running when these lines were taken.

::

   signoff 1.6d: kdt_top (block, asap7); logs in build/release/kdt_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 842 s
   PASS  coverage     3 of 3 items passed, 964 s
   PASS  lvs          7 of 7 items passed, 1230 s
   PASS  grid         7 of 7 items passed, 1467 s
   PASS  crossings    5 of 5 items passed, 1557 s
   PASS  placement    4 of 4 items passed, 1603 s
   PASS  gatesim      24 of 24 items passed, 1696 s
   PASS  electrical   13 of 13 items passed, 2685 s
   PASS  parasitics   3 of 3 items passed, 2690 s
   PASS  slack        42 of 42 items passed, 2691 s
   PASS  corners      11 of 11 items passed, 2691 s
   PASS  power        4 of 4 items passed, 2852 s
   PASS  clocks       16 of 16 items passed, 3234 s
   PASS  constrained  19 of 19 items passed, 3234 s
   PASS  exceptions   3 of 3 items passed, 3234 s
   PASS  sdc          23 of 23 items passed, 3235 s
   PASS  ir           2 of 2 items passed, 3868 s
   PASS  macros       19 of 19 items passed, 3987 s
   PASS  routing      6 of 6 items passed, 4263 s
   FAIL  mutants      2 of 3 items passed, 5161 s
           fail pending/all: nothing fails under the pending row kdt_top:mutants:all: remove the row
           note: survivor 4 (all): rtl/kdt_top_search_switch.sv:289: 'home_beats[d] != '0' stuck at 0 as the condition of 'req_valid[d] = 1'b1;', in the logic of g_tile[2].u_search_down.data_in
           note: survivor 21 (all): rtl/kdt_top_link_stage.sv:22: 'control_stage[i] <= '0' stuck at 0, in the logic of g_tile[0].u_search_down.control_stage
           note: survivor 22 (all): rtl/kdt_reset_sync.sv:14: u_fe_reset_core.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 3)
           note: survivor 31 (all): rtl/kdt_tile_distance.sv:47: bit 1 of 'lo - q' stuck at 1 in 'lo_minus_q != '0', in the logic of u_tile0.u_search.u_distance.box_delta (Yosys's $reduce_bool, pin A,
           note: survivor 100 (control): rtl/kdt_rebuild_merge.sv:219: u_rebuild.u_merge.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_rebuild.u_merge.lo
           note: survivor 101 (control): rtl/kdt_tile_update.sv:843: the case match for 'if (n.deleted != '0 && fits) begin' stuck at 0, in the logic of u_tile3.u_update.depth
           note: survivor 104 (control): rtl/kdt_tile_update.sv:567: 'request_served && request_read' stuck at 1 in 'request_served && request_read && v2', in the logic of u_tile2.u_update.node_word
