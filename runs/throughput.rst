Sustained search rate during a rebuild
======================================

The workload run of the testbench (``+test=workload +seed=12``) keeps every tile's slots
busy with queries spread over the four tiles, triggers a rebuild job, and takes the node
visits from two status words inside the job. The target is 80% of the ideal rate of
4 x 5/6 visits per cycle, 2,667 visits per 1,000 cycles.

First measurement
-----------------

At commit ``23ef36f`` the run printed::

   FIGURE visits_per_kcycle 1754
   FIGURE searches_per_tile 5

That is 53% of the ideal. We counted, per tile and cycle, the state of the context entering
V0 in a scratch copy of the bench with probes (10,044 slot rounds in the window):

=============================================  ======  =====
slot rounds                                    before  after
=============================================  ======  =====
real visit or discarded pop                    48.7%   88.1%
holding a finished search, waiting for accept  31.8%   1.7%
sending result beats                           2.5%    0%
idle                                           15.5%   8.4%
loading a request                              1.5%    1.8%
=============================================  ======  =====

The cause was the hand-back of a finished search. A search held its slot through the offer,
the top's routing decision, the accept and six result beats, and the top refused most offers
because the destination tile had no room. Follow-ups waited 43 cycles on average while
holding their slots, and home dispatch stalled behind them, so tile 0's query ring stayed full
and held ``q_ready`` low for every tile.

Fix
---

===============================================================  ======  ======
change                                                           figure  gain
===============================================================  ======  ======
none                                                             1754
finished-search buffer of two entries, kept offers at the top    2472    +718
third buffer entry                                               2621    +149
follow-ups bound for a slot may wait in the inbox                2934    +313
dead stack entries dropped while descending without a push       3049    +115
===============================================================  ======  ======

A finished search now leaves its context for a buffer entry as it enters V0, and the slot
restarts from the inbox in the same round. The change is at commit ``9b9862c``. Other seeds
give 2,886, 2,898, 3,120, 2,794, 2,984, 3,054, 3,083 and 3,111.

Cost: the tile grew from 27,041 to 32,193 cells (7,092 to 9,478 registers), which took the
scan chains per tile from 12 to 18. Placed slack of the tile fell from +46 to +27 ps and of
the top from +66 to +49 ps, both still positive.

Still open: discarded pops take 10.7% of walk rounds and the follow-up context is idle 21%
of its rounds. The figure depends on the simulator's stimulus order: a four-state run of the
same seed before the last change gave 2,275, when a full ring for one tile held the query
port and starved another tile.
