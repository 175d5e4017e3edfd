Worst setup paths of the 900 MHz grade
======================================

This record is written by ``make paths``, which runs ``scripts/worst_path.tcl`` on each
level; change the script rather than this file. Each level is timed from its routed netlist and
the parasitics that the flow extracts, at SS in the functional mode, with the level's own SDC and
propagated clocks, as sign-off times it. Sign-off extracts its own parasitics, so its slack
differs by some ps (see the whole sign-off runs record). Each excerpt shows the first and last
8 lines of the data path.

===============  ==========================  =================  ===========
level            script                      layouts of commit  slack (ps)
===============  ==========================  =================  ===========
``kdt_tile``     ``scripts/worst_path.tcl``  ``9a051ec``        +31.8
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``9a051ec``        +35.7
``kdt_top``      ``scripts/worst_path.tcl``  ``9a051ec``        +26.7
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.u_distance.low_low_q[33]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
   * - end point
     - ``u_search.u_distance.point_distance[32]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 31 cells after the start point: 10 FAx1, 4 MAJx2, 4 AOI21xp5, 3 AO21x1, 10 others
   * - data arrival
     - 1310.2 ps
   * - required time
     - 1342.0 ps
   * - slack
     - +31.8 ps
   * - clock arrival
     - 340.2 ps at the start point, 288.9 ps at the end point, common path credit 14.6 ps
   * - data path
     - 970.0 ps: 86.1 ps at the start point, 881.3 ps in cells, 2.8 ps in wires
   * - limited by
     - a chain of 31 logic levels, 881.3 ps of cell delay in the 970.0 ps data path, with the end point's clock 51.3 ps ahead of the start point's (14.6 ps of it given back as common path credit)
   * - other groups
     - none

