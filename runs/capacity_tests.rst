Map capacity runs
=================

The bench's ``drift`` and ``capacity`` runs test the capacity rule of Shortwing-KDT interface,
Updates: an insert is refused only when its tile holds 768 live points.

- ``drift`` moves a window steadily in +x over six turnovers of the map, at about 600 live
  points a tile: 15,000 or more inserts at the leading edge, matching deletes at the trailing
  edge, queries throughout, and every refusal of any kind an error.
- ``capacity`` deletes inner nodes at every depth, more than 256 a tile, each subtree below
  the deleted-share threshold, then inserts until every tile holds 768 live points. Each of
  those inserts must be accepted and the next refused with ``refused_full``.

Frozen RTL (commit cf0b722)
---------------------------

Both runs fail, as the design review's second set, cases 1 and 4, predicted.

- ``drift``: the first insert refused by the depth limit came among inserts 4,929 to 4,992,
  with 600 live points in every tile.
- ``capacity``: with 300 deleted nodes a tile below the deleted-share threshold, inserts were
  refused as full at 723 to 739 live points a tile.

Capacity change (this commit)
-----------------------------

Splicing, retired lists, jobs of up to 512 live points, depth-first reclaim jobs and
deep-insert jobs (Shortwing-KDT specification, Free nodes and capacity, Rebuild requests).

- ``capacity`` passes: the tiles held 467 live points in 767 nodes each after the deletes, and
  then took every insert up to 768 live points, with no refusal below it.
- ``drift`` does not finish. The bench's watchdog stopped it at 12,000,000 core cycles with
  25,723 of 25,904 updates confirmed, 36 queued and no refusal of any kind. A probe of the
  ports, in a debug copy of the bench, showed every accepted query answered. A first try had
  failed on the bench's result watchdog, which counted from the last result and so fired at
  the first query after 42,000 cycles without one; it now counts from that query. A second
  probe, sampling every tile's update context every 50,000 cycles from 11.35 to 12.0 million
  cycles, showed no stall: live points held at 600 a tile and updates were still applied, but
  a rebuild job was running in nearly every sample. The tiles' updates wait behind jobs of up to
  512 points, one at a time in the engine, so the run is too slow for the watchdog. The run
  stays in as a listed miss; the next step is to measure the job rate and shorten jobs or
  raise the deep-insert level.
- The rebuild run's job of 450 points reaches every SRAM of both rebuild buffers; the own check
  ``make rebuild-banks`` reports each bank's writes and reads (bank 3 of buffer B: 275 writes
  and 487 reads).
- The other eleven runs pass.

The old runs that asked for whole-tile jobs by deleting one point at ``alpha_del`` = 0 now ask
with ``alpha_bal`` = 0, since a deleted leaf is spliced out and flags nothing.
