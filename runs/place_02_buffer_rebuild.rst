Placement 2: buffers rebuilt for the placed wires
=================================================

Placement 1 left chains of small buffers on the long nets along the tile,
and its setup repair turned down every buffering step as too dear in area.
This run made three changes:

* ``remove_buffers`` runs ahead of ``buffer_ports`` and ``repair_design``
  at both levels, so that the repairs space new buffers for the placed
  wires. It removed 25,311 buffers at the top, and ``repair_design`` put
  back 28,064 on 6,604 nets.
* The setup repair is given a higher price for timing. This is a setting
  of the router's own repair, so it lives with the tool files.
* The regions cover only the height of the SRAMs. The rows above and below
  them stay open for the port buffers of the capture port and for the
  repeaters of the nets that run along the strip. The centre gap is sized
  for that height and came to 143 um.

Result
------

=================== ============ ============
Figure              Placement 1  This run
=================== ============ ============
tile core_clk WNS   -493.4 ps    +23.9 ps
tile core_clk TNS   -96,094 ps   0
tile lane clocks    +880 ps      +911 ps
tile apb_clk        +792 ps      +1,343 ps
tile path delay     -629.8 ps    -75.7 ps (88 ends)
tile asynchronous   +97.1 ps     +355.6 ps
tile utilization    0.519        0.524
lane core_clk WNS   +284.5 ps    +259.6 ps
lane lane_rclk WNS  +149.6 ps    +179.1 ps
=================== ============ ============

Every core clock path of the top now meets at placement, the read path
across the strip, the merge and the writers included. What remains is the
400 ps bound on the Gray time base into the partitions::

  -75.7  u_time_base.time_gray -> u_lane0/time_gray  9 buffers, 395 um
  -34.3  u_time_base.time_gray -> u_lane7/time_gray  8 buffers, 323 um

The time is 250 ps of buffers and 91 ps of wire for 395 um, about
860 ps/mm. That is what the wire estimate gives for the average signal
layer, while M6, on which the plan routes the top's long nets, allows
about 370 ps/mm with repeaters. The partition's ``time_gray`` pins were at
the west end of its north edge, so lane 0 was the farthest from the centre.

The floorplan check passed on this run with 0 misses.
