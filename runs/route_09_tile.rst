Route 9: the SRAMs turned in two rows at the locked outline
===========================================================

These runs took the tile at its locked outline (500 rows, a die of 770.2 x
137.16 um, 105,640 um2) with the SRAMs turned (R90) in two rows, each row's
pins facing a channel along the whole strip, on the RTL of main at 9681fba
(the placement fixes, the select copies for every 32 bits and the writer's
check from its first reset), at eight threads. Each step below was judged
at placement or global route before the next.

Steps
-----

============================================ ========== ========== ========== ==========
Step                                         Setup at   Tracks     Top        Hold cells
                                             placement  over at    utiliza-   after the
                                             (ps)       first GR   tion       tree
============================================ ========== ========== ========== ==========
upright row (``route_07_tile``, for          -193.1     357,975    56.39%     n/m
comparison)
1. turned rows, lane regions over both       -165.2     30,472     53.29%     n/m
channels
2. no lane regions; wire estimate by the     +72.7      182        50.10%     10.90%
first route's layer mix
3. a 10 um corridor each side of the         +80.0      39         50.16%     11.04%
centre's region
4. the APB clock mux at the north centre     +80.0      39         50.16%     6.46%
============================================ ========== ========== ========== ==========

The tracks over are those of a global route of the placed database with
the flow's layer adjustments and 30 extra iterations, which is how each
idea was judged.

**Step 1.** Turned, the SRAM rows take 16.7 um of the strip's 38.98 um, and
M2, M4 and M6 run along the strip in the trunk rows and both channels. The
overflow fell by a factor of twelve. What was left lay from x = 216 to 336
um, where lanes 2 and 3 stand against the centre: their regions filled both
channels there, so every repeater of the nets into the centre from the west
had only the 6 um of trunk rows. The placement had 12,578 slew buffers and
5,235 wire-length buffers, a repeater about every 25 um on the long nets,
because the platform's wire estimate is that of M2 and M3, while the first
global route put 26% of the wire on M6 and 18% on M7.

**Step 2.** The lanes' regions are gone, since their logic is held over its
lane by the SRAMs' pins and the partitions' pins, and the placement's wire
estimate is weighted by the layer mix of that route (0.0223 and 0.171 per
um, from the platform's 0.0323 and 0.173). The slew and wire-length buffers
fell to 4,754 and 3,537. This run went on through the clock tree to the
route stage. Its first route after the tree was 1,718 tracks over, and the
repair on it met setup (+23.6 ps) and hold (+7.9 ps), but the route after
the repair ended 1,068 gcell edges over, up to 8 tracks, on the two sides
of the centre's region (577 of them from x = 440 to 460 um), where the
groups of lanes 3 and 4 stood against it.

**Step 3.** A corridor of 10 um now lies between the centre's region and
those groups. The first route after the tree fell to 127 tracks over.

**Step 4.** The hold repair in shift mode found 602 ends at up to -272 ps,
most of them the status holds (core tree) into the lane registers (APB
tree). In shift mode ``scan_clk`` reached the core clock mux at the north
centre but the APB clock mux at the west end through 330 um of wire, so the
APB tree came 214 ps late::

  gen_lane[3].u_status_hold.held[32]$_DFF_P_/CLK    277.5  (core tree)
  gen_lane[3].u_lane_registers.stalled$_DFF_P_/CLK  491.2  (APB tree)
  slack (hold, fast corner, hold cells removed)     -179.0

With the APB clock mux beside the core clock mux, the hold cells after the
clock tree fell from 11,051 to 6,554 (6.46% of the top's cell area), at the
same setup (+62.6 ps after the tree). The cells left are mostly the PHY
inputs into the partitions (about 360 a lane), whose input budgets count
from the tile pin's clock, while the partitions' registers see their clock
about 130 ps later at the fast corner.

**Step 5.** The route stage's repair of the control nets on the global
route then buffered 10,129 nets with 13,642 cells, most of them nets into
or over the partitions that the router's repair sharpens against
neighbours' noise, which no limit asks for. Setup went from -92.3 to
-436.6 ps, the setup repair's moves were taken back, and the route after it
stopped over capacity (``GRT-0232``). That repair is now off at the tile.
