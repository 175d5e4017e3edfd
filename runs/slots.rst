Search slots and first cell counts
==================================

We synthesized the tile at the slow corner with ``SEARCH_SLOTS`` at 4, 5 and 6 to choose the
slot count nearest to the planned 22,000 cells per tile. RTL of commit ``23ef36f``, the
package changed in a scratch copy only, synthesis with the project's script at 1.25 ns,
4 threads.

=====  ======  =========  ==========  ===============================
slots  cells   registers  area, um2   synthesis estimate at 1.25 ns
=====  ======  =========  ==========  ===============================
4      27,297  7,122      12,673      met, 1 ps spare
5      27,041  7,092      12,641      met, 6 ps spare
6      31,415  7,712      13,153      met, 3 ps spare
=====  ======  =========  ==========  ===============================

Four slots do not make the tile smaller, because the follow-up context then gets a phase of
its own and keeps its own context registers, where at five it shares the last phase with the
update context. Five slots come nearest to 22,000 and stay at five.

The other levels at the same commit: the rebuild has 10,728 cells (2,353 registers) against
18,000 planned, and the top's own logic 21,538 (7,528 registers) against 10,000. The top
is over its plan mainly in link registers (two stages on the links of tiles 0 and 1), the
four offer routers with their squared cell distances, and the dispatch switch. The tile and
the rebuild are below the ceilings of their limits (44,000 and 36,000 cells); the top is
over its ceiling of 20,000.

Open: the tile is 23% over its planned size before scan and the box-delete revision, which
the outline has to absorb. The top's own logic is 8% over its ceiling and stands in the
pending list.
