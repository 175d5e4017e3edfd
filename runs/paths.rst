Worst setup paths
=================

This record is written by ``make paths``, which runs ``scripts/worst_path.tcl`` on each
level; change the script rather than this file. Each level is timed from its routed netlist and
the parasitics that the flow extracts, at SS in the functional mode, with the level's own SDC and
propagated clocks, as sign-off times it. Sign-off extracts its own parasitics, so its slack
differs by some ps (see the whole sign-off runs record). Each excerpt shows the first and last
8 lines of the data path.

===============  ==========================  =================  ===========
level            script                      layouts of commit  slack (ps)
===============  ==========================  =================  ===========
``kdt_tile``     ``scripts/worst_path.tcl``  ``07190eb``        +24.6
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``07190eb``        +94.6
``kdt_top``      ``scripts/worst_path.tcl``  ``07190eb``        +70.1
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.ring[2][604]$_DFFE_PP_/QN`` (SDFHx2_ASAP7_75t_SL)
   * - end point
     - ``u_search.u_distance.high_low_q[47]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 30 cells after the start point: 9 MAJx2, 5 FAx1, 2 NAND2xp5, 2 OR2x2, 12 others
   * - data arrival
     - 1490.5 ps
   * - required time
     - 1515.1 ps
   * - slack
     - +24.6 ps
   * - clock arrival
     - 367.2 ps at the start point, 321.2 ps at the end point, common path credit 16.1 ps
   * - data path
     - 1123.3 ps: 69.3 ps at the start point, 1048.5 ps in cells, 5.6 ps in wires
   * - limited by
     - a chain of 30 logic levels, 1048.5 ps of cell delay in the 1123.3 ps data path, with the end point's clock 46.0 ps ahead of the start point's (16.1 ps of it given back as common path credit)
   * - other groups
     - none

