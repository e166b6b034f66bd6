Route 24: channel straps cut back to the channel rows
=====================================================

The floorplan of ``route_23_tile`` with each channel's strap pair and its
via stacks cut back to the channel rows' height (about 3.2 to 97.2 um). A stack
that reaches more than 0.1 um beyond the rows goes whole, which takes the
M5 to M8 stack at the band's top, whose M6 and M7 landings stood under the
trunk's rows; 15 M8 crossings of each net stay in each channel. Commit
48dcee7 with the changes uncommitted, eight threads.

The sign-off command's placement check passed on the placed database (4 of
4 items, ``RESULT 0``). The placement stage's repair took out 882 buffers,
so the layout is again a new draw, with 6,874 um2 of cells after placement
(6,782 in ``route_23_tile``, 6,755 in release 1.0).

=========================================== ================= =================
Figure                                      route_23_tile     route_24_tile
=========================================== ================= =================
global route: edges over capacity           51, 3 tracks      138, 5 tracks
setup, hold after the route's repair        +39.7, +7.4 ps    +33.1, +6.0 ps
hold cells after the route's repair         10.45%            9.44%
router violations after each call           66, 66, 147       146, 116, 97
first ECO round: hold cells added, router   741, 5            2,322, 101
=========================================== ================= =================

The first ECO round left 101 router violations, and the second round's
extraction stopped on the shorts among them (``RCX-0577``, 10 faults of the
layout), so the run ended there without a GDS. Most of the router's
violations lay on M4 at the SRAMs, where the router's own note placed them
(over ``gen_lane[1].gen_slice[0]``'s SRAM), not at the channels.

The two runs differ from release 1.0 and from each other only after the
placement stage's repair. Trials of that stage alone (floorplan to
placement at eight threads) showed why: with release 1.0's flow it gives
release 1.0's placement exactly; with only the partitions' grid halo
changed, too; with the channel rows but no channel straps it took out 1,145
buffers, and with the straps but no channel rows 1,055. Both the rows and
the grid shapes move its legalization and so every later step. No
floorplan with rows in the channels can keep release 1.0's layout, so the
hold-cell share has to hold on any such draw: ``runs/route_25_tile.rst``
and ``runs/hold_01_padding.rst`` look for its cause.
