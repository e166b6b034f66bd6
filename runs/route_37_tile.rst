Route 37: the top over the four-word-queue partition (superseded)
=================================================================

The top of commit e3a00ad at eight threads, from an empty build folder,
over the partition of ``signoff_15_lane``. The flow took 19.4 minutes from
synthesis to the final stage.

================================ ================ ================
Figure                           route_37_tile    route_36_tile
================================ ================ ================
global route, edges over         123 (3 tracks)   418
ECO hold buffers by round        351, 18, 117, 3  377, 17, 126, 1
final setup at SS, flow          +9.8 ps          +10.6 ps
final hold at FF, flow           +6.0 ps          +6.1 ps
hold cells                       6.96%            7.19%
core insertion at SS, flow       494.9 ps         497.0 ps
router violations                0 in every stage 0 in every stage
================================ ================ ================

The own timing checks (``make own-timing-checks``) passed flat timing in
both modes (37 items, setup +9.8 ps at ``u_capture_output``, fast hold
+6.0 ps), insertion, skew and the Gray bus skew, and missed the latency
table on one row: ``gen_lane[7].gen_slice[2]``'s SRAM read clock came
437.4 ps late against an intent of 421.2 ps, +16.2 ps over a bound of 15 ps
(slice 3 sat at +15.0 ps).

Cause: the ECO balances every group and SRAM tap to the partitions' pin
arrival plus a partition latency of 140.0 ps, measured on an older
partition. The new partition's registers lie 134.6 ps behind their pins
(the check's reference, 421.2 ps, less the ECO's pin arrival, 286.6 ps), so
every group aimed 5.4 ps late, and the third round's one delay buffer on
lane 7's read tap (419.4 to 432.1 ps against 426.7 ps) added 5.4 ps more.
a1ad075 sets 134.6 ps (``route_38_tile``).

What failed or went unchecked
-----------------------------

Not signed off: the latency table missed as above, and the partition missed
its own utilization check (``signoff_15_lane``).
