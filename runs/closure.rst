Closing the first full pass
===========================

This record covers the runs after the first whole sign-off (``routed.rst``) that changed the
layout or the RTL, in the order they were made. Every layout run was ``make <level>`` with
``THREADS`` of 4 to 6.

Clock slew and the SRAM seams
-----------------------------

The first whole runs read 177 ps (tile) and 212 ps (rebuild) of clock slew at TT against 60.
The pins over the limit were not behind clock gates, as first thought, but on the leaves where
the flow had hung the SRAM clock pins: each SRAM pin went onto the leaf of its nearest
register, four SRAMs shared one leaf in the tile, and the long wires to their left edges slowed
the whole leaf. From commit ``d271e37`` each SRAM clock pin gets a BUFx8 of its own beside the
pin, fed from the net above that leaf. The stacked SRAMs of the tile's columns now stand
1.08 um apart, which cleared the 8 M4 spacing markers at their seams.

Sign-off's clocks, routing and slack groups (``--only``) then passed on both partitions: tile
setup +49.4 ps and hold +9.95 ps at FF, rebuild setup +71.3 ps and hold +10.3 ps, no marker.

Outlines
--------

The targets check (``make targets``) read the routed tile at 51.4% and the rebuild at 54.5%.
With 8% more cell area for box delete the tile would stand at 53.1% of its core, against 52%,
and the rebuild was over 54% already. Commit ``38f124b`` sized the outlines again from the
routed cell areas, and ``b1420a9`` widened the top's core by two sites, because the tiles go
down on the 48 nm track grid and tile 3 ended 36 nm past the core.

===========  ======================  ===================  ===========================
level        die (um)                utilization          with box delete
===========  ======================  ===================  ===========================
kdt_tile     134.46 x 228.42         50.2%                51.8% (estimate, bar 52%)
kdt_rebuild  200.448 x 73.44         52.8%                no growth planned, bar 54%
kdt_top      577.908 x 360.99        aspect 1.601         channels 11.84 to 11.90 um
===========  ======================  ===================  ===========================

The top's own logic
-------------------

Commit ``cf0b722`` took the top's own logic from 22,489 to 18,650 synthesized cells, under
the ceiling of 20,000: one update and rebuild register set for all four tiles, a
three-stage offer router, ``r_data`` as the result port's second assembly buffer, and narrower
switch multiplexers. The workload figure moved from 3,049 to 3,023 visits per 1,000 cycles
(seed to seed it moves about 4%), and placed slack went from +43.3 to +92.2 ps on the same
partition views.

The top's grid
--------------

Fed along every M9 strap, the old top grid read 7.76% of drop on VDD and 6.97% on VSS. The
solver takes a partition's current at the middle of each M6 supply pin, and a 0.288 um pin
costs about 1.3 ohm a micron between the nearest M7 via and that middle: 8 to 30 mV of the
drop lay there, the rest in M7, the vias and M8 with one strap per rail every 25 um. Commit
``b1420a9`` fills M8 and M9 with 1.6 um straps at 1 um spacing, puts two M7 straps of each rail
across every partition's and SRAM's pin middle, and feeds the grid at the bumps (16 um pads
every 50 um per rail, ``scripts/bump_sources.py``). On a routed trial top, with the partitions'
powers set to their own last runs' (75.9 and 38.7 mW), sign-off's ir group read 1.15% on VDD
and 1.46% on VSS.

Routed figures
--------------

The flow's own timer, at the final stage, for the partitions' layouts of commit ``38f124b``
and the top's of ``07190eb``:

===========  ======  ========  ========  ========  ========  ============  =====
level        cells   SS setup  SS hold   FF hold   overflow  router marks  SLVT
===========  ======  ========  ========  ========  ========  ============  =====
kdt_tile     39,048  +24.6 ps  +33.5 ps  +13.0 ps  0         0             4.2%
kdt_rebuild  12,138  +93.5 ps  +22.8 ps  +10.3 ps  0         0             2.9%
kdt_top      29,943  +70.1 ps  +34.2 ps  +12.6 ps  0         0             4.7%
===========  ======  ========  ========  ========  ========  ============  =====

Flat timing of the whole engine with the top of commit ``07190eb`` (``make flat-timing``, every
level's routed netlist and parasitics under the top's functional constraints) read +24.6 ps
setup and +30.8 ps hold at SS, +241.8 and +21.0 ps at TT, and +318.1 and +10.3 ps at FF,
within 0.4 ps of each level alone on the earlier top of ``b1420a9``. The worst path across a
partition's edge had +80.6 ps of setup at SS and +78.9 ps of hold at TT. On the earlier top the
tiles' registers were clocked 49 to 86 ps before the top's own at SS, and the rebuild's 45 ps
before.

The own checks on the layouts of ``07190eb`` (``make own-checks``): the scan flush passes 18, 6 and 95
chains, the targets pass on every level, the bump table matches the grid, and the four-state
reset check on the three final netlists finds no unknown control output after either reset.

A port buffer put back
----------------------

The top's first whole run on these layouts failed one item of the electrical group: hold
repair had hung ``u_fe_reset.stage[0]`` on the net of the port ``rst_fe_n``, beside the port's
buffer. From commit ``07190eb`` the repair stage gives any logic left on an input port's net a
BUFx2 of its own. The top was rebuilt from that stage, and its figures above are those of the
rebuilt layout. The partitions, rebuilt from that stage as well, found no port to buffer and
came out identical: the same repair database and the same final DEF as their signed layouts of
``38f124b``.
