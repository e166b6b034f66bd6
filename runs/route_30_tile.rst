Route 30: the repaired RTL's first layout, stopped at the first global route
============================================================================

The first layout of both levels after the RTL repairs of commits 7eb1e1a,
be9101b and 71ee8f1 (the frame descrambler and SATA CRC, the run, cut and
empty-frame records, and the resets at the ports and in the settings
channels), with the flow of route_29_tile unchanged, in a build folder of
its own at eight threads (``make finish LEVEL=hunter_tile`` at 71ee8f1).

The partition went to its views without a fault: setup +98.6 ps on its
bounded paths, +113.2 ps on the lane clock (262.7 ps before, the longer
record logic), hold +10.4 ps, router 0, utilization 59.14%. The top
synthesized to 36,329 cells (36,164 before), and its floorplan moved one
SRAM group by one site (the centre gap 113.99 um against 113.94 um), which
drew its placement anew.

The top's route stage stopped in its first global route::

  [WARNING GRT-9012] 18% of the die asks for more than detailed routing can
  fill, up to 147% near (510.7, 93.5) um. With 23255 tracks over 115% and 2
  gcell edges short of free tracks (0.4 tracks a crowded gcell), it is
  unlikely to close
  [ERROR GRT-0116] Global routing finished with congestion.

route_29_tile's first route had ended with the same tightest spot (147%
near (527.8, 93.5) um) and no edge short of free tracks. The overflow lies
over the partitions of lanes 2 to 5 and under the lower SRAM row (716
edges over their adjusted capacity against 219), where the partitions'
record buses run sideways to the SRAM groups that the centre gap pushes
out, and where the core trunk's spine runs.

Fix
---

The first global route accepts a route that ends with a few edges short
(``-allow_congestion``). The stage's own gate judges the route after repair
as before (at most 10 tracks over on an edge and 2,000 edges), and detailed
routing is the last judge. That alone let the route go on; what it showed
is in ``runs/route_31_tile.rst``.

What failed or went unchecked
-----------------------------

The stage stopped before any repair, so no timing of the route was read.
