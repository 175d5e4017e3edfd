The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch
copy, to see it fail.

===============================  ==============================================  ===========================================
check                            bad input                                       outcome
===============================  ==============================================  ===========================================
floorplan check                  the tile's placed DEF with one SRAM turned      fails: "R270, not R0 or MY", pins blocked,
                                 to R270                                         west column not mirrored
floorplan check                  the top with 8 core chains of 920 flops         fails on every chain over 600 flops
placement checks                 a ``set_false_path`` that matches nothing       global placement stops
placement checks                 the top's constraints with the scan controls    global placement stops on 7,587
                                 bounded by a delay limit only                   unconstrained endpoints
placement checks                 a macro moved outside the core                  global placement stops
placement checks                 the tile after global placement with one        fails: "supply pin _33374_/VDD is
                                 cell's VDD pin disconnected                     unconnected"
four-state reset check           reset of ``r_valid`` removed, RTL and netlist   fails: r_valid is x from edge 4
four-state reset check           reset of ``u_ready`` or of ``q_ready``          fails on one unknown cycle at edge 4
                                 removed
four-state reset check           simulator missing, netlist missing, time-out    fails (exit 2, 2 and 1)
scan flush                       the rebuild's netlist with a clock gate's SE    fails: "SE from constant 0, not scan_en",
                                 tied to 0                                       no pattern on all six chains
scan flush                       one scan input tied to 0                        fails: "no scan paths after 37 flops"
scan flush                       one flop bypassed                               fails: pattern after 391 cycles, inverted
scan flush                       one flop clocked from ``rst_core_n``            fails: flops of two clocks in one chain
scan flush                       chain limit lowered to 300, netlist missing     fails: "392 flops, over 300", "missing"
targets                          the tile's DEF with an SRAM at R270, an         fails on macro orientation (both)
                                 unmirrored west-column SRAM
targets                          ``scan_in[0]`` and ``[1]`` swapped, a pin       fails on pin order, on pin side
                                 moved off the edge
targets                          every cell renamed to SLVT, DEF missing         fails on SLVT share (100%), cannot read
bump feed points                 one feed point moved by 0.1 um, a DEF without   fails: table differs, no M9 straps
                                 M9 straps
flat timing                      unknown corner, no Liberty, a missing SPEF      fails on each
flat timing                      a 1,200 ps clock in a copy of the constraints   fails: setup -23.3 ps
flat timing                      the tile's SPEF given to the rebuild's copy     fails: parasitics do not match the netlist
900 MHz grade's sources          a grade patch that changes the bench, one       fails: "changes files outside rtl/", "does
                                 that does not apply                             not apply" (``make grade-sources-bad``)
900 MHz grade's frozen check     the check of the box-delete revision, on        as for the revision's frozen check
                                 the same script
endpoints by unit (record)       release layouts missing                         fails: "missing ... final.v, final_SS.spef"
hold buffers (record)            the rebuild's DEF read as the tile              fails: "holds no design kdt_tile"
900 MHz grade's final            a copy of the rebuild's final netlist with one  fails: "not equal, a difference found",
equivalence (record)             AND2 gate made an OR2 gate                      a suspect gate next to the spoiled one
                                                                                 (``make g900-grade-equiv-bad``)
900 MHz grade's scan restitch   each level's clock tree stage with the first    refused: "18 chain heads and 17 chain
(layout hook)                    scan output of an own chain, the first scan     tails", "17 ... and 18", "... has no clock
                                 input of one, or a scan flop's clock pin taken  port" (tile; likewise rebuild and top);
                                 off; and unspoiled                              unspoiled, the hook runs through
                                                                                 (``make g900-grade-restitch-bad``)
===============================  ==============================================  ===========================================

The supply case ran the placement checks alone on the tile's database of commit ``f530cb5``,
with the timing part left out, since it needs the constraints session of the flow.

The scan-flush and targets cases run with ``make checks-bad`` on the final layouts of commit
``38f124b`` (about 70 s); the others were run by hand on the layouts of the same commit.

The 900 MHz grade's cases were run at commit ``bd6b5c2`` on the grade's layouts of that session.
The grade's frozen check runs ``scripts/frozen_layout.py``, whose bad-input run is the box-delete
revision's (``make box-frozen-bad``); it was not run again on the grade's layouts.

The scan restitch cases ran on the clock tree stages of the make signoff-900 build of ``52235b0``
(``make g900-grade-restitch-bad`` with ``RESTITCH_LEVEL`` of each level, a few seconds each).
Unspoiled, the hook joined none of the tile's 9,732, the rebuild's 2,353 and the top's 5,379 scan
inputs anew, as the script counts by each flop's SI net before and after: on its own output it
changes nothing. The script picks the port to spoil by its own walk from the port to a scan flop,
not by the hook's procedures, so that a fault in the hook's walks does not also pick the case. Its first
version took ``scan_out[0]`` and ``scan_in[0]`` at every level and failed at the top, whose bit 0
chain runs through a partition and is not the top's to stitch; it now takes the first port of a
chain of the level's own. Before this run, the hook's errors had been seen only on the faults of
the grade's runs 2 and 3 (``runs/grade900.rst``).

The final equivalence case ran on the rebuild's final netlist of the same build (12 s). Its first
version printed no verdict on a failing run, since the make's shell stops at the first failing
command; the verdict line now prints in both cases. The script reads the checker's exit status as
proven equal (0), not equal (1) or undecided (any other), and only the first passes.
