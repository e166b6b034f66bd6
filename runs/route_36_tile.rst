Route 36: the partitions' settings pins with their own shift hold margin
==========================================================================

The top of commit 57cf082, eight threads, in a fresh build folder copied
from route_35_tile's. The tree stage and the route came out byte for byte
as route_35_tile's (the same ``3_cts.odb`` and ``5_route.def``), so only
the ECO differs: its third and fourth rounds now delay the partitions'
``cfg_data``, ``cfg_toggle`` and ``status_ack`` pins to 21 ps of shift
hold slack at FF, where signoff_14_tile had read -1.2 ps at
``u_lane2/cfg_data[2]``.

================================ ================ ================
Figure                           route_36_tile    route_35_tile
================================ ================ ================
ECO hold buffers by round        377, 17, 126, 1  377, 17, 35, 0
final setup at SS, flow          +10.6 ps         +10.5 ps
final hold at FF, flow           +6.1 ps          +6.1 ps
hold cells                       7.19%            7.12%
core insertion at SS             497.0 ps         496.9 ps
router violations                0 in every stage 0 in every stage
================================ ================ ================

The third round's 126 buffers are 35 from repair and 91 at 79 settings
pins. MD5 of the final DEF: 2828d8bc5e24f727c175e667e89ca574.

What failed or went unchecked
-----------------------------

The figures above are the flow's own. The sign-off and the own checks on
this layout are recorded in ``signoff_15_tile``.
