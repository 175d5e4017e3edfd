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
``kdt_tile``     ``scripts/worst_path.tcl``  ``482af29``        +44.4
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``482af29``        +94.6
``kdt_top``      ``scripts/worst_path.tcl``  ``482af29``        +118.9
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.u_distance.low_low_q[33]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_SL)
   * - end point
     - ``u_search.u_distance.point_distance[31]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 35 cells after the start point: 22 FAx1, 3 MAJx2, 3 INVx1, 1 NOR2xp33, 6 others
   * - data arrival
     - 1464.3 ps
   * - required time
     - 1508.6 ps
   * - slack
     - +44.4 ps
   * - clock arrival
     - 342.9 ps at the start point, 294.4 ps at the end point, common path credit 37.7 ps
   * - data path
     - 1121.4 ps: 63.0 ps at the start point, 1054.7 ps in cells, 3.1 ps in wires
   * - limited by
     - a chain of 35 logic levels, 1054.7 ps of cell delay in the 1121.4 ps data path, with the end point's clock 48.5 ps ahead of the start point's (37.7 ps of it given back as common path credit)
   * - other groups
     - none

::

        5   63.0  406.0 ^ u_search.u_distance.low_low_q[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
             0.2  406.2 ^ _38263_/A (NOR2xp33_ASAP7_75t_SL)
        2   44.3  450.5 v _38263_/Y (NOR2xp33_ASAP7_75t_SL)
             0.1  450.6 v _38264_/B (AO21x1_ASAP7_75t_SL)
        1   36.0  486.5 v _38264_/Y (AO21x1_ASAP7_75t_SL)
             0.0  486.6 v _38265_/A (FAx1_ASAP7_75t_SL)
        1   32.7  519.2 ^ _38265_/CON (FAx1_ASAP7_75t_SL)
             0.1  519.4 ^ _38267_/A (FAx1_ASAP7_75t_SL)
      ... 57 lines left out ...
             0.0 1378.1 ^ _38528_/A (MAJx2_ASAP7_75t_SL)
        2   30.4 1408.5 ^ _38528_/Y (MAJx2_ASAP7_75t_SL)
             0.1 1408.6 ^ _38536_/A (MAJx2_ASAP7_75t_SL)
        3   26.2 1434.8 ^ _38536_/Y (MAJx2_ASAP7_75t_SL)
             0.1 1435.0 ^ remap6833/B (XNOR2xp5_ASAP7_75t_R)
        1   29.3 1464.2 ^ remap6833/Y (XNOR2xp5_ASAP7_75t_R)
             0.0 1464.3 ^ u_search.u_distance.point_distance[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1464.3   data arrival time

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
     - ``g_route[2].u_route.fifth_low2[14]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_R)
   * - end point
     - ``g_route[2].u_route.near_xy3$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 14 cells after the start point: 3 INVxp33, 3 FAx1, 2 AND4x1, 1 NOR2xp33, 5 others
   * - data arrival
     - 1708.2 ps
   * - required time
     - 1827.1 ps
   * - slack
     - +118.9 ps
   * - clock arrival
     - 674.3 ps at the start point, 588.2 ps at the end point, common path credit 60.1 ps
   * - data path
     - 1033.9 ps: 92.9 ps at the start point, 939.6 ps in cells, 1.5 ps in wires
   * - limited by
     - a chain of 14 logic levels, 939.6 ps of cell delay in the 1033.9 ps data path, with the end point's clock 86.1 ps ahead of the start point's (60.1 ps of it given back as common path credit)
   * - other groups
     - asynchronous +1148.4 ps, path delay +1075.7 ps, clk_fe +355.5 ps

::

        2   92.9  767.3 v g_route[2].u_route.fifth_low2[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
             0.0  767.3 v _33605_/A (INVxp33_ASAP7_75t_R)
        2   77.9  845.2 ^ _33605_/Y (INVxp33_ASAP7_75t_R)
             0.2  845.4 ^ _33606_/CI (FAx1_ASAP7_75t_R)
        3  168.7 1014.1 v _33606_/SN (FAx1_ASAP7_75t_R)
             0.2 1014.2 v _33607_/CI (FAx1_ASAP7_75t_R)
        1  130.3 1144.5 v _33607_/SN (FAx1_ASAP7_75t_R)
             0.1 1144.6 v _33608_/A (FAx1_ASAP7_75t_R)
      ... 15 lines left out ...
             0.3 1610.2 v _33690_/A (INVxp33_ASAP7_75t_L)
        1   24.0 1634.2 ^ _33690_/Y (INVxp33_ASAP7_75t_L)
             0.0 1634.2 ^ _33787_/A2 (OA21x2_ASAP7_75t_R)
        1   36.7 1670.9 ^ _33787_/Y (OA21x2_ASAP7_75t_R)
             0.1 1671.0 ^ _33803_/B2 (OA33x2_ASAP7_75t_R)
        1   37.1 1708.1 ^ _33803_/Y (OA33x2_ASAP7_75t_R)
             0.1 1708.2 ^ g_route[2].u_route.near_xy3$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                 1708.2   data arrival time

