Route 19: six-cut stacks on the SRAM rails
==========================================

Each M4 rail of an SRAM reaches the M8 straps by a via stack, and in every
stack the grid generator had put a single V5 cut on the rail's narrow M5
landing (``route_18_tile``). This run keeps the grid's straps as they were
and changes only the stacks over the SRAMs, in the tile's floorplan script
(249c4c5, at six threads, from the floorplan on, with the clock balance of
``route_17_tile``):

* the stacks take six rows of cuts at a 98 nm pitch on V4, V6 and V7, where
  they had four at 78 nm, which gives the M6 landing 0.522 um;
* after the grid is built, each single V5 cut over an SRAM (3,520 of them)
  becomes a column of six at the same pitch, on an M5 landing of 0.12 x
  0.544 um that M5 allows.

At the sign-off's 11.8 ohm a V5 or V4 cut and 8.2 ohm a V6 or V7 cut, a
stack falls from about 18.9 ohm to about 6.7 ohm.

=========================================== ================= =================
Figure                                      route_17_tile     route_19_tile
=========================================== ================= =================
global route, gcell edges over capacity     57                6 (1 over)
setup at SS after global route and repair   +49.7 ps          +48.0 ps
detailed route, markers after each call     71, 71, 76        124, 54, 3
first ECO round's calls                     42, 0             2, 2, 0
ECO rounds: hold cells added                1,094, 107, 12    780, 80, 13
setup at SS, hold at FF (final extraction)  +11.9, +8.7 ps    +10.3, +6.9 ps
hold cells, share of the top's cell area    10.33%            9.99%
latency rows over 15 ps                     0 of 93           0 of 93
core clock at the top's sinks, SS           268.0 to 452.8 ps 274.2 to 451.7 ps
=========================================== ================= =================

The new floorplan database gave a slightly different placement, and the
global route came out with fewer over-full edges. The route stage ended with three markers, and the ECO's
first round closed them.
