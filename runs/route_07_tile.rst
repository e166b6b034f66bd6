Route 7: the new read path at the locked outline
================================================

This run took the tile at its locked outline (500 rows, a die of 770.2 x
137.16 um, 105,640 um2) through placement, the clock tree and global
routing, on the RTL of the read path, the single bound stamp, the settings
bus, the capture output's two port registers and the time base's copies
(commit a82c544 with the flow of f369158 and the scan flops free to resize),
at eight threads. The partition is the one built on the way at its own 58%
outline. Global routing failed, so the run stops there.

Placement
---------

=========================================== =====================
Figure                                      Value
=========================================== =====================
top cells after placement                   10,143.3 um2 in 60,368 cells
synthesized                                 5,246 um2 in 34,899 cells
buffers added by the placement's repair     23,275 in 5,545 nets (5,488 long wires)
top utilization (``check-utilization``)     56.39% against 52% (miss)
setup at SS, ideal clocks                   -193.1 ps, TNS -4,706 ps, 93 ends
=========================================== =====================

The worst paths were the SRAM write enables (an FA carry chain of the
writer's pointer arithmetic whose SN output takes 396 ps into 15 fF), the
joins' select flops (each drives the 64 AO22 cells of a slice, buffered as a
chain of 12), and the time base's copies (a reset gate that synthesis shares
between the copies of several lanes, 330 um from lane 0). These are the
RTL's structure and go back to it. With the scan flops barred from resizing
(an earlier try, same placement), the same run had 953 ends and TNS
-55,092 ps, so the SDFH flops may now be resized by the repairs.

Nets whose pins span each lane boundary, counted on the placed database
(the plan's cut table counts 533 to 869 at these lines)::

  0|1 1,238   1|2 3,303   2|3 2,437   3|4 1,461   4|5 1,832   5|6 2,042   6|7 661

The counts include the nets inside the groups of lanes 2 to 5, which
straddle a lane boundary because the centre gap came out at 150.9 um
(the plan's 144 um), and the long nets' repeater segments.

Clock tree
----------

The partitions' pins came at 283.1 ps (247.9 ps in the trial ``tile52``)
because the trunk's root buffer, placed below the core clock pin, fell
inside the centre's region, which keeps other cells out, and was legalized
35 um down (76.2 ps at its output against 42.4). Setup before repair was
-260.6 ps at 277 ends. The control-net repair that followed found 1,865
long wires and buffered 2,080 nets with BUFx2 chains, which took setup to
-423.5 ps; the setup repair left -404.3 ps at 1,003 ends. The root buffer
now stands above the region, and the control-net repair runs on the global
route's estimates instead.

Global route
------------

``GRT-0116``: the route ended with 357,975 tracks over capacity, 31% of the
die above what detailed routing can fill, and the tightest spot at 675% near
(191.5, 114.0) um, over lane 2's first SRAM::

  Layer   Resource   Demand    Usage   Congestion (tracks over)
  M2      714,758    542,922   75.96%  130,162
  M3      913,458    400,846   43.88%   11,932
  M4      765,848    625,666   81.70%  120,213
  M5      953,613    404,956   42.47%   12,833
  M6    2,827,384  1,176,299   41.60%   74,637
  M7    2,847,369    863,957   30.34%    8,198

Nine tenths of the overflow is horizontal, and most of it lies in the SRAM
band: over an SRAM the kit blocks M1 to M4, so along the strip only M6 runs
there, and the band holds every lane's writer, read port, settings registers
and time copy in its two 12 um logic columns, with the word bus passing
from column to column across the SRAMs to reach each slice's joins. The
rows above and below the SRAMs are 2.5 and 2.9 um. The plan's cut table
counts the long-haul nets against the tracks of the whole height and does
not see this local demand across the SRAMs, which is up to 6.75 times what
the band can carry.

What followed
-------------

The layout goes on at 567 rows (a die of 770.2 x 155.25 um, about 40% at
the top), so that the other classes can be closed on a routed database,
and the utilization and die-area misses stay in ``signoff/pending``. The
SRAM band needs a different floorplan: rows wide enough beside the SRAMs
for the lane groups' logic and for the word bus to run outside the band, or
the SRAMs turned so that the band is lower.
