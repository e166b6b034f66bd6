Route 38: the ECO aimed at the partitions' measured latency (superseded)
=======================================================================

The top of commit a1ad075 in ``route_37_tile``'s build folder: only the ECO
and the final stage ran again, in 7.0 minutes, with the partition latency
of 134.6 ps that ``route_37_tile``'s latency check measured.

================================ ================ ================
Figure                           route_38_tile    route_37_tile
================================ ================ ================
ECO reference, first round       421.2 ps         426.6 ps
ECO hold buffers by round        330, 13, 96, 2   351, 18, 117, 3
final setup at SS, flow          +10.0 ps         +9.8 ps
final hold at FF, flow           +6.1 ps          +6.0 ps
hold cells                       6.93%            6.96%
core insertion at SS, flow       491.8 ps         494.9 ps
latency table                    93 of 93 rows    92 of 93 rows
================================ ================ ================

The latency check's reference came to 416.7 ps, and lane 7's slice 2 read
clock to +3.4 ps of its intent.

What failed or went unchecked
-----------------------------

Only the latency check ran on this layout. It was replaced, with its
partition, by ``route_39_tile``, since the partition missed its own
utilization check.
