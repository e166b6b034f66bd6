Route 11: an M6 and M7 grid over the turned SRAMs
=================================================

This run took the layout of ``route_10_tile`` (485 rows) with a different
supply grid over the SRAMs: one M6 strap of each net across each SRAM
(0.416 um), which every rail of that net meets by a stack through M5, and
four pairs of M7 straps (0.288 um) that join those straps to the M8 mesh,
in place of 132 stacks an SRAM from the rails straight to M8. Each SRAM
then had 87 small stacks, 8 V6 arrays and 12 V7 arrays.

The global route after repair came to 831 gcell edges over, up to 8 tracks
(178 with the stacks), at setup +66.2 ps and hold +6.0 ps. The detailed
route was worse from the start and did not fall::

  iteration   0       1       2       3       4       5       6       7       8       9       10      11
  violations  59,164  34,756  31,523  25,475  28,256  31,172  18,268  27,003  25,669  25,765  24,288  26,538

At 27,003 violations, 6,573 were M6 shorts, 7,114 M7 shorts and
4,374 V6 cut spacing. The straps take the M6 and M7 tracks over the SRAMs
along their whole length, where the stacks left gaps between them, so the
run was stopped and the grid of ``route_10_tile`` kept.
