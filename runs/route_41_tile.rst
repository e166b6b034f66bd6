Route 41: a fifth ECO round at the top (the release 1.3 layout)
===============================================================

The top of commit 159ea83 at eight threads, in ``route_40_tile``'s build
folder: only the ECO (five rounds, 17.1 minutes) and the final stage ran
again; synthesis, placement, the tree stage and the route are
``route_40_tile``'s byte for byte. The partition is ``signoff_17_lane``'s.

================================ ================== ================
Figure                           route_41_tile      route_40_tile
================================ ================== ================
global route, edges over         14 (2 tracks)      the same
ECO hold buffers by round        292, 43, 89, 17, 6 292, 43, 89, 17
fifth round's setup repair       5 cells resized    (no such round)
final setup at SS, flow          +8.9 ps            -24.7 ps
final hold at FF, flow           +6.2 ps            +6.1 ps
hold cells                       6.97%              6.97%
core insertion at SS, flow       470.8 ps           470.8 ps
latency table                    93 of 93 rows      93 of 93 rows
router violations                0 in every stage   the same
================================ ================== ================

The fifth round found the two ends of ``route_40_tile`` at -13.6 ps on its
extracted wires, and resizing five cells took them to +10.4 ps in its own
estimate. The latency table runs from -11.5 to +8.1 ps around a reference
of 419.6 ps, lane 7's partition row at -9.0 ps. MD5 of the final DEF:
04bc16255e6afdde0a79b1df2f741b98.

What failed or went unchecked
-----------------------------

The figures above are the flow's own and the latency check's. The
sign-off and the other own checks on this layout are recorded in
``signoff_17_tile``.
