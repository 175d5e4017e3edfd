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
``kdt_tile``     ``scripts/worst_path.tcl``  ``d58de26``        +12.4
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``d58de26``        +21.1
``kdt_top``      ``scripts/worst_path.tcl``  ``d58de26``        +20.1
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
     - 1329.3 ps
   * - required time
     - 1341.7 ps
   * - slack
     - +12.4 ps
   * - clock arrival
     - 340.2 ps at the start point, 288.6 ps at the end point, common path credit 14.6 ps
   * - data path
     - 989.1 ps: 85.6 ps at the start point, 900.5 ps in cells, 2.8 ps in wires
   * - limited by
     - a chain of 31 logic levels, 900.5 ps of cell delay in the 989.1 ps data path, with the end point's clock 51.6 ps ahead of the start point's (14.6 ps of it given back as common path credit)
   * - other groups
     - none

::

        3   85.6  425.8 ^ u_search.u_distance.low_low_q[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.2  426.0 ^ _40457_/B (FAx1_ASAP7_75t_L)
        2   82.5  508.6 v _40457_/SN (FAx1_ASAP7_75t_L)
             0.1  508.7 v _40459_/B (NAND2xp5_ASAP7_75t_L)
        2   39.8  548.4 ^ _40459_/Y (NAND2xp5_ASAP7_75t_L)
             0.1  548.5 ^ _40464_/A (FAx1_ASAP7_75t_L)
        2   27.2  575.8 v _40464_/CON (FAx1_ASAP7_75t_L)
             0.1  575.9 v remap6675/C (AO221x1_ASAP7_75t_SL)
      ... 49 lines left out ...
             0.1 1277.4 ^ _40889_/A1 (AO21x1_ASAP7_75t_SL)
        2   21.5 1298.9 ^ _40889_/Y (AO21x1_ASAP7_75t_SL)
             0.1 1299.0 ^ _40893_/A2 (AOI21xp5_ASAP7_75t_SL)
        2   13.9 1312.9 v _40893_/Y (AOI21xp5_ASAP7_75t_SL)
             0.1 1313.0 v _40894_/B (AOI21xp5_ASAP7_75t_SL)
        1   16.2 1329.2 ^ _40894_/Y (AOI21xp5_ASAP7_75t_SL)
             0.0 1329.3 ^ u_search.u_distance.point_distance[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1329.3   data arrival time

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
     - ``u_update_fifo.out_data[125]$_DFF_P_/QN`` (SDFHx2_ASAP7_75t_SL)
   * - end point
     - ``u_switch.pool_free[10]$_SDFF_PP1_/D``
   * - path group
     - clk_core
   * - stages
     - 29 cells after the start point: 4 INVx1, 2 AND2x2, 2 OA33x2, 2 OR2x2, 19 others
   * - data arrival
     - 1622.8 ps
   * - required time
     - 1642.9 ps
   * - slack
     - +20.1 ps
   * - clock arrival
     - 651.4 ps at the start point, 558.3 ps at the end point, common path credit 36.0 ps
   * - data path
     - 971.4 ps: 66.3 ps at the start point, 894.8 ps in cells, 10.2 ps in wires
   * - limited by
     - a chain of 29 logic levels, 894.8 ps of cell delay in the 971.4 ps data path, with the end point's clock 93.1 ps ahead of the start point's (36.0 ps of it given back as common path credit)
   * - other groups
     - asynchronous +967.4 ps, path delay +911.7 ps, clk_fe +251.8 ps

::

        5   66.3  717.6 v u_update_fifo.out_data[125]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
             1.0  718.6 v _22838_/A (INVx1_ASAP7_75t_SL)
        5   27.0  745.6 ^ _22838_/Y (INVx1_ASAP7_75t_SL)
             0.1  745.7 ^ _22841_/B (AND3x2_ASAP7_75t_SL)
        3   35.9  781.7 ^ _22841_/Y (AND3x2_ASAP7_75t_SL)
             0.7  782.4 ^ _26229_/B (AND4x1_ASAP7_75t_SL)
        1   30.9  813.2 ^ _26229_/Y (AND4x1_ASAP7_75t_SL)
             0.1  813.3 ^ _26231_/B (AND2x4_ASAP7_75t_SL)
      ... 46 lines left out ...
        2   44.1 1555.0 ^ _30223_/Y (XOR2xp5_ASAP7_75t_L)
             0.1 1555.1 ^ _30227_/CI (FAx1_ASAP7_75t_SL)
        2   23.9 1579.0 v _30227_/CON (FAx1_ASAP7_75t_SL)
        1   18.7 1597.7 ^ _30227_/SN (FAx1_ASAP7_75t_SL)
             0.0 1597.8 ^ _30228_/A (OR2x2_ASAP7_75t_SL)
        1   25.0 1622.8 ^ _30228_/Y (OR2x2_ASAP7_75t_SL)
             0.0 1622.8 ^ u_switch.pool_free[10]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
                 1622.8   data arrival time

