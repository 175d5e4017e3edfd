Placement trial of the three levels
===================================

Each level was synthesized at the slow corner, floorplanned, scan-swapped, globally placed,
stitched and detail-placed, and timed at SS with 5% derates and ideal clocks (hold figures are
therefore before any clock tree). 8 threads for the first run, 4 and 6 for the later ones.

First run
---------

RTL of commit ``27696d8`` with the tile and top as they stood then. All levels placed with
positive slack, but two faults stopped the top:

- The top's constraints bounded ``scan_en`` and ``scan_mode`` by a delay limit only, and the
  placement check counted 7,587 scan-enable pins as unconstrained endpoints::

     Warning: There are 7587 unconstrained endpoints.
       g_route[0].u_route.fifth_far[0]$_DFF_P_/SE

  The flow mode of the constraints now times both controls against both clocks, and the
  check passes.
- The top had 8 core chains of 919 to 920 flops, over the 600-flop limit, and the tile 12
  chains that the box-delete growth would take past it. The package now has 18 chains per
  tile and 16 core chains at the top.

Reset crossing
--------------

The crossing check of the sign-off command on the placed top failed on the raw reset::

   fail reset/rst_core_n: rst_core_n to g_route[0].u_route.valid[4]: stage 1 of 2
   (g_route[0].u_route.valid[4]) must feed one flip-flop of its own clock and nothing else

Synthesis had merged the reset synchronizer's scan-bypass mux into one complex gate with the
other reset, so the raw reset still had a timing arc into 705 registers with ``scan_mode``
held at 0. The synchronizers are now kept whole in synthesis, and the bypass is written as
``stage OR (scan_mode AND reset)``, which case analysis cuts at one gate. The same run showed
a scan chain ending on the first stage of the write-pointer synchronizer
(``u_write_sync.stage[0][6]`` feeding ``scan_out[83]``), because the stitch script looked for
a foreign flop behind the stage and found the reset gate instead. It now goes by the wrapper's
stage name. After both fixes the check passed (5 of 5 items).

Tile outline
------------

The finished-search buffer (runs/throughput.rst) brought the tile to 9,484 flops, and in the
first outline, 118.80 x 228.42 um, it placed at 55% before the box-delete growth. We widened
the tile to 130.68 um, and the die to 562.68 x 351.81 um for 1.6:1.

Figures at commit f530cb5
-------------------------

===========  ======  =========  =========  ========  =======  ======  ============  ==========
level        cells   registers  SLVT       WNS (ps)  TNS      hold    cells (um2)   utilization
===========  ======  =========  =========  ========  =======  ======  ============  ==========
kdt_tile     32,086  9,484      5.1%       +61.2     0        -11.8   5,747         50.0%
kdt_rebuild  11,589  2,354      3.1%       +100.8    0        +14.3   1,808         54.0%
kdt_top      27,298  7,594      6.5%       +56.8     0        +25.0   4,762         9.4%
===========  ======  =========  =========  ========  =======  ======  ============  ==========

Cells are after detailed placement, with scan and repair buffers. The floorplan check passed
on all three levels: the tile at 51.6% with the growth against 52%, the rebuild at 54.0%, the
die at 1.599:1 with 11.88 um channels, every chain at most 463 flops.

Worst setup paths: in the tile ``u_search.ring[2][572]`` into the distance unit's partial
products, in the rebuild the merge loop (``u_merge.size[1]`` to a buffer address), in the top
the squared cell distances of the offer routers.

Open: hold before the clock tree is -11.8 ps in the tile, which the clock-tree stage repairs;
the top's own logic is 22,489 cells after synthesis, over its ceiling of 20,000.
