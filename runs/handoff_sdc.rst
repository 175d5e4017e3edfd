Stand-alone SDC and the output credit
=====================================

On the top's current layout (netlist SHA-256 prefix ``8ab87e6d966f``, the one in the exceptions
record) the stand-alone SDC of the functional mode at SS timed ``r_valid`` 27.2 ps short of the
project's constraints, and ``make handoff`` stopped there::

    handoff_sdc_check kdt_top func SS 1916 figures compared, largest gap -27.187 ps, tolerance 0.1 ps
    handoff_sdc_check kdt_top func SS FAIL setup to r_valid: 211.105 ps with the project's SDC, 183.918 ps alone, -27.187 ps apart

Cause
-----

The project's constraints count the output budget from the reference register
``u_query_queue.count[7]$_SDFF_PP0_`` (early arrival 588.90 ps at SS), and the timer gives each output
path credit for the clock path that its start point shares with that register. Two paths reach
``r_valid``, which is ``out_full & rst_n`` in the result port. Neither lies under an exception, since
the raw reset's false path to the outputs starts at the ports and this path starts at the
synchronizer's clock pin.

=======================================  ============  ===================  ======  ============  =========
start point                              clock at CLK  tree shared down to  credit  project's     alone, old
=======================================  ============  ===================  ======  ============  =========
``u_result_port.u_out.state[1]``         670.59 ps     ``clkbuf_4_1_0``     39.2    211.105       211.105
``u_core_reset.stage[2]``                672.28 ps     ``clkbuf_9_6__f``    71.7    216.465       183.918
=======================================  ============  ===================  ======  ============  =========

The generator took the credit of the worst path under the project's constraints (39.2 ps from the
state register) and wrote it into the port's one output delay. The reset synchronizer sits on the
reference register's own branch of the tree, so its path gets 32.5 ps more credit than that, and
with the smaller credit it became the worst path at 183.9 ps. The clock-to-clock and raw-reset
delay limits with ``-ignore_clock_latency`` play no part, because no path from one clock reaches an
output port of the other and the raw resets carry no input delay to convert.

Fix
---

The generator now measures each output's worst setup and hold slack twice, with the common path
credit and with it turned off (``sta_crpr_enabled``), and writes the difference as the port's
credit. For the setup of ``r_valid`` this is 211.105 less 144.718 ps, a credit of 66.387 ps, so its
delay goes from -3.1027 to -30.2897 ps. This keeps every port's worst slack exact, but one number per
port can't reproduce each start point's own credit, so a path to a port other than its worst can be
timed apart from the project's constraints by as much as the credits differ. The state register's
path now reads 238.292 ps alone and the synchronizer's 211.105 ps, against 211.105 and 216.465 ps.
A port with output delays for two clocks now stops the generator, which was seen to fail on a copy
of the top's constraints with a second clock on ``r_valid``.

Results
-------

Of the 1608 port delays of the top's functional SS file only that one changed by more than
0.001 ps, and no delay in the partitions' files moved by more than 0.0006 ps. Every file now agrees
with the project's constraints within 0.001 ps.

===========  ======  ==============  ========  ==============  =============
level        files   figures each    gap (ps)  setup, SS func  hold, FF func
===========  ======  ==============  ========  ==============  =============
kdt_tile     6       1561            0.001     +44.4           +12.5
kdt_rebuild  6       410             0.001     +94.6           +10.3
kdt_top      6       1916            0.001     +118.9          +12.7
===========  ======  ==============  ========  ==============  =============

``make handoff-sdc-bad`` still passes the good file and fails all seven damaged copies, and
``make handoff`` collected the views of every level. The layouts were not rebuilt for this run, so
the earlier layout on which the old generator passed was not timed again.
