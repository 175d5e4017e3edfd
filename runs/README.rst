Runs
====

One row per run that decided something. Slack is at SS with 5% derates; hold before a clock
tree is with ideal clocks. Hold is the worst of SS and FF after a tree. Records: slots.rst, throughput.rst,
placement.rst, routed.rst, checks.rst, closure.rst, signoff.rst, paths.rst, exceptions.rst,
flat_timing.rst, capacity_tests.rst, box_eco.rst, handoff_sdc.rst, mutants.rst, grade900.rst,
paths_900.rst, depth_reset.rst, memory_paths.rst. The release12 rows are release 1.2's sign-off
runs on the build of ``517c91a`` (signoff.rst), in a checkout of the commit named. The grade900 rows are the 900 MHz grade's runs, timed at 1.111 ns, and the release11
rows its sign-off runs (signoff.rst); those of ``52235b0`` are release 1.1's. The release rows are
the sign-off runs of release 1.0 (signoff.rst); "revision" marks the box-delete revision's level. The handoff rows are the stand-alone SDCs of both modes at every corner, read
alone against the project's SDC; their figures are the functional mode's, setup at SS and hold
at FF.

===========  =======  ===========  ====================  ========  ===  ========  ========  ===  ==============================
record       commit   level        stage reached         WNS (ps)  TNS  hold(ps)  overflow  DRC  area
===========  =======  ===========  ====================  ========  ===  ========  ========  ===  ==============================
slots        23ef36f  kdt_tile     synthesis, 4/5/6      met       0    -         -         -    27,297 / 27,041 / 31,415 cells
placement    27696d8  kdt_tile     detailed placement    +46.2     0    -11.7     -         -    26,410 cells, 50.5%
placement    27696d8  kdt_rebuild  detailed placement    +100.8    0    +14.3     -         -    11,589 cells, 54.0%
placement    27696d8  kdt_top      global placement      -         -    -         -         -    stopped: 7,587 unconstrained
throughput   9b9862c  kdt_tile     detailed placement    +26.9     0    -         -         -    32,135 cells
throughput   9b9862c  kdt_top      detailed placement    +48.8     0    -         -         -    28,269 cells
placement    f530cb5  kdt_tile     detailed placement    +61.2     0    -11.8     -         -    32,086 cells, 50.0%
placement    f530cb5  kdt_rebuild  detailed placement    +100.8    0    +14.3     -         -    11,589 cells, 54.0%
placement    f530cb5  kdt_top      detailed placement    +56.8     0    +25.0     -         -    27,298 cells, 9.4%
routed       b9254e2  kdt_tile     GDS, sign-off         +35.6     0    +12.9     0         8    38,851 cells, 51.6%
routed       b9254e2  kdt_rebuild  GDS, sign-off         +68.8     0    +15.0     0         0    12,874 cells, 54.8%
routed       b9254e2  kdt_top      GDS, flow timer       +12.7     0    +12.7     0         0    34,617 cells
closure      d271e37  kdt_tile     GDS, sign-off groups  +49.4     0    +9.9      0         0    38,188 cells, 51.4%
closure      d271e37  kdt_rebuild  GDS, sign-off groups  +71.3     0    +10.3     0         0    12,364 cells, 54.5%
closure      38f124b  kdt_tile     GDS, flow timer       +24.6     0    +13.0     0         0    39,048 cells, 50.2%
closure      38f124b  kdt_rebuild  GDS, flow timer       +93.5     0    +10.3     0         0    12,138 cells, 52.8%
closure      07190eb  kdt_top      GDS, flow timer       +70.1     0    +12.6     0         0    29,943 cells
closure      07190eb  all levels   flat timing           +24.6     0    +10.3     -         -    every level flat
signoff      38f124b  kdt_tile     whole sign-off, PASS  +36.9     0    +12.7     0         0    39,048 cells, 50.2%
signoff      38f124b  kdt_rebuild  whole sign-off, PASS  +93.6     0    +9.8      0         0    12,138 cells, 52.8%
signoff      07190eb  kdt_top      whole sign-off, OPEN  +73.8     0    +12.5     0         0    29,943 cells, IR 1.44%
exceptions   07190eb  all levels   exceptions by mode    -         -    -         -         -    1,677 endpoints at the top
flat_timing  07190eb  all levels   flat, func and shift  +24.6     0    +10.3     -         -    partitions alone and flat
paths        07190eb  kdt_tile     worst setup path, SS  +24.6     0    -         -         -    30-cell adder chain
paths        07190eb  kdt_rebuild  worst setup path, SS  +94.6     0    -         -         -    rst_core_n to clock gate
paths        07190eb  kdt_top      worst setup path, SS  +70.1     0    -         -         -    25-cell adder chain
handoff      07190eb  kdt_tile     stand-alone SDC       +24.6     0    +13.0     -         -    6 files, gap 0.001 ps at most
handoff      07190eb  kdt_rebuild  stand-alone SDC       +94.6     0    +10.3     -         -    6 files, gap 0.001 ps at most
handoff      07190eb  kdt_top      stand-alone SDC       +70.1     0    +12.6     -         -    6 files, gap 0.001 ps at most
capacity     cf0b722  all levels   bench, capacity runs  -         -    -         -         -    drift and capacity runs fail
capacity     1e2d92c  kdt_tile     GDS, flow timer       +44.8     0    +12.5     0         0    41,306 cells, 50.9%
capacity     1e2d92c  kdt_top      GDS, flow timer       +118.9    0    +12.7     0         0    28,758 cells
capacity     05b40e7  all levels   bench, capacity runs  -         -    -         -         -    capacity passes, drift open
signoff      b11d6d2  kdt_rebuild  whole sign-off, OPEN  +93.6     0    +9.8      0         0    12,138 cells, 52.8%, IR 0.32%
box_eco      8c1cbbc  kdt_tile     GDS, flow timer       +40.4     0    +12.0     0         0    42,148 cells, 51.4%
box_eco      8c1cbbc  kdt_top      global route, stops   +26.3     0    +10.4     1         -    29,044 cells
handoff      12011cf  kdt_tile     stand-alone SDC       +44.4     0    +12.5     -         -    6 files, gap 0.001 ps at most
handoff      12011cf  kdt_rebuild  stand-alone SDC       +94.6     0    +10.3     -         -    6 files, gap 0.001 ps at most
handoff      12011cf  kdt_top      stand-alone SDC       +118.9    0    +12.7     -         -    6 files, gap 0.001 ps at most
signoff      0753dab  kdt_tile     whole sign-off, OPEN  +51.7     0    +12.2     0         0    41,306 cells, 50.9%, mutants
signoff      0753dab  kdt_rebuild  whole sign-off, PASS  +93.6     0    +9.8      0         0    12,138 cells, 52.8%
signoff      0753dab  kdt_top      whole sign-off, OPEN  +125.3    0    +12.4     0         0    28,758 cells, IR 1.45%, mutants
signoff      0753dab  all levels   flat timing           +44.4     0    +10.3     -         -    every level flat
drift_long   c7b25e7  all levels   drift at full length  -         -    -         -         -    15,200 inserts, no refusal
mutants      79dcfef  kdt_tile     mutants, new tests    -         -    -         -         -    24 of 30 (was 22)
box_eco      c2c36d1  kdt_top      GDS, sign-off groups  +68.2     0    +12.6     0         0    31,715 cells, M7 blockages
box_eco      17d35f0  kdt_tile     whole sign-off, FAIL  +52.7     0    +11.5     0         0    mutants 25/30, stale allow list
box_bench    297b9c2  kdt_top      bench, revision RTL   -         -    -         -         -    12 runs pass, 47 s, 9 box phases
release      1a12ffe  kdt_tile     whole sign-off, OPEN  +51.7     0    +12.2     0         0    41,306 cells, mutants 24/30
release      1a12ffe  kdt_rebuild  whole sign-off, PASS  +93.6     0    +9.8      0         0    12,138 cells, 52.8%
release      1a12ffe  kdt_rebuild  release run, PASS     +93.6     0    +9.8      0         0    29 checks passed
release      1a12ffe  kdt_top      whole sign-off, OPEN  +125.3    0    +12.4     0         0    28,758 cells, mutants 25/30
release      1a12ffe  kdt_tile     revision whole, OPEN  +52.7     0    +11.5     0         0    42,148 cells, mutants 25/30
release      1a12ffe  kdt_top      revision, stopped     -         -    -         -         -    out of memory after 10 min
release      f22cd4f  kdt_tile     whole sign-off, PASS  +51.7     0    +12.2     0         0    mutants 26/30, round 4 bench
release      f22cd4f  kdt_tile     revision whole, PASS  +52.7     0    +11.5     0         0    mutants 27/30, round 4 bench
job_walk     1b7b8cc  kdt_tile     probe run, FAIL       -         -    -         -         -    jobs_done 28, model 29
release      86577e5  kdt_top      revision, stopped     -         -    -         -         -    out of memory, then out of time
release      f22cd4f  kdt_tile     release runs stopped  -         -    -         -         -    out of memory, both revisions
release      86577e5  kdt_top      release run, FAIL     +125.3    0    +12.4     0         -    stale pending row; DRC unfinished
box_eco      fe27914  all levels   revision flat timing  +36.8     0    +10.3     -         -    func and shift, PASS
box_eco      fe27914  all levels   revision scan flush   -         -    -         -         -    95 chains at the top, PASS
box_eco      fe27914  all levels   revision reset check  -         -    -         -         -    final netlists, PASS
job_walk     fe27914  kdt_tile     probe run, PASS       -         -    -         -         -    jobs_done equal to the model's
mutants      b56e903  kdt_tile     mutants, round 6      -         -    -         -         -    26/30, control 18/20
mutants      b56e903  kdt_top      mutants, round 6      -         -    -         -         -    26/30, control 14/20
release      79c3a31  kdt_tile     whole sign-off, PASS  +36.9     0    +11.1     0         0    33,196 cells, mutants 26/30
release      79c3a31  kdt_rebuild  whole sign-off, PASS  +93.6     0    +9.8      0         0    10,713 cells, mutants 27/30
release      79c3a31  kdt_tile     revision whole, PASS  +48.4     0    +10.1     0         0    mutants 27/30
release      79c3a31  kdt_top      whole sign-off, PASS  +34.3     0    +12.5     0         0    18,639 cells, IR 1.45%
release      79c3a31  kdt_top      revision whole, PASS  +121.3    0    +12.7     0         0    19,102 cells, IR 1.45%
release      79c3a31  kdt_tile     release run, PASS     +36.9     0    +11.1     0         0    29 checks passed
release      79c3a31  kdt_rebuild  release run, PASS     +93.6     0    +9.8      0         0    29 checks passed
release      79c3a31  kdt_tile     revision rel., PASS   +48.4     0    +10.1     0         0    30 checks passed
release      79c3a31  kdt_top      release run, PASS     +34.3     0    +12.5     0         0    30 checks passed
release      79c3a31  kdt_top      revision rel., PASS   +121.3    0    +12.7     0         0    31 checks passed
box_eco      79c3a31  kdt_tile     revision targets      -         -    -         -         -    51.0%, SLVT 6.1%, top 6.8%
grade900     e26ffe7  kdt_tile     1.0 layout at 1.111   -97.8     -    -         -         -    234 endpoints below 0
grade900     e26ffe7  kdt_rebuild  1.0 layout at 1.111   -18.1     -    -         -         -    4 endpoints below 0
grade900     e26ffe7  kdt_top      1.0 layout at 1.111   -8.4      -    -         -         -    3 endpoints below 0
grade900     9a051ec  kdt_tile     run 1, GDS, flow      +25.2     0    +13.5     0         0    42,073 cells, 5,559 hold buf.
grade900     9a051ec  kdt_rebuild  run 1, GDS, flow      +66.8     0    +10.2     0         0    12,528 cells, 663 hold buf.
grade900     9a051ec  kdt_top      run 1, GDS, flow      +21.2     0    +12.2     0         0    30,058 cells, 5,486 hold buf.
grade900     9a051ec  kdt_tile     run 3, leaf chains    +31.1     0    +12.4     0         0    38,366 cells, 1,089 hold buf.
grade900     9a051ec  kdt_rebuild  run 3, leaf chains    +34.0     0    +11.2     0         0    12,266 cells, 426 hold buf.
grade900     9a051ec  kdt_top      run 3, leaf chains    +26.7     0    +12.9     0         0    28,440 cells, 3,538 hold buf.
grade900     9a051ec  all levels   run 3, own checks     +26.7     0    +10.2     -         -    flat, scan flush, reset, frozen
grade900     d58de26  kdt_tile     run 4, SLVT recovery  +19.1     0    +12.4     0         0    SLVT 3,418 to 403
grade900     d58de26  kdt_rebuild  run 4, SLVT recovery  +20.3     0    +12.6     0         0    SLVT 386 to 26
grade900     d58de26  kdt_top      run 4, SLVT recovery  +20.1     0    +12.5     0         0    SLVT 1,861 to 251
release11    d58de26  kdt_tile     whole sign-off, PASS  +28.1     0    +10.1     0         0    34,653 cells, mutants 28/30
release11    d58de26  kdt_rebuild  whole sign-off, PASS  +23.8     0    +12.2     0         0    10,785 cells, mutants 27/30
release11    d58de26  kdt_top      whole, OOM-stopped    -         -    -         -         -    in the make, at 16 minutes
release11    d58de26  kdt_top      whole sign-off, PASS  +20.4     0    +11.9     0         0    19,169 cells, IR 1.62%
release11    d58de26  kdt_tile     release run, PASS     +28.1     0    +10.1     0         0    30 checks passed
release11    d58de26  kdt_rebuild  release run, PASS     +23.8     0    +12.2     0         0    30 checks passed
release11    d58de26  kdt_top      release run, PASS     +20.4     0    +11.9     0         0    31 checks passed
release10    e26ffe7  all levels   make signoff again    -         -    -         -         -    every step passed, equal
release11    52235b0  all levels   make signoff-900      -         -    -         -         -    every step passed, 2 h 34 min
release11    52235b0  kdt_tile     whole sign-off, PASS  +28.1     0    +10.1     0         0    final DEF equal to d58de26's
release11    52235b0  kdt_rebuild  whole sign-off, PASS  +23.8     0    +12.2     0         0    final DEF equal to d58de26's
release11    52235b0  kdt_top      whole sign-off, PASS  +20.4     0    +11.9     0         0    final DEF equal to d58de26's
release11    52235b0  kdt_tile     release run, PASS     +28.1     0    +10.1     0         0    30 checks passed
release11    52235b0  kdt_rebuild  release run, PASS     +23.8     0    +12.2     0         0    30 checks passed
release11    52235b0  kdt_top      release run, PASS     +20.4     0    +11.9     0         0    31 checks passed
depth_reset  edc9b0c  all levels   bench, limits/reset   -         -    -         -         -    fail: 72 refused, ready between edges
depth_reset  71f56a3  kdt_top      grade: global route   -         -    -         1         -    M7 strap at rebuild edge
depth_reset  8b6bfdf  kdt_top      grade: slack, FAIL    -3.3      0    +12.8     0         -    scan_in[69] to tile 3
depth_reset  738eb5d  kdt_top      grade: slack, PASS    +7.8      0    +10.2     0         -    setup margin 25 ps
depth_reset  517c91a  kdt_top      box: whole, preview   -         -    -         0         -    crossings FAIL: mux bypass
depth_reset  a5d338e  kdt_top      crossings check       -         -    -         0         -    PASS, AND-OR bypass
depth_reset  a5d338e  kdt_top      global route, stops   -         -    -         1         -    M7 strap at rebuild edge
depth_reset  517c91a  all levels   own checks, CI        -         -    -         0         0    all passed; CI 23 of 23
signoff      517c91a  kdt_rebuild  whole, PASS           +93.6     0    +9.8      0         0    10,713 cells, IR 0.32%
signoff      517c91a  kdt_top      whole, FAIL           +84.0     0    +7.6      0         0    19,008 cells, IR 1.01%, levels failed
signoff      517c91a  kdt_top      box: whole, FAIL      +48.4     0    +12.3     0         0    19,010 cells, IR 1.01%, levels failed
signoff      517c91a  kdt_tile     box: OOM-stopped      -         -    -         -         -    at 7 minutes; slack +50.1/+12.7
signoff      517c91a  kdt_tile     grade: slack, PASS    +28.2     0    +11.9     0         -    no whole run
signoff      517c91a  kdt_rebuild  grade: slack, PASS    +23.8     0    +12.2     0         -    no whole run
signoff      517c91a  kdt_top      grade: slack, PASS    +20.3     0    +11.0     0         -    no whole run
release12    6116472  kdt_tile     whole sign-off, PASS  +50.9     0    +12.8     0         0    33,245 cells, IR 0.57%
release12    6116472  kdt_tile     box: whole, PASS      +50.1     0    +12.7     0         0    34,314 cells, IR 0.57%
release12    6116472  kdt_tile     grade: whole, PASS    +28.2     0    +11.9     0         0    34,859 cells, IR 0.64%
release12    6116472  kdt_rebuild  grade: whole, PASS    +23.8     0    +12.2     0         0    10,785 cells, IR 0.36%
release12    6116472  kdt_top      grade: whole, PASS    +20.3     0    +11.0     0         0    19,237 cells, IR 1.64%
release12    6116472  kdt_top      power alone, both     -         -    -         -         -    364.1 and 368.9 mW
release12    6116472  kdt_rebuild  release run, PASS     +93.6     0    +9.8      0         0    29 checks passed
release12    6116472  kdt_rebuild  grade: release, PASS  +23.8     0    +12.2     0         0    30 checks passed
release12    6116472  kdt_tile     release run, PASS     +50.9     0    +12.8     0         0    29 checks passed
release12    6116472  kdt_top      release run, PASS     +84.0     0    +7.6      0         0    30 checks, IR 1.46%, 364.1 mW
release12    c966663  kdt_top      grade: release, PASS  +20.3     0    +11.0     0         0    31 checks passed
release12    c966663  kdt_tile     box: release, PASS    +50.1     0    +12.7     0         0    30 checks passed
release12    c966663  kdt_tile     grade: release, PASS  +28.2     0    +11.9     0         0    30 checks passed
release12    c1972d9  kdt_top      box: release, PASS    +48.4     0    +12.3     0         0    31 checks, IR 1.46%, 368.9 mW
depth_reset  517c91a  all levels   bench, workload       -         -    -         -         -    window moves with the stimulus
room_rule    8f3995d  kdt_tile     room probe, limits    -         -    -         -         -    2 jobs, none decided by room
===========  =======  ===========  ====================  ========  ===  ========  ========  ===  ==============================

The workload figure of the testbench, per commit: 1,754 visits per 1,000 cycles at ``23ef36f``,
3,049 at ``9b9862c`` (runs/throughput.rst) and 3,023 at ``cf0b722`` and later, with the top's
smaller own logic (runs/closure.rst).
