First routed pass and whole sign-off runs
=========================================

All three levels were taken from synthesis to GDS with ``make kdt_tile kdt_rebuild kdt_top
THREADS=8`` at commit ``b9254e2`` (about 10 minutes in all), then the sign-off command ran
whole on each level, partitions first, at 6 and 8 cores. The top's run used the testbench of
commit ``d87c51c``; the partitions' runs started while its last changes were still being made,
so they ran a working copy of it from just before that commit.

Flow figures
------------

===========  ======  ==========  ========  ========  ========  ============  =====
level        cells   SS setup    SS hold   FF hold   overflow  router marks  SLVT
===========  ======  ==========  ========  ========  ========  ============  =====
kdt_tile     38,851  +25.1 ps    +23.9 ps  +13.0 ps  0         16            3.9%
kdt_rebuild  12,874  +65.8 ps    +38.5 ps  +15.5 ps  0         0             1.4%
kdt_top      34,617  +12.7 ps    +29.4 ps  +12.7 ps  0         0             5.7%
===========  ======  ==========  ========  ========  ========  ============  =====

The wider band of the present outline gave the top's links room: an earlier route at the first
outline, with the band 73 um tall, had 18 router markers where tile 0's links pass the
rebuild's north-east corner, and link slew over the limit.

Sign-off of the partitions
--------------------------

``kdt_rebuild`` ends ``SIGNOFF OPEN`` (25 passed). Setup slack +68.8 ps, hold +15.0 ps,
IR drop 0.32% against 1%, power 38.7 mW (36.7 mW of it the SRAMs' stated power). Open::

   fail slew/func/TT: 211.99 ps (at most 60), u_buffer_a.data_q[60]$_DFFE_PP_/CLK; 72 of 2353 pins over
   fail all: 76.667 % (at least 85), 23 of 30 caught

``kdt_tile`` ends ``SIGNOFF FAIL`` (24 passed). Setup slack +35.6 ps, hold +12.9 ps, IR drop
0.60% against 1%, power 75.8 mW, utilization 51.6%, mutants pass. Failures::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": accept_slot[2]
   fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: _09479_ and inst:u_store.g_bank[0].g_word[1].u_sram.u_macro at 17.788 185.352 um
   fail slew/func/TT: 177.31 ps (at most 60), u_search.ring[3][89]$_DFFE_PP_/CLK; 168 of 9478 pins over

Diagnosis and next steps:

- ``accept_slot[2]`` is unread because the buffer entries 0 to 2 and ``SLOT_FOLLOW`` (7) differ
  in bits 1 and 0. It is now listed under ``[[allow]]`` with that reason.
- The M4 spacing markers lie where the SRAMs of a column abut: half between the neighbours'
  supply rails, half signal wires at the seam. A gap of a few M4 pitches between stacked SRAMs
  should clear them; that moves macros and has to be settled before the floorplan freezes.
- Clock slew at the typical corner is over the kit's 60 ps on 168 tile and 72 rebuild
  register clock pins, both behind clock gates. The gated branches need their own buffering
  (``signoff help closing``: a net behind a clock gate gets a tree only if listed).
