900 MHz grade: runs
===================

Runs that decided the 900 MHz speed grade of the box-delete revision (Shortwing-KDT specification,
900 MHz speed grade). Every run here times the core clock at 1.111 ns, at SS with 5% OCV, with
the budgets of ``constraints/grade_900.tcl``.

Baseline: release 1.0 timed at 1.111 ns
---------------------------------------

``make g900-grade-units`` (``scripts/endpoint_units.tcl`` in the timer) counts the setup endpoints
below 0 ps by unit, with each level's SDC at the grade's period. The released layouts are those of
the box-delete revision, rebuilt by the make signoff of release 1.0 at commit ``e26ffe7`` (its
netlists equal the released ones of ``79c3a31`` by SHA-256: ``kdt_tile`` 07e5feca2945, ``kdt_rebuild``
f98fc956605c, ``kdt_top`` 6869a32055a8, with the revision's tile and top from the same build),
timed with their SPEF at SS and propagated clocks. The synthesized netlists are the grade's, of
the same RTL, synthesized for 1.111 ns and timed with ideal clocks.

==============================  ===========  =====================================================
level and netlist               endpoints    units (endpoints, worst slack)
                                below 0 ps
==============================  ===========  =====================================================
tile, released layout           234          ``u_search.u_distance`` 88, -97.8 ps; ``u_update``
                                             138, -90.5 ps; ``u_search`` 8, -69.1 ps
rebuild, released layout        4            ``u_buffer_a`` 3, -18.1 ps; ``u_buffer_b`` 1, -11.8 ps
top, released layout            3            ``u_switch`` 3, -8.4 ps
tile, synthesized               0            worst +75.2 ps, the V3 box distance sum
rebuild, synthesized            31           ``u_merge`` 31, -99.2 ps, all from the reset input
                                             ``rst_core_n`` at its 667 ps budget
top, synthesized                1,168        at the partitions' pins: the partitions' timing views
                                             count their own clock tree, which the ideal clocks of
                                             synthesis do not offset, so these say nothing of the
                                             layout
==============================  ===========  =====================================================

Worst paths of the released layouts at 1.111 ns (cells on the data path, full adders among them):

- tile: ``u_search.ring[2][592]`` to ``u_search.u_distance.low_low_q[79]``, -97.8 ps, 30 cells
  (5): the V2 partial products, from the context registers through the coordinate differences.
  Then ``s2_node[128]`` to ``high_low_q[94]`` and ``high_high_q[95]``, -97.5 and -97.0 ps.
- rebuild: ``u_control.seg_size[1]`` to ``u_buffer_a.addr_q[2]``, -18.1 ps, 21 cells (2).
- top: ``u_update_fifo.out_data[126]`` to ``u_switch.follow_waiting[2]``, -8.4 ps, 36 cells, and
  to ``u_switch.pool_free[1]``, -7.9 ps.

Run 1: the grade with no change
-------------------------------

The box-delete revision's RTL, synthesized and laid out at 1.111 ns by the base's flow, with the
floorplan scripts of release 1.0 and no grade hook (``make g900-LEVEL`` with ``FLOW_GRADE_DIR``
empty, built again at ``9a051ec`` with the same result). The flow's own final timing on
extracted wires, and the hold buffers by what they feed (``make g900-grade-hold-buffers``):

===========  ========  ===========  ======  =====  ============  ============  ============
level        cells     setup SS     hold    SLVT   utilization   hold          of them on
                       (flow)       FF                           buffers       shift paths
===========  ========  ===========  ======  =====  ============  ============  ============
tile         42,073    +25.2 ps     +13.5   2,730  51.4%         5,559         4,531
rebuild      12,528    +66.8 ps     +10.2   471    53.0%         663           209
top          30,058    +21.2 ps     +12.2   2,039  69.8%         5,486         2,116
===========  ========  ===========  ======  =====  ============  ============  ============

Every level met 1.111 ns with no change to the RTL. A partial sign-off of this tile
(``--only slack,electrical``) passed both checks; the rest of that run was left, since the
layout changed under it. The tile then held 42,073 cells against its ceiling of 44,000, and
4,531 of its hold buffers sat on shift paths. At the clock tree stage, 1,751 shift paths had
less than the 10 ps hold margin at FF, 1,737 of them between two clock-tree leaves and 14 within
one, of 9,714 shift paths of which 4,938 lie within one leaf.

Decision: no RTL change, since no path of the grade's own layouts misses; the square sums stay
as they are. The chains are stitched again after the clock tree, leaf by leaf.

Run 3: chains stitched by clock-tree leaf
-----------------------------------------

``grade/900/5_clock_tree.tcl`` at ``9a051ec``, in the clock tree stage of every level (run 2 was
the same hook before two fixes: it lost chains whose output buffer placement had removed, and at
the top it moved a buffer that also fed functional logic, which the four-state reset check on
the final netlists caught as ``r_valid`` unknown after reset).

===========  ========  ===========  ======  =====  ============  ============  ============
level        cells     setup SS     hold    SLVT   utilization   hold          of them on
                       (flow)       FF                           buffers       shift paths
===========  ========  ===========  ======  =====  ============  ============  ============
tile         38,366    +31.1 ps     +12.4   3,418  50.7%         1,089         214
rebuild      12,266    +34.0 ps     +11.2   386    52.9%         426           14
top          28,440    +26.7 ps     +12.9   2,053  69.7%         3,538         235
===========  ========  ===========  ======  =====  ============  ============  ============

The restitch joined 8,865 of the tile's 9,732 scan inputs anew, 2,143 of the rebuild's 2,353 and
4,820 in the top, and removed the inverters that repair had put in front of a scan input alone
(20 in the tile, 8 in the rebuild). Chains hold 521 to 554 flops in the tile, 384 to 406 in the
rebuild and 134 to 339 in the top's own. The own checks passed on these layouts: scan flush
through all 95 chains of the top with its partitions, four-state reset on the final netlists,
flat timing in both modes at SS, TT and FF (functional: setup +26.7 ps at SS, hold +10.2 ps at
FF), the targets check, the bump table and the frozen check against release 1.0's final layouts
(every macro, tap cell and supply wire in place in all three levels).

Flat timing also compares the paths that cross a partition's pins under the partition's own SDC,
whose link budgets are 667 ps each way, with the same paths in the whole engine (functional mode,
SS): the tile's have +75.7 ps of setup slack alone and +28.8 ps in the engine, the rebuild's
+35.7 ps and +99.3 ps; hold at FF, +17.4 ps alone and +57.7 ps in the engine for the tile's,
+16.4 ps and +67.2 ps for the rebuild's.

Run 4: SLVT back to LVT where the slack allows
----------------------------------------------

``grade/900/8_detail_route.tcl`` at ``d58de26``: after the routed repair, each SLVT cell with more
than 20 ps of setup slack at its output goes to its LVT twin and stays there only if every pin of
the cell keeps 20 ps at SS and FF and no slew limit breaks (Shortwing-KDT specification,
Threshold voltages). The stages before detailed routing are run 3's, but for the top, whose
partitions' views changed.

===========  ========  ===========  ======  ================  ============  ============  ============
level        cells     setup SS     hold    SLVT before and   utilization   hold          of them on
                       (flow)       FF      after recovery                  buffers       shift paths
===========  ========  ===========  ======  ================  ============  ============  ============
tile         38,366    +19.1 ps     +12.4   3,418 to 403      50.7%         1,089         214
rebuild      12,266    +20.3 ps     +12.6   386 to 26         52.9%         426           14
top          27,936    +20.1 ps     +12.5   1,861 to 251      69.7%         3,087         354
===========  ========  ===========  ======  ================  ============  ============  ============

The rows are those of the make signoff-900 build at ``d58de26`` (clean checkout, ``THREADS=8``).
The same commit built in the working tree, also at 8 threads, gave the same tile and rebuild, bit
for bit, but another top: its timing-driven global placement sized its virtual repair to
402.7 um2 where the clean build's took 405.5 um2, from the same floorplan database and stamps, and
the top ended with 28,371 cells, +16.2 ps, and 2,370 SLVT cells before the recovery and 322 after.
That global placement of the grade's top did not repeat in the working tree; the partitions'
stages and every stage of release 1.0 did. The make signoff-900 of release 1.1, from a clean
checkout of ``52235b0`` (whose stage inputs are ``d58de26``'s), gave final DEFs of all three levels
equal by SHA-256 to the clean build of ``d58de26`` (tile e9772ed1d12b, rebuild 37450732a101, top
95486337fe4c); the working tree's top (0aa01b4dfa35) stays the one that differs, for a cause not
found.

No slew or capacitance limit was broken in the final reports. Each level's
``8_detail_route_slvt.rpt`` lists every SLVT cell kept, with its reason: its output had 20 ps of
slack or less, or in LVT one of its pins fell under 20 ps. Setup slack fell by 11 to 14 ps in the
tile and the rebuild, and stayed positive at every level.

From run 1 to run 4, the tile lost 3,707 cells (42,073 to 38,366) and 4,470 hold buffers, and its
utilization fell from 51.4% to 50.7%; the top's own logic lost 2,122 cells and 2,399 hold
buffers, the rebuild 262 cells and 237 hold buffers.

In the make signoff-900 at ``d58de26`` (run 4's layouts), flat timing read, in the functional
mode, +12.4 ps of setup at SS and +10.1 ps of hold at FF over the whole engine (``clk_fe``
+251.8 ps and +15.1 ps), and in the shift mode +278.6 ps and +10.1 ps. Paths across the pins:
the tile's +44.1 ps alone and +23.7 ps in the engine at SS, the rebuild's +25.1 ps and
+146.4 ps; hold at FF +15.5 ps and +59.7 ps for the tile's, +16.0 ps and +66.4 ps for the
rebuild's. The tile's own inside paths read +12.4 ps at SS, the engine's worst.

Final equivalence
-----------------

``make g900-grade-equiv THREADS=4`` on the make signoff-900 build of ``52235b0`` (release 1.1's
layouts) ran the project's equivalence script on each level's final netlist against the grade's
RTL: scan_en and scan_mode held at 0, a start from reset (four clk_core cycles; at the top both
resets at once), registers free rather than paired, and an x that the RTL writes taken as any
value (every level's RTL has such constants). The top was proven with its partitions as black
boxes, compared at their pins, and the partitions on their own. Verdicts, 27 s in all::

    grade-equiv kdt_tile: proven equal, build/g900/kdt_tile/final.v
    grade-equiv kdt_rebuild: proven equal, build/g900/kdt_rebuild/final.v
    grade-equiv kdt_top: proven equal, build/g900/kdt_top/final.v

This decides the compare points that sign-off's RTL check left to random cycles (49 in the tile,
37 at the top); sign-off's own check still lists them as undecided. A first try on the whole
engine flat (the top's netlist with both partitions' netlists) ended undecided at the
checker's time budget, with the partitions' SRAMs unpaired; the proof is therefore made level by
level. ``make g900-grade-equiv-bad`` spoils one gate of a copy of the rebuild's netlist and sees
the check fail (runs/checks.rst).
