Worst setup paths of the 900 MHz grade
======================================

This record is written by ``make g900-paths``, which runs ``scripts/worst_path.tcl`` on each
level; change the script rather than this file. Each level is timed from its routed netlist and
the parasitics that the flow extracts, at SS in the functional mode, with the level's own SDC and
propagated clocks, as sign-off times it. Sign-off extracts its own parasitics, so its slack
differs by some ps (see the whole sign-off runs record). Each excerpt shows the first and last
8 lines of the data path.

===============  ==========================  =================  ===========
level            script                      layouts of commit  slack (ps)
===============  ==========================  =================  ===========
``kdt_tile``     ``scripts/worst_path.tcl``  ``ddac3a0``        +5.6
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``ddac3a0``        +21.1
``kdt_top``      ``scripts/worst_path.tcl``  ``ddac3a0``        +19.3
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.u_distance.low_low_q[17]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
   * - end point
     - ``u_search.u_distance.point_distance[32]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 31 cells after the start point: 7 MAJx2, 7 MAJIxp5, 5 FAx1, 3 AOI21xp5, 9 others
   * - data arrival
     - 1359.6 ps
   * - required time
     - 1365.2 ps
   * - slack
     - +5.6 ps
   * - clock arrival
     - 357.4 ps at the start point, 311.5 ps at the end point, common path credit 14.8 ps
   * - data path
     - 1002.2 ps: 85.7 ps at the start point, 913.8 ps in cells, 2.7 ps in wires
   * - limited by
     - a chain of 31 logic levels, 913.8 ps of cell delay in the 1002.2 ps data path, with the end point's clock 45.9 ps ahead of the start point's (14.8 ps of it given back as common path credit)
   * - other groups
     - none

::

        3   85.7  443.1 ^ u_search.u_distance.low_low_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.2  443.3 ^ _40477_/B (FAx1_ASAP7_75t_L)
        2   83.2  526.5 v _40477_/SN (FAx1_ASAP7_75t_L)
             0.1  526.6 v _40478_/B (NAND2xp5_ASAP7_75t_L)
        2   40.1  566.6 ^ _40478_/Y (NAND2xp5_ASAP7_75t_L)
             0.2  566.8 ^ _40493_/A (FAx1_ASAP7_75t_L)
        2   25.8  592.6 v _40493_/CON (FAx1_ASAP7_75t_L)
             0.0  592.7 v _40497_/B3 (OA331x1_ASAP7_75t_L)
      ... 49 lines left out ...
             0.2 1298.2 v remap10326/A3 (AO31x2_ASAP7_75t_SL)
        3   24.7 1323.0 v remap10326/Y (AO31x2_ASAP7_75t_SL)
             0.1 1323.1 v remap10329/A2 (AO21x1_ASAP7_75t_SL)
        2   22.3 1345.4 v remap10329/Y (AO21x1_ASAP7_75t_SL)
             0.0 1345.5 v _40833_/B (AOI21xp5_ASAP7_75t_SL)
        1   14.1 1359.6 ^ _40833_/Y (AOI21xp5_ASAP7_75t_SL)
             0.0 1359.6 ^ u_search.u_distance.point_distance[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1359.6   data arrival time

kdt_rebuild
-----------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_merge.width[0]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_SL)
   * - end point
     - ``u_merge.remain_b[0]$_SDFFE_PP0P_/D``
   * - path group
     - clk_core
   * - stages
     - 24 cells after the start point: 10 FAx1, 3 INVx1, 3 INVxp67, 1 OR2x2, 7 others
   * - data arrival
     - 1316.1 ps
   * - required time
     - 1337.2 ps
   * - slack
     - +21.1 ps
   * - clock arrival
     - 301.4 ps at the start point, 256.1 ps at the end point, common path credit 33.0 ps
   * - data path
     - 1014.7 ps: 50.8 ps at the start point, 960.5 ps in cells, 3.1 ps in wires
   * - limited by
     - a chain of 24 logic levels, 960.5 ps of cell delay in the 1014.7 ps data path, with the end point's clock 45.3 ps ahead of the start point's (33.0 ps of it given back as common path credit)
   * - other groups
     - none

