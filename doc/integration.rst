Shortwing-KDT integration notes
===============================

Shortwing-KDT is delivered as one hard block, ``kdt_top``, with its two partitions
``kdt_tile`` (four instances) and ``kdt_rebuild`` already placed inside it. The chip connects
only to the top's pins on its south edge, its supply on M9 and its clocks and resets. The
behavior at the ports is defined in Shortwing-KDT interface, and the design in Shortwing-KDT
specification. Outline and pin figures below are the plan's until the first layout of the
top, and the LEF of the delivered revision is the reference for positions.

Outline and pins
----------------

The block is 497.28 x 310.80 um, a 1.6:1 rectangle, and routes signals up to M7. Every signal
pin is on the south edge. The west half carries the update port and the east half the query
and result ports, so the block can face the front end on one side and the estimator on the
other. Pins are in one row on M5.

.. table:: Pin groups on the south edge, west to east

   =====  ================================================  ==========================
   group  pins, in order                                    position
   =====  ================================================  ==========================
   1      ``scan_in`` and ``scan_out`` of chains 0 to 11    west end, below tile 0
          (tile 0), 48 to 53 (rebuild), 12 to 23 (tile 1)   and the rebuild
   2      ``rst_fe_n``, ``clk_fe``, ``scan_in[62]``,        packed in the last 40 um
          ``scan_out[62]``, ``u_valid``, ``u_ready``,       west of the centre
          ``u_data[0]`` to ``u_data[127]``
   3      ``clk_core``, ``rst_core_n``, ``scan_en``,        at the centre
          ``scan_mode``, ``scan_in`` and ``scan_out`` of
          chains 54 to 61
   4      ``q_valid``, ``q_ready``, ``q_data[0]`` to        from the centre eastward
          ``q_data[63]``, ``r_valid``, ``r_ready``,
          ``r_data[0]`` to ``r_data[415]``
   5      ``scan_in`` and ``scan_out`` of chains 24 to 35   east end, below tile 2
          (tile 2), 36 to 47 (tile 3)                       and tile 3
   =====  ================================================  ==========================

Groups 2 and 4 are meant to follow the pin order of the front end and of the estimator. We
have placed bit 0 westmost in every bus, and the chip team should confirm that order against
the facing blocks before the pins freeze at RTL freeze, since the box-delete revision keeps
every pin and its order as first closed. The scan pins are not timing-critical and fill the rest of the edge
near the logic they serve.

The partitions' pins stay inside the block. For reference, each tile has one row of link pins
in the middle of its south edge, and the rebuild has its link pins on its east edge.

Timing at the pins
------------------

=======================  ==========  ===========================================
ports                    clock       budget for the logic outside
=======================  ==========  ===========================================
``q_valid``, ``q_data``  clk_core    input delay 560 ps
``q_ready``              clk_core    output delay 625 ps
``r_ready``              clk_core    input delay 560 ps
``r_valid``, ``r_data``  clk_core    output delay 625 ps
``u_valid``, ``u_data``  clk_fe      input delay 800 ps
``u_ready``              clk_fe      output delay 1,000 ps
``rst_core_n``,          none        asynchronous, max delay 1.25 ns to the
``rst_fe_n``                         synchronizers
scan pins                shift       4 ns each way at 100 MHz
=======================  ==========  ===========================================

Every port is registered next to its pin inside the block. A port on ``clk_fe`` gets the
front end's clock at the block boundary, and the query and result ports get ``clk_core``
there.

Clocks
------

=============  ==========  ================================================================
clock          frequency   notes
=============  ==========  ================================================================
``clk_core``   800 MHz     every level, setup uncertainty 40 ps, hold 10 ps
``clk_fe``     500 MHz     asynchronous to ``clk_core``, setup uncertainty 60 ps, hold 10 ps
shift          100 MHz     both clock pins, with ``scan_en`` and ``scan_mode`` at 1
=============  ==========  ================================================================

The two functional clocks are asynchronous, and the only crossings between them are the
update FIFO's Gray-coded pointers and the reset synchronizers inside the block. The chip
needs no timing between them beyond the block's own constraints. ``clk_core`` enters at the
centre of the south edge and ``clk_fe`` among the update pins. The block's own clock trees
start at those pins, and the block's Liberty view gives their insertion delay.

Resets and sequencing
---------------------

Both resets are asynchronous and active low and may be asserted in any order. What each reset
alone does, and its minimum length with both clocks running, is given in Shortwing-KDT
interface, Reset. The chip must keep both clocks running while a reset is low, or the
synchronizers can't release.

After a reset is released, the block comes up in this order.

===================  ========================================================================
edge after release   event
===================  ========================================================================
3 on ``clk_core``    the top's core logic leaves reset, and ``q_ready`` may rise
5 on ``clk_core``    the partitions leave reset through the top's two-register pipeline
3 on ``clk_fe``      the update FIFO's write side leaves reset
a few ``clk_fe``     ``u_ready`` rises once both sides of the update FIFO are out of reset
edges later
===================  ========================================================================

No port takes a transfer while the logic behind it is in reset, so the chip may offer a query
or an update at any time and need only wait for the ready. A transfer may take place in the
first cycle after its ready rises. A reset of ``clk_fe`` alone drops the queued updates but
keeps the map, so the front end should resend the updates that it had not yet seen accepted.

Scan
----

The block is full scan with 63 chains, each of at most 600 flops and one clock domain.
``scan_in[k]`` and ``scan_out[k]`` belong to one chain each.

=========  ====================  ================
chains     level                 domain
=========  ====================  ================
0 to 11    ``u_tile0``           clk_core
12 to 23   ``u_tile1``           clk_core
24 to 35   ``u_tile2``           clk_core
36 to 47   ``u_tile3``           clk_core
48 to 53   ``u_rebuild``         clk_core
54 to 61   ``kdt_top``           clk_core
62         ``kdt_top``           clk_fe
=========  ====================  ================

The partitions' chains run straight from the top's pins to the partitions' pins, with no logic
in the top. ``scan_en`` shifts every chain and forces the clock gates open. ``scan_mode``
connects the reset pins straight to the synchronizer outputs, so the reset pins control the
reset of every flop during test. The reset synchronizers' own flops are not scanned. In
functional operation both ``scan_en`` and ``scan_mode`` must be tied to 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's nominal voltage, characterized
at 0.63 V for the slow corner. Its grid uses M8 and M9 and is fed at bump sites on a 50 um
pitch on M9. The chip's own grid should land on those sites and not along every strap.

The block meets its IR-drop limit of 3% per rail with 2% in the top's grid and 1% in each
partition, counted from the bump sites. Any drop in the chip's supply network above the bumps
comes on top of that. At the slow corner the block draws an estimated 207 mW, about 330 mA,
of which 182 mW is in its 63 SRAMs (Shortwing-KDT specification, Power and IR drop).

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The base revision and the box-delete
revision each ship a full set, with a check that no pin or macro moved between them.

==========  ==================================================  =========================
view        contents                                            levels
==========  ==================================================  =========================
GDS         merged layout with the SRAM and cell layouts        ``kdt_top``
LEF         abstract with pins, obstructions to M7 and the M9   ``kdt_top``, and each
            power pins                                          partition inside it
Liberty     timing at SS 0.63 V 100 C and at FF, from the       ``kdt_top``, partitions
            routed design
netlist     Verilog of the routed design, partitions as         every level
            instances
SPEF        extracted parasitics of the routed design           every level
SDC         constraints of the ``func`` and ``shift`` modes     every level
==========  ==================================================  =========================

The sign-off results of every level go with the views. Where a level is not signed off, the
README says so and lists the open items.
