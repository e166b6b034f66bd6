Route 17: finer delay steps in the clock balance
================================================

``route_16_tile`` brought each lane's four SRAM clock pins within about
9 ps of each other, but left five latency rows over 15 ps because the
balance could only add whole BUFx4 delays of 25 to 35 ps. The balance now
tries three delay cells at each step, BUFx4, BUFx6f and BUFx12f, and keeps
the one that ends nearest the target, or none where every cell would leave
the group further from it; it acts once a group is more than half the
10 ps tolerance early. A trial buffer is taken out again before the next
is tried. The same procedure serves the tree stage and the ECO, for taps,
clock gates and SRAM taps (``scripts/clock_trunk.tcl``, a9c0031). This run
took the flow from the tree stage on, at eight threads.

=========================================== ================= ================= =================
Figure                                      route_15_tile     route_16_tile     route_17_tile
=========================================== ================= ================= =================
latency rows over 15 ps                     26 of 93          5 of 93           0 of 93
global route, gcell edges over capacity     50                45                57
detailed route, markers after each call     63, 1, 0          67, 67, 108       71, 71, 76
first ECO round's calls                     0                 58, 0             42, 0
ECO rounds: hold cells added                1,026, 84, 33     896, 69, 19       1,094, 107, 12
setup at SS, hold at FF (final extraction)  +10.4, +11.0 ps   +15.7, +6.4 ps    +11.9, +8.7 ps
hold cells, share of the top's cell area    11.41%            10.73%            10.33%
core clock at the top's sinks, SS           270.8 to 476.6 ps 264.6 to 469.3 ps 268.0 to 452.8 ps
=========================================== ================= ================= =================

The ECO's balance reference came to 425.4 ps (the partitions' pins at
285.4 ps and their own 140 ps). The SRAM taps ended within 10.6 ps of it,
three of them after one delay of about 11 ps (a BUFx12f), and 12 of the
157 clock gates were delayed. The time base's registers, 18.1 ps early in
``route_16_tile``, now sit on a tap whose registers arrive at 427.8 ps.

With the SRAM clocks balanced, the hold cells fell to 847.0 um2 in 9,643
cells, 10.33% of the top's 8,202.4 um2 (``check-hold-area``), still over
the 10% limit by about 27 um2.

The route stage again ended with markers at the SRAM pins' M4 landings
(76 after its third call), and the first ECO round's own calls took them
to none.
