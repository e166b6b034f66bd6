Route 14: the tree built toward the partitions' measured clock latency
======================================================================

The latency check of ``route_13_tile`` put 50 of its 93 rows over 15 ps,
because the tree and the ECO took the partitions' registers to see their
core clock 163 ps after the pin, from an older partition, where the check
measured 140.1 ps (427.9 ps from the tile pin, against the 450.8 ps that
the ECO balanced to). This run, on 35d09d2 at eight threads, built the tree
toward 140 ps. It changed no floorplan or placement setting, but the tree's
buffers and the repairs after it moved cells in the SRAM channels.

======================================= ======================= =======================
Figure                                  route_13_tile           route_14_tile
======================================= ======================= =======================
setup and hold after the clock tree     +56.5 ps, +6.3 ps       +49.2 ps, +6.6 ps
hold cells after the clock tree         7,350 (8.61%)           6,935 (8.33%)
detailed route, markers after each call 63, 1, 0                1,009, 154, 130
hold cells the first ECO round added    3,043                   2,728
======================================= ======================= =======================

The route's markers were minimum area on M4 (96 of the 130 left), at SRAM
pins: the turned SRAM's pins are 24 nm squares 144 nm apart along the M4
direction, and a landing of M4's least area (0.002 um2, 83 nm of wire) on
each leaves 61 nm between neighbours. Of the 122 nets at the markers, 57
were the write mask's tie nets, one tie cell a pin. The ECO's first round
routed its changes down to 107 markers, and its second round's extraction
refused the layout (``RCX-0577``, ten shorts). Six more calls of the router
from the route's wires, each after taking up the wires at the markers, went
101, 93 and 91 and were stopped.

The tree went back to 163 ps (3258775), so that ``route_13_tile``'s closed
route stands, and the ECO alone balances toward the measured 140 ps.
Sharing one tie cell among each SRAM's 64 mask pins, so that M4 can join
them along the row, is left for a later run.
