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
``kdt_tile``     ``scripts/worst_path.tcl``  ``e26ffe7``        +22.7
``kdt_rebuild``  ``scripts/worst_path.tcl``  ``e26ffe7``        +94.6
``kdt_top``      ``scripts/worst_path.tcl``  ``e26ffe7``        +30.5
===============  ==========================  =================  ===========

kdt_tile
--------

.. list-table::
   :widths: 1 3

   * - start point
     - ``u_search.ring[2][587]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_L)
   * - end point
     - ``u_search.u_distance.high_low_q[31]$_DFF_P_/D``
   * - path group
     - clk_core
   * - stages
     - 29 cells after the start point: 5 FAx1, 4 MAJx2, 3 OR2x2, 2 INVx1, 15 others
   * - data arrival
     - 1459.5 ps
   * - required time
     - 1482.2 ps
   * - slack
     - +22.7 ps
   * - clock arrival
     - 336.7 ps at the start point, 284.1 ps at the end point, common path credit 21.0 ps
   * - data path
     - 1122.8 ps: 62.3 ps at the start point, 1053.8 ps in cells, 6.7 ps in wires
   * - limited by
     - a chain of 29 logic levels, 1053.8 ps of cell delay in the 1122.8 ps data path, with the end point's clock 52.6 ps ahead of the start point's (21.0 ps of it given back as common path credit)
   * - other groups
     - none

::

        1   62.3  399.0 v u_search.ring[2][587]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             0.0  399.0 v _40075_/A (INVx1_ASAP7_75t_SL)
        5   25.0  424.0 ^ _40075_/Y (INVx1_ASAP7_75t_SL)
             0.3  424.3 ^ _40445_/A (OR2x2_ASAP7_75t_L)
        3   35.7  460.0 ^ _40445_/Y (OR2x2_ASAP7_75t_L)
             0.3  460.3 ^ _40470_/A (MAJx2_ASAP7_75t_L)
        2   30.2  490.5 ^ _40470_/Y (MAJx2_ASAP7_75t_L)
             0.1  490.6 ^ _40472_/B1 (AO22x1_ASAP7_75t_SL)
      ... 45 lines left out ...
             0.1 1368.4 ^ _41955_/A2 (AOI21xp5_ASAP7_75t_SL)
        2   21.2 1389.6 v _41955_/Y (AOI21xp5_ASAP7_75t_SL)
             0.1 1389.7 v _41962_/CI (FAx1_ASAP7_75t_L)
        1   35.0 1424.7 ^ _41962_/CON (FAx1_ASAP7_75t_L)
             0.0 1424.7 ^ _41964_/B (XOR2xp5_ASAP7_75t_L)
        1   34.7 1459.5 ^ _41964_/Y (XOR2xp5_ASAP7_75t_L)
             0.0 1459.5 ^ u_search.u_distance.high_low_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 1459.5   data arrival time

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
     - ``scan_in[3]`` (port)
   * - end point
     - ``u_tile0/scan_in[3]``
   * - path group
     - clk_core
   * - stages
     - 4 cells after the start point: 3 BUFx12f, 1 BUFx6f
   * - data arrival
     - 1506.2 ps
   * - required time
     - 1536.6 ps
   * - slack
     - +30.5 ps
   * - clock arrival
     - 706.1 ps at the reference register, 267.2 ps at the end point, common path credit 0.0 ps
   * - data path
     - 240.1 ps: 9.5 ps at the start point, 123.2 ps in cells, 107.3 ps in wires
   * - limited by
     - the input budget: data leaves the port 560.0 ps after the reference register's clock, with the end point's clock 438.9 ps ahead of the reference register's
   * - other groups
     - asynchronous +1087.7 ps, path delay +1063.4 ps, clk_fe +303.0 ps

::

           560.0 1266.1 v input external delay
        1    9.5 1275.6 v scan_in[3] (in)
             0.8 1276.4 v rebuffer114/A (BUFx6f_ASAP7_75t_SL)
        1   22.8 1299.1 v rebuffer114/Y (BUFx6f_ASAP7_75t_SL)
             9.4 1308.5 v rebuffer116/A (BUFx12f_ASAP7_75t_SL)
        1   24.5 1333.0 v rebuffer116/Y (BUFx12f_ASAP7_75t_SL)
            11.7 1344.8 v rebuffer115/A (BUFx12f_ASAP7_75t_SL)
        1   26.7 1371.5 v rebuffer115/Y (BUFx12f_ASAP7_75t_SL)
            81.6 1453.1 v rebuffer4444/A (BUFx12f_ASAP7_75t_SL)
        1   49.2 1502.4 v rebuffer4444/Y (BUFx12f_ASAP7_75t_SL)
             3.8 1506.2 v u_tile0/scan_in[3] (kdt_tile)
                 1506.2   data arrival time