::

        3   86.1  426.3 ^ u_search.u_distance.low_low_q[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.2  426.5 ^ _40457_/B (FAx1_ASAP7_75t_SL)
        2   70.6  497.1 v _40457_/SN (FAx1_ASAP7_75t_SL)
             0.1  497.2 v _40459_/B (NAND2xp5_ASAP7_75t_SL)
        2   33.5  530.7 ^ _40459_/Y (NAND2xp5_ASAP7_75t_SL)
             0.1  530.8 ^ _40464_/A (FAx1_ASAP7_75t_L)
        2   26.7  557.5 v _40464_/CON (FAx1_ASAP7_75t_L)
             0.1  557.6 v remap6675/C (AO221x1_ASAP7_75t_SL)
      ... 49 lines left out ...
             0.1 1258.1 ^ _40889_/A1 (AO21x1_ASAP7_75t_SL)
        2   21.6 1279.8 ^ _40889_/Y (AO21x1_ASAP7_75t_SL)
             0.1 1279.9 ^ _40893_/A2 (AOI21xp5_ASAP7_75t_SL)
        2   13.9 1293.8 v _40893_/Y (AOI21xp5_ASAP7_75t_SL)
             0.1 1293.9 v _40894_/B (AOI21xp5_ASAP7_75t_SL)
        1   16.3 1310.1 ^ _40894_/Y (AOI21xp5_ASAP7_75t_SL)
             0.0 1310.2 ^ u_search.u_distance.point_distance[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1310.2   data arrival time

kdt_rebuild
-----------

.. list-table::
   :widths: 1 3

   * - start point
     - ``rst_core_n`` (port)
   * - end point
     - ``u_merge.remain_b[9]$_SDFFE_PP0P_/D``
   * - path group
     - clk_core
   * - stages
     - 9 cells after the start point: 2 INVx6, 2 AND2x2, 1 BUFx6f, 1 AND2x6, 3 others
   * - data arrival
     - 1269.0 ps
   * - required time
     - 1304.7 ps
   * - slack
     - +35.7 ps
   * - clock arrival
     - 287.3 ps at the reference register, 252.6 ps at the end point, common path credit 0.0 ps
   * - data path
     - 314.7 ps: 18.8 ps at the start point, 281.9 ps in cells, 13.7 ps in wires
   * - limited by
     - the input budget: data leaves the port 667.0 ps after the reference register's clock, with the end point's clock 34.7 ps ahead of the reference register's
   * - other groups
     - none

::

           667.0  954.3 v input external delay
        1   18.8  973.2 v rst_core_n (in)
             1.7  974.9 v input1625/A (BUFx6f_ASAP7_75t_SL)
        2   27.4 1002.3 v input1625/Y (BUFx6f_ASAP7_75t_SL)
             4.6 1006.9 v rebuffer1/A (INVx6_ASAP7_75t_SL)
        1   11.9 1018.7 ^ rebuffer1/Y (INVx6_ASAP7_75t_SL)
             2.3 1021.0 ^ rebuffer3/A (INVx6_ASAP7_75t_SL)
        5    9.6 1030.6 v rebuffer3/Y (INVx6_ASAP7_75t_SL)
      ... 6 lines left out ...
             0.7 1144.6 v _19309_/B1 (AO32x1_ASAP7_75t_SL)
        1   32.3 1177.0 v _19309_/Y (AO32x1_ASAP7_75t_SL)
             0.0 1177.0 v _19310_/C (AO221x1_ASAP7_75t_SL)
        3   34.3 1211.3 v _19310_/Y (AO221x1_ASAP7_75t_SL)
             0.1 1211.4 v _19312_/A1 (OA332x1_ASAP7_75t_L)
        1   57.5 1268.9 v _19312_/Y (OA332x1_ASAP7_75t_L)
             0.0 1269.0 v u_merge.remain_b[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                 1269.0   data arrival time

kdt_top
-------

.. list-table::
   :widths: 1 3

   * - start point
     - ``g_route[2].u_route.offset_x1[4]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
   * - end point
     - ``g_route[2].u_route.high_x2[28]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 24 cells after the start point: 9 FAx1, 3 INVx1, 3 MAJx2, 2 HB1xp67, 7 others
   * - data arrival
     - 1655.7 ps
   * - required time
     - 1682.5 ps
   * - slack
     - +26.7 ps
   * - clock arrival
     - 699.2 ps at the start point, 608.1 ps at the end point, common path credit 34.3 ps
   * - data path
     - 956.5 ps: 103.3 ps at the start point, 850.0 ps in cells, 3.2 ps in wires
   * - limited by
     - a chain of 24 logic levels, 850.0 ps of cell delay in the 956.5 ps data path, with the end point's clock 91.1 ps ahead of the start point's (34.3 ps of it given back as common path credit)
   * - other groups
     - asynchronous +1021.1 ps, path delay +937.0 ps, clk_fe +268.1 ps

::

       10  103.3  802.5 ^ g_route[2].u_route.offset_x1[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.2  802.7 ^ hold11774/A (HB1xp67_ASAP7_75t_R)
        1   50.6  853.3 ^ hold11774/Y (HB1xp67_ASAP7_75t_R)
             0.0  853.3 ^ _28123_/A (INVx1_ASAP7_75t_SL)
       11   32.4  885.7 v _28123_/Y (INVx1_ASAP7_75t_SL)
             1.2  886.9 v _30834_/A (AND2x2_ASAP7_75t_L)
        1   38.8  925.7 v _30834_/Y (AND2x2_ASAP7_75t_L)
             0.1  925.8 v _30835_/CI (FAx1_ASAP7_75t_R)
      ... 36 lines left out ...
             0.2 1580.0 v _30948_/CI (FAx1_ASAP7_75t_SL)
        1   22.3 1602.3 ^ _30948_/CON (FAx1_ASAP7_75t_SL)
             0.0 1602.3 ^ _30952_/A2 (OA21x2_ASAP7_75t_SL)
        1   25.0 1627.3 ^ _30952_/Y (OA21x2_ASAP7_75t_SL)
             0.0 1627.4 ^ hold13687/A (HB1xp67_ASAP7_75t_R)
        1   28.3 1655.7 ^ hold13687/Y (HB1xp67_ASAP7_75t_R)
             0.0 1655.7 ^ g_route[2].u_route.high_x2[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1655.7   data arrival time

