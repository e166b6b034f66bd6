Hold 01: the repair's padding of ends that meet the hold margin
===============================================================

On ``route_22_tile``'s final database every SRAM write data pin that had a
hold buffer in front of it still had 30 to 60 ps of hold slack at the fast
corner, in both modes: of the 2,048 pins, 958 had one buffer and 30 to 70
ps of slack, 174 had two and 30 to 70 ps, and one had three and 50 to 60
ps, 1,309 buffers in all. The pin ``gen_lane[3].gen_slice[1]``'s ``wdata_in[5]`` had
+35.0 ps with its one buffer (25.4 ps) after the global route stage's
repair and +41.2 ps at the end, so the buffer was not needed at either
point. The router's hold repair aims at the hold margin (6 ps) and, by
default, also pads ends that already meet it; its ``-hold_missed_only``
option pads none.

Trial: the global route stage of release 1.0's flow, run on
``route_22_tile``'s tree database at eight threads up to the end of its
repair, once as it stands and once with that option on its two hold
repairs (functional and shift):

=========================================== ================= =================
Figure after the global route's repair      as it stands      no padding
=========================================== ================= =================
hold cells                                  8,759, 775.1 um2  6,116, 563.2 um2
share of cell area                          9.60%             7.17%
hold cells added by this stage              2,933, 236.3 um2  290, 24.4 um2
worst hold, functional (core, APB clocks)   +9.8, +12.3 ps    +6.1, +6.5 ps
worst hold, shift                           +10.3 ps          +6.1 ps
setup at SS, core clock                     +48.0 ps          +48.0 ps
global route: edges over capacity           6                 2
=========================================== ================= =================

The stage as it stands gave ``route_22_tile``'s figures exactly. Without
padding the stage still leaves every path group at or above the 6 ps
margin, with nine tenths fewer hold cells. The top's hold repairs in the
tree, global route and ECO stages take the option from here on; the
partition, signed off with the padding and far under its own 8%, keeps it.
The margin itself, kept for flat timing across the hierarchy, is unchanged.
