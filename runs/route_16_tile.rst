Route 16: SRAM taps at the centre of their clock pins
=====================================================

The latency check of ``route_15_tile`` left 26 of its 93 rows over 15 ps,
all of them SRAM clock pins. Each lane's read tap and write tap drives the
clock pins of its four SRAMs. The tree stage placed each tap at the centre
of the four SRAMs, but an SRAM's clock pins lie at its west end, so the tap
stood 3 um from the pins of slices 1 and 3 and 31 um from those of slices 0
and 2, which came 21.6 to 33.4 ps later. No balance of the tap alone could
bring all four within 15 ps.

The trunk builder now places each SRAM tap at the mean position of its
lane's eight SRAM clock pins (``scripts/clock_trunk.tcl``). This run took
the flow from the tree stage on, on the placement of ``route_15_tile``, at
eight threads. Nothing else changed.

=========================================== ================= =================
Figure                                      route_15_tile     route_16_tile
=========================================== ================= =================
latency rows over 15 ps                     26 of 93          5 of 93
global route, gcell edges over capacity     50                45
detailed route, markers after each call     63, 1, 0          67, 67, 108
first ECO round's calls                     0                 58, 0
setup at SS, hold at FF (final extraction)  +10.4, +11.0 ps   +15.7, +6.4 ps
hold cells, share of the top's cell area    11.41%            10.73%
=========================================== ================= =================

The four SRAMs of a tap now lie within about 9 ps of each other. The five
rows left over 15 ps came from the balance's step. A delay buffer
(BUFx4) added 25 to 35 ps, so a tap 9 to 14 ps early either stayed there
or ended as far late: lane 3's write tap stood 19.9 ps late after the tree
stage, and the ECO, which only adds delay, could not take it back; lane
7's read tap went from 13.9 ps early to 17.7 ps late. The time base's
registers (-18.1 ps) sat on a tap 9.3 ps early, under the balance's 10 ps
tolerance.

The route stage ended with 108 markers after its third call, at the SRAM
pins' M4 landings as in ``route_14_tile``; the first ECO round's own calls
took them to none, and no later round left any. The layout was not signed
off; ``route_17_tile`` follows with finer delay steps.
