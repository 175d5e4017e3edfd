Flat timing in both modes
=========================

``make flat-timing`` times the whole engine flat from every level's routed netlist and SPEF, under
the top's constraints, in the functional and the shift mode at SS, TT and FF. The same script then
times each partition alone under its own constraints, and the target prints the two side by side.
All figures below are from the layouts of commit ``07190eb`` (the partitions' final DEF equals that
of ``38f124b``), with 5% derates, at ``THREADS=4``. The 18 sessions took 86 s one after another.

The engine
----------

=====  ======  ================  ===============  ===============  ==============
mode   corner  clk_core setup    clk_core hold    clk_fe setup     clk_fe hold
=====  ======  ================  ===============  ===============  ==============
func   SS      +24.6 ps          +30.8 ps         +277.0 ps        +34.2 ps
func   TT      +241.8 ps         +21.0 ps         +562.0 ps        +25.4 ps
func   FF      +318.1 ps         +10.3 ps         +718.2 ps        +15.5 ps
shift  SS      +396.6 ps         +30.8 ps         +902.9 ps        +34.2 ps
shift  TT      +669.5 ps         +21.0 ps         +1,019.6 ps      +25.4 ps
shift  FF      +815.6 ps         +10.3 ps         +1,079.9 ps      +15.5 ps
=====  ======  ================  ===============  ===============  ==============

The functional figures are those of the earlier single-mode runs. In shift the 10 ns period leaves
setup wide open, and the worst setup path is not a clocked one. It is the raw reset through the
scan bypass to ``g_tile[3].u_search_up.control_stage[0][1]``, 820.6 ps against the 1,250 ps reset
limit of the top's constraints (see Timing exceptions, What the exceptions cover). Hold is the
same in both modes at every corner, +10.3 ps at FF on a scan path inside the rebuild partition
(``u_control.out_data[20]`` to ``out_data[11]``). The shift constants turn off the scan enables'
own checks, but the scan flops keep their ``D`` and ``SI`` hold checks in both modes, so the same
paths set the figure.

The partitions alone and flat
-----------------------------

Inside paths start and end at registers or memories of one partition. Paths across the edge pass
the partition's pins. Alone these are the port paths against the 750 ps link budgets (4 ns in
shift). Flat they are the real links and scan connections through the top, and the flat figure is
the worst of the copies. Slack is in ps, and the inside figures are the same alone and flat.

===========  =====  ======  ============  ===========  ==================  =================  =================  ================
partition    mode   corner  inside setup  inside hold  across setup alone  across setup flat  across hold alone  across hold flat
===========  =====  ======  ============  ===========  ==================  =================  =================  ================
kdt_tile     func   SS      +24.55        +33.51       +116.66             +80.62             +40.91             +109.86
kdt_tile     func   TT      +374.16       +20.96       +229.98             +241.78            +29.41             +78.92
kdt_tile     func   FF      +562.03       +13.03       +280.07             +318.06            +18.09             +54.97
kdt_tile     shift  SS      +8,774.55     +33.51       +5,616.66           +5,390.62          +40.91             +109.86
kdt_tile     shift  TT      +9,124.16     +20.96       +5,729.98           +5,574.85          +29.41             +78.92
kdt_tile     shift  FF      +9,312.03     +13.03       +5,780.06           +5,670.88          +18.09             +54.97
kdt_rebuild  func   SS      +108.50       +30.80       +94.56              +120.85            +22.84             +116.00
kdt_rebuild  func   TT      +446.61       +22.08       +197.65             +280.91            +16.47             +78.90
kdt_rebuild  func   FF      +629.29       +10.27       +252.47             +352.56            +11.17             +55.35
kdt_rebuild  shift  SS      +8,858.50     +30.80       +5,594.56           +5,430.85          +22.84             +116.00
kdt_rebuild  shift  TT      +9,196.61     +22.08       +5,697.65           +5,618.14          +16.47             +78.90
kdt_rebuild  shift  FF      +9,379.29     +10.27       +5,752.46           +5,723.09          +11.17             +55.35
===========  =====  ======  ============  ===========  ==================  =================  =================  ================

Inside both partitions, setup and hold are the same alone and flat to 0.01 ps, in both modes and
at every corner. On a similar design hold inside a block read 4 to 6 ps worse flat than alone,
and that does not show here. A partition's inside paths part only within its own clock tree, so
the top's tree adds the same latency to launch and capture, and pessimism removal takes it out
again. The top changes only the slew at the partition's clock pin, whose effect past the root
buffer stays below 0.01 ps. For example, the tile's worst hold path at FF
(``u_search.s2_node[19]`` to ``s2_node[30]``) has clock arrivals of 303.3 and 346.0 ps flat,
against 169.9 and 195.8 ps alone. Pessimism removal takes back 42.3 ps flat and 25.4 ps alone,
and the slack is +13.03 ps in both.

Across the edge, flat hold is 37 to 93 ps better than alone, since the budget alone assumes a
register right at the far side of the pin with no wire, while the real links have the top's
buffers and one or two register stages. Flat setup across the tile's edge is worse than alone at
SS in func (+80.62 against +116.66 ps), and across either partition's edge in every shift case.
Those worst paths are not links. They run from a scan input of the top (``scan_in[1]`` for tile 0,
``scan_in[74]`` for the rebuild) straight into the partition's first scan flop, with no register
in the top between, under the top's 560 ps estimator budget in func and 4 ns in shift.

Sign-off's own runs of the partitions read +36.9 and +12.7 ps (tile) and +93.6 and +9.8 ps
(rebuild) for setup and hold. They extract the parasitics afresh with sign-off's own rules, so
they differ from the flow's SPEF by up to 12 ps in setup.

Bad inputs
----------

Each case ran on a scratch copy under ``build/``, with ``FLAT_SDC_kdt_top=FILE`` for a changed
constraint.

=================================================  ================================================
bad input                                          outcome
=================================================  ================================================
``clk_core`` at 1,200 ps, func at SS               fails: "clk_core setup slack -25.4 ps"
hold uncertainty of 30 ps in shift, at FF          fails: "clk_core hold slack -9.7 ps"
the rebuild's FF SPEF missing, shift at FF         fails: "missing .../kdt_rebuild/final_FF.spef"
a run's report missing from the comparison         fails: "missing .../timing.rpt"
=================================================  ================================================

``SDC_<level>`` must not be used for such runs. The layout stages follow it, so a flat run under
it rebuilds that level before timing it. A first run of the 1,200 ps case was made that way and
rebuilt the top in the scratch build folder. The top's layout there was then copied back from the
signed copy, and all 35 content stamps of the three levels were checked equal to their inputs
before the figures above were taken.
