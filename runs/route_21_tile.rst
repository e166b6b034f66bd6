Route 21: the SRAM taps balanced again in the last ECO round
============================================================

``route_20_tile`` left one SRAM read clock 15.5 ps early. The last of the
ECO's three rounds now balances the SRAM taps once more, on the wires that
the first two rounds left, counting each pin's arrival midway between early
and late as the latency table does, against the same reference as the first
round (0353c8c, 4c67f99). A first version that counted the late arrival
added no delay, since by that count every tap was within 5 ps, and gave
``route_20_tile``'s database again.

This run took ``route_19_tile``'s routed database through the ECO of
4c67f99, at six threads for the first two rounds and eight for the last.

=========================================== ================= =================
Figure                                      route_20_tile     route_21_tile
=========================================== ================= =================
SRAM taps delayed in the last round         none              5 (one BUFx12f each)
last round: hold cells added, nets rerouted 14, 62            234, 509
router markers after the last round         0                 0
setup at SS, hold at FF (final extraction)  +10.0, +6.9 ps    +10.7, +6.9 ps
hold cells (``check-hold-area``)            9.99%             10.16%
latency rows over 15 ps                     1 of 93           0 of 93
core clock at the top's sinks, SS           272.9 to 450.7 ps 272.9 to 450.7 ps
=========================================== ================= =================

The last round delayed the read taps of lanes 1, 5 and 6 and the write taps
of lanes 0 and 7, by about 11 ps each. The round's hold repair then added 234 hold
cells, where ``route_20_tile``'s last round added 14, which took the hold
cells from 9.99% to 10.16% of the top's cell area, 837.7 um2 against the 10% of
8,149.5 um2. This layout is the tile's layout for sign-off
(``signoff_10_tile``).
