Route 18: M5 straps on the SRAM rails, for the IR drop
======================================================

The top's drop on VSS was 2.402% against its 2% (``signoff_05_tile``), at
the SRAMs of the upper row. A look at the grid's vias at the SRAMs found
the cause of a large part of it. Each M4 rail of an SRAM reaches the M8
straps by a stack that has four cuts on V4, V6 and V7 but a single cut on
V5: the stack's M5 landing is the V4 cut's own 24 nm width, too narrow for a
V5 array with its enclosure, so the grid generator fell back to one cut
(``via5_6_24_32_1_1`` in the DEF). At the kit's 11.8 ohm a V5 cut, that cut
is about 60% of a stack's resistance.

This run (at six threads, from the floorplan on, with the SRAM tap changes
of ``route_17_tile``) gave every other rail of each net an M5 strap of
0.12 um over its whole length, joined to the rail by a V4 cut every 78 nm
and to the M8 straps by six cuts a level, and kept the old stacks on the
other rails. The change was never merged; it added these lines to the SRAM
grid of the tile's floorplan script:

::

  add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.264 -pitch 1.536 -offset 0.528 -starts_with GROUND
  add_pdn_connect -grid srams -layers {M4 M5} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.098} -max_rows 6

=========================================== ================= =================
Figure                                      route_17_tile     route_18_tile
=========================================== ================= =================
global route, gcell edges over capacity     57                174 (4 over)
setup at SS after global route and repair   +49.7 ps          +56.4 ps
detailed route, markers after each call     71, 71, 76        4,699, 4,617, 4,488
=========================================== ================= =================

The straps took about a quarter of the M5 tracks over the SRAMs, where the
read path's and writer's nets come up from the SRAM pins, and the V4 arrays
along the rails left the pins' M4 landings little room: 3,760 of the 4,488
markers were on M4 (end-of-line keep-out 1,984, end-of-line spacing 985,
metal spacing 925, shorts 482 in all layers). The run was stopped before
the ECO, and the grid change was not kept.

The V5 cut can also be widened without a strap, on an M5 landing of its
own at each stack, which ``route_19_tile`` does.
