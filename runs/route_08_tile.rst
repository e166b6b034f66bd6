Route 8: the upright SRAM row at 567 rows on the placement fixes
================================================================

This run took the tile at 567 rows (a die of 770.2 x 155.25 um) through
placement, the clock tree and global routing, on the RTL of the placement
fixes and the select copies for every 32 bits (main at 483daa9, the
centre's region reaching to the top of the strip), at eight threads. The
partition is the one built on the way at its locked outline. Global
routing failed, so the run stops there.

=========================================== =====================
Figure                                      Value
=========================================== =====================
setup at SS after placement, ideal clocks   -213.5 ps, TNS -8,508 ps, 165 ends
setup at SS after the clock tree            -228.4 ps, TNS -11,809 ps, 181 ends
hold cells after the clock tree             4.72% of the top's cell area
global route                                136,775 tracks over (``GRT-0116``)
=========================================== =====================

The placement's worst ends were the capture port's data outputs, from the
output FIFO's port select through the 2:1 multiplexer and four repeaters to
pins at the north edge (``cap_tdata[191]``, 155 ps of wire into the port
load). The global route's report::

  Layer   Resource    Demand     Usage   Congestion (tracks over)
  M2      1,128,985   667,775    59.15%  55,143
  M4      1,171,727   760,150    64.87%  48,860
  M6      3,202,010   1,157,333  36.14%  26,157
  Total                                  136,775
  GRT-1285 6118 nets must cross the edge of the area from (137.4, 95.2) to
  (241.7, 155.2) um, but at these settings the router counts 5023 tracks
  across it

As in ``route_07_tile``, nine tenths of the overflow is horizontal and lies
in the SRAM band. The extra 67 rows give the rows above and below the SRAMs
more height, but the lanes' regions still fill the band beside the SRAMs,
so the repeaters of the nets along the strip have only those rows.

What followed
-------------

The upright row is given up. The SRAMs now lie turned in two rows at the
locked outline (``route_09_tile``).
