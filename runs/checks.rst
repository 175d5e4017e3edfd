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
four-state reset check           reset of ``u_ready`` or of ``q_ready`` removed   fails on one unknown cycle at edge 4
four-state reset check           simulator missing, netlist missing, time-out    fails (exit 2, 2 and 1)
===============================  ==============================================  ===========================================

The supply case ran the placement checks alone on the tile's database of commit ``f530cb5``,
with the timing part left out, since it needs the constraints session of the flow.