::

        6   69.3  436.5 v u_search.ring[2][604]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
             0.2  436.7 v _38301_/A (INVx2_ASAP7_75t_SL)
        8   28.0  464.6 ^ _38301_/Y (INVx2_ASAP7_75t_SL)
             0.4  465.1 ^ _38733_/C (MAJx2_ASAP7_75t_SL)
        2   29.9  495.0 ^ _38733_/Y (MAJx2_ASAP7_75t_SL)
             0.5  495.4 ^ _38736_/C (MAJx2_ASAP7_75t_SL)
        1   22.5  518.0 ^ _38736_/Y (MAJx2_ASAP7_75t_SL)
             0.1  518.1 ^ _38737_/A (MAJx2_ASAP7_75t_SL)
      ... 48 lines left out ...
             0.2 1401.5 v _40205_/A (MAJx2_ASAP7_75t_L)
        2   36.6 1438.2 v _40205_/Y (MAJx2_ASAP7_75t_L)
             0.2 1438.3 v remap7622/A (MAJIxp5_ASAP7_75t_L)
        1   26.0 1464.3 ^ remap7622/Y (MAJIxp5_ASAP7_75t_L)
             0.1 1464.4 ^ remap7623/B (XOR2xp5_ASAP7_75t_SL)
        1   26.0 1490.5 ^ remap7623/Y (XOR2xp5_ASAP7_75t_SL)
             0.1 1490.5 ^ u_search.u_distance.high_low_q[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1490.5   data arrival time

kdt_rebuild
-----------

.. list-table::
   :widths: 1 3

   * - start point
     - ``rst_core_n`` (port)
   * - end point
     - ``u_clock_gate.u_icg/ENA``
   * - path group
     - clk_core
   * - stages
     - 5 cells after the start point: 1 BUFx6f, 1 INVx4, 1 INVx5, 1 AND4x1, 1 others
   * - data arrival
     - 1166.4 ps
   * - required time
     - 1261.0 ps
   * - slack
     - +94.6 ps
   * - clock arrival
     - 301.9 ps at the reference register, 84.4 ps at the end point, common path credit 0.0 ps
   * - data path
     - 114.5 ps: 4.9 ps at the start point, 96.2 ps in cells, 13.3 ps in wires
   * - limited by
     - the input budget: data leaves the port 750.0 ps after the reference register's clock, with the end point's clock 217.5 ps ahead of the reference register's
   * - other groups
     - none

::

           750.0 1051.9 ^ input external delay
        1    4.9 1056.9 ^ rst_core_n (in)
             0.1 1057.0 ^ input1893/A (BUFx6f_ASAP7_75t_SL)
        2   21.2 1078.1 ^ input1893/Y (BUFx6f_ASAP7_75t_SL)
             2.9 1081.1 ^ _13752_/A (INVx4_ASAP7_75t_SL)
        1   12.0 1093.0 v _13752_/Y (INVx4_ASAP7_75t_SL)
             2.6 1095.7 v rebuffer733/A (INVx5_ASAP7_75t_SL)
        3   15.1 1110.8 ^ rebuffer733/Y (INVx5_ASAP7_75t_SL)
             5.6 1116.4 ^ _11592_/B (AND4x1_ASAP7_75t_SL)
        1   33.1 1149.5 ^ _11592_/Y (AND4x1_ASAP7_75t_SL)
             0.1 1149.6 ^ _11593_/A (INVx2_ASAP7_75t_SL)
        1   14.8 1164.4 v _11593_/Y (INVx2_ASAP7_75t_SL)
             2.0 1166.4 v u_clock_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
                 1166.4   data arrival time

kdt_top
-------

.. list-table::
   :widths: 1 3

   * - start point
     - ``g_route[3].u_route.offset_y1[6]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_R)
   * - end point
     - ``g_route[3].u_route.high_y2[28]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 25 cells after the start point: 14 FAx1, 5 INVx1, 2 INVxp67, 2 OR2x2, 2 others
   * - data arrival
     - 1777.2 ps
   * - required time
     - 1847.3 ps
   * - slack
     - +70.1 ps
   * - clock arrival
     - 686.6 ps at the start point, 599.1 ps at the end point, common path credit 56.5 ps
   * - data path
     - 1090.6 ps: 146.3 ps at the start point, 941.4 ps in cells, 2.4 ps in wires
   * - limited by
     - a chain of 25 logic levels, 941.4 ps of cell delay in the 1090.6 ps data path, with the end point's clock 87.5 ps ahead of the start point's (56.5 ps of it given back as common path credit)
   * - other groups
     - asynchronous +1137.7 ps, path delay +1039.2 ps, clk_fe +277.0 ps

::

       12  146.3  832.9 ^ g_route[3].u_route.offset_y1[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
             1.0  833.9 ^ _30211_/A (FAx1_ASAP7_75t_R)
        1  116.8  950.8 v _30211_/SN (FAx1_ASAP7_75t_R)
             0.1  950.8 v _30212_/CI (FAx1_ASAP7_75t_R)
        1   62.1 1013.0 ^ _30212_/CON (FAx1_ASAP7_75t_R)
             0.0 1013.0 ^ _30220_/CI (FAx1_ASAP7_75t_R)
        1   53.2 1066.2 v _30220_/CON (FAx1_ASAP7_75t_R)
             0.1 1066.3 v _30229_/CI (FAx1_ASAP7_75t_R)
      ... 38 lines left out ...
             0.1 1700.4 v _30349_/CI (FAx1_ASAP7_75t_L)
        2   38.6 1739.1 ^ _30349_/CON (FAx1_ASAP7_75t_L)
             0.0 1739.1 ^ _30350_/A (INVxp67_ASAP7_75t_SL)
        1   10.9 1750.0 v _30350_/Y (INVxp67_ASAP7_75t_SL)
             0.0 1750.1 v _30351_/A1 (AO32x1_ASAP7_75t_SL)
        1   27.1 1777.2 v _30351_/Y (AO32x1_ASAP7_75t_SL)
             0.0 1777.2 v g_route[3].u_route.high_y2[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1777.2   data arrival time