::

        2   50.8  352.2 v u_merge.width[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
             0.0  352.2 v _15938_/A (INVx1_ASAP7_75t_SL)
        5   20.0  372.2 ^ _15938_/Y (INVx1_ASAP7_75t_SL)
             0.2  372.4 ^ _15952_/A (INVxp67_ASAP7_75t_SL)
        2   12.4  384.8 v _15952_/Y (INVxp67_ASAP7_75t_SL)
             0.0  384.9 v _15927_/A (OR2x2_ASAP7_75t_L)
        2   33.1  418.0 v _15927_/Y (OR2x2_ASAP7_75t_L)
             0.2  418.2 v _15928_/CI (FAx1_ASAP7_75t_L)
      ... 35 lines left out ...
             0.1 1225.4 ^ _19256_/A2 (AO332x1_ASAP7_75t_SL)
        1   44.5 1269.9 ^ _19256_/Y (AO332x1_ASAP7_75t_SL)
             0.1 1270.0 ^ _19257_/B2 (AO221x1_ASAP7_75t_SL)
        1   22.9 1292.9 ^ _19257_/Y (AO221x1_ASAP7_75t_SL)
             0.0 1292.9 ^ _19258_/B2 (AO32x1_ASAP7_75t_SL)
        1   23.1 1316.0 ^ _19258_/Y (AO32x1_ASAP7_75t_SL)
             0.1 1316.1 ^ u_merge.remain_b[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                 1316.1   data arrival time

kdt_top
-------

.. list-table::
   :widths: 1 3

   * - start point
     - ``scan_in[1]`` (port)
   * - end point
     - ``u_tile0/scan_in[1]``
   * - path group
     - clk_core
   * - stages
     - 9 cells after the start point: 8 INVx8, 1 BUFx6f
   * - data arrival
     - 1322.3 ps
   * - required time
     - 1341.6 ps
   * - slack
     - +19.3 ps
   * - clock arrival
     - 623.3 ps at the reference register, 211.4 ps at the end point, common path credit 0.0 ps
   * - data path
     - 199.0 ps: 12.4 ps at the start point, 142.7 ps in cells, 43.9 ps in wires
   * - limited by
     - the input budget: data leaves the port 500.0 ps after the reference register's clock, with the end point's clock 411.9 ps ahead of the reference register's
   * - other groups
     - asynchronous +1002.0 ps, path delay +916.5 ps, clk_fe +277.5 ps

::

           500.0 1123.3 ^ input external delay
        1   12.4 1135.8 ^ scan_in[1] (in)
             1.0 1136.8 ^ rebuffer68/A (BUFx6f_ASAP7_75t_L)
        1   29.4 1166.2 ^ rebuffer68/Y (BUFx6f_ASAP7_75t_L)
             5.2 1171.4 ^ rebuffer7942/A (INVx8_ASAP7_75t_L)
        1   12.6 1184.0 v rebuffer7942/Y (INVx8_ASAP7_75t_L)
             3.5 1187.4 v rebuffer7943/A (INVx8_ASAP7_75t_L)
        1   13.9 1201.4 ^ rebuffer7943/Y (INVx8_ASAP7_75t_L)
      ... 6 lines left out ...
             5.4 1265.5 v rebuffer7947/A (INVx8_ASAP7_75t_L)
        1   19.0 1284.5 ^ rebuffer7947/Y (INVx8_ASAP7_75t_L)
             6.5 1291.0 ^ rebuffer7948/A (INVx8_ASAP7_75t_SL)
        1   10.9 1301.9 v rebuffer7948/Y (INVx8_ASAP7_75t_SL)
             5.4 1307.3 v rebuffer7949/A (INVx8_ASAP7_75t_L)
        1   13.3 1320.6 ^ rebuffer7949/Y (INVx8_ASAP7_75t_L)
             1.8 1322.3 ^ u_tile0/scan_in[1] (kdt_tile)
                 1322.3   data arrival time

