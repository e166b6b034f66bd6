Route 39: the top over the partition with the deferred end record (superseded)
==============================================================================

The top of commit b47ce6e at eight threads, in the build folder of
``route_38_tile``: the partition's views changed, so every stage of the top
ran again, in 23.8 minutes beside the partition's sign-off
(``signoff_16_lane``). The ECO aims at the partitions' latency of 134.6 ps.

================================ ================ ================
Figure                           route_39_tile    route_38_tile
================================ ================ ================
global route, edges over         19 (2 tracks)    123 (3 tracks)
ECO hold buffers by round        219, 6, 52, 0    330, 13, 96, 2
final setup at SS, flow          +11.2 ps         +10.0 ps
final hold at FF, flow           +6.1 ps          +6.1 ps
hold cells                       6.87%            6.93%
core insertion at SS, flow       487.2 ps         491.8 ps
latency table                    92 of 93 rows    93 of 93 rows
================================ ================ ================

The latency check's reference, 412.5 ps, lay 0.4 ps from the ECO's
(412.9 ps), so the partition latency of 134.6 ps still holds for this
partition. One row missed: ``gen_lane[4].gen_slice[2]``'s SRAM write clock
at 388.4 ps against 372.5 ps, +15.9 ps over a bound of 15 ps; the rows run
from -10.1 to +15.9 ps.

Cause: the tree stage had given lane 4's write tap one delay buffer that
ended 11.5 ps past its target (313.9 to 350.5 ps against 339.0 ps), and
after routing the tap lay 17.0 ps late (389.9 against 372.9 ps). The ECO
only adds delay, so it left the tap as it was. 1b42366 keeps the tree
stage's SRAM taps at or before their targets (``route_40_tile``).

What failed or went unchecked
-----------------------------

Only the latency check ran on this layout.
