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
``kdt_tile``     ``scripts/worst_path.tcl``  ``ddac3a0``        +42.9
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``ddac3a0``        +94.6
``kdt_top``      ``scripts/worst_path.tcl``  ``ddac3a0``        +80.6
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.u_distance.low_low_q[34]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L)
   * - end point
     - ``u_search.u_distance.point_distance[32]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 32 cells after the start point: 15 FAx1, 5 AO21x1, 3 MAJIxp5, 2 MAJx2, 7 others
   * - data arrival
     - 1485.8 ps
   * - required time
     - 1528.6 ps
   * - slack
     - +42.9 ps
   * - clock arrival
     - 356.6 ps at the start point, 307.8 ps at the end point, common path credit 39.0 ps
   * - data path
     - 1129.2 ps: 83.0 ps at the start point, 1043.0 ps in cells, 3.5 ps in wires
   * - limited by
     - a chain of 32 logic levels, 1043.0 ps of cell delay in the 1129.2 ps data path, with the end point's clock 48.8 ps ahead of the start point's (39.0 ps of it given back as common path credit)
   * - other groups
     - none

::

        3   83.0  439.5 ^ u_search.u_distance.low_low_q[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             0.2  439.7 ^ _38952_/B (FAx1_ASAP7_75t_L)
        1   78.2  517.8 v _38952_/SN (FAx1_ASAP7_75t_L)
             0.1  518.0 v _38953_/CI (FAx1_ASAP7_75t_SL)
        1   44.6  562.6 ^ _38953_/CON (FAx1_ASAP7_75t_SL)
             0.2  562.8 ^ _38958_/A (FAx1_ASAP7_75t_SL)
        1   28.2  590.9 v _38958_/CON (FAx1_ASAP7_75t_SL)
             0.1  591.0 v _38960_/A (FAx1_ASAP7_75t_SL)
      ... 51 lines left out ...
             0.0 1418.1 v _39222_/A1 (OA21x2_ASAP7_75t_SL)
        2   23.8 1441.9 v _39222_/Y (OA21x2_ASAP7_75t_SL)
             0.1 1442.0 v _39223_/C (AO331x1_ASAP7_75t_SL)
        1   34.3 1476.3 v _39223_/Y (AO331x1_ASAP7_75t_SL)
             0.0 1476.3 v _39224_/A (INVx1_ASAP7_75t_SL)
        1    9.4 1485.7 ^ _39224_/Y (INVx1_ASAP7_75t_SL)
             0.0 1485.8 ^ u_search.u_distance.point_distance[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1485.8   data arrival time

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
     - ``scan_in[55]`` (port)
   * - end point
     - ``u_tile3/scan_in[1]``
   * - path group
     - clk_core
   * - stages
     - 4 cells after the start point: 2 INVx2, 1 HB1xp67, 1 BUFx2
   * - data arrival
     - 1432.1 ps
   * - required time
     - 1512.7 ps
   * - slack
     - +80.6 ps
   * - clock arrival
     - 645.3 ps at the reference register, 212.8 ps at the end point, common path credit 0.0 ps
   * - data path
     - 226.8 ps: 26.5 ps at the start point, 165.9 ps in cells, 34.4 ps in wires
   * - limited by
     - the input budget: data leaves the port 560.0 ps after the reference register's clock, with the end point's clock 432.5 ps ahead of the reference register's
   * - other groups
     - asynchronous +1137.7 ps, path delay +1069.9 ps, clk_fe +252.7 ps

::

           560.0 1205.3 ^ input external delay
        1   26.5 1231.8 ^ scan_in[55] (in)
             2.9 1234.6 ^ rebuffer150/A (HB1xp67_ASAP7_75t_SL)
        1   29.3 1264.0 ^ rebuffer150/Y (HB1xp67_ASAP7_75t_SL)
             0.0 1264.0 ^ rebuffer8085/A (INVx2_ASAP7_75t_SL)
        1   34.7 1298.8 v rebuffer8085/Y (INVx2_ASAP7_75t_SL)
             9.9 1308.6 v rebuffer152/A (BUFx2_ASAP7_75t_SL)
        1   52.9 1361.6 v rebuffer152/Y (BUFx2_ASAP7_75t_SL)
            11.4 1372.9 v rebuffer8086/A (INVx2_ASAP7_75t_SL)
        1   49.0 1421.9 ^ rebuffer8086/Y (INVx2_ASAP7_75t_SL)
            10.2 1432.1 ^ u_tile3/scan_in[1] (kdt_tile)
                 1432.1   data arrival time

