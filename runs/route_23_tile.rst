Route 23: rows in the channels between partitions
=================================================

Release 1.0's top had no row at 348 of its 485 row positions, across the
partitions' band, and the sign-off command's placement check stopped on it
(``vector::_M_range_check``, 440 >= 139). This run gives the floorplan a
row piece at each of those positions in each of the seven channels between
partitions, as the plan's floorplan section describes: cut after the macro
halo and before tap insertion, one site clear of either partition, end taps
from the tap insertion, a hard placement blockage between the end taps, and
a pair of M5 straps down each channel for the pieces' rails. The partitions'
grid keeps the top's grid 0.5 um from their north and south edges only. In
this run the channel straps ran over the whole core height.

The flow ran from the floorplan to GDS at eight threads, on release 1.0's
synthesized netlist and partition (commit 48dcee7 with the changes
uncommitted).

Placement check
---------------

The sign-off command's placement check, on the placed database with its own
output folder (``signoff run signoff/hunter_tile.toml -D layout=2_place
--only placement``)::

  PASS  placement    4 of 4 items passed, 11 s
        note: nothing fails under the pending row hunter_tile:placement:legal
  figures: die_area_um2=1.0252e+05 core_area_um2=1.0058e+05 cell_area_um2=6782

check_placement gave ``RESULT 0``, its first verdict on the tile.

Layout
------

The global placement was release 1.0's cell for cell. The placement stage's
repair then took out 992 buffers where release 1.0's took out 983, and from
there the layout is a new one.

=========================================== ================= =================
Figure                                      route_22_tile     route_23_tile
=========================================== ================= =================
global route: edges over capacity           6, 1 track        51, 3 tracks
setup, hold before the route's repair       -343.3, -9.7 ps   -513.9, -49.0 ps
router violations after each call           124, 54, 3        66, 66, 147
ECO rounds: router violations               0                 5, 0, 0
setup at SS, hold at FF (final extraction)  +10.3, +6.9 ps    +10.7, +8.5 ps
core clock insertion at SS (stage report)   450.7 ps          450.2 ps
hold cells (stage report)                   822.3 um2, 9.998% 906.0 um2, 10.90%
=========================================== ================= =================

The hold cells missed the 10% bound. By what they drive at the end, the
SRAM write data took 1,898 hold cells against route_22_tile's 1,309, the
scan inputs 2,849 against 2,639, and other logic 329 against 129.

The clock trunk's buffers stand at the lane-pitch boundaries just above the
partitions (x = 97.1, 193.1, 289.1, 385.1, 481.7, 577.1 and 673.1 um), the
same x as the channel straps, which here ran on through the strips with a
via stack down to the rails at every row. The straps serve only the channel
rows, so the next run cuts them back to the rows' height
(``runs/route_24_tile.rst``).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on this run's placed database (laypnr at two
threads, by hand): the new item passed, ``no cell but the end taps in the
channels between partitions: 0 other cells, 4872 taps``, and so did the
halo item, which now leaves those taps out. With
``tests/cases/floorplan_buffer_in_channel.tcl``, which moves one BUFx2 into
the channel between lanes 0 and 1, both items missed (``1 other cells``,
``1 cells``), as they must. The check's three scan items had missed at
the top on this run and on release 1.0's layout alike (``4 chains from
scan_in to scan_out``: two chains, of 127 and 103 flops): its chain walk
passed buffers but not the pairs of inverters that the repair puts on some
scan nets (``rebuffer*`` INV cells). It now passes inverters too, and on
both placed databases finds four chains of 2,501 and 2,502 flops, 10,007 of
10,007 scan flops chained and one lockup latch where it belongs; the
partition's check and its failing case in CI are unchanged.
