Placement 3: 96 um lane pitch and centred time base pins
========================================================

Placement 2 met the core clock at the top but came out at 5.27:1, and the
Gray time base missed its 400 ps bound into lanes 0 and 7. This run raised
the lane pitch from 94 to 96 um, which gives 5.49:1 (770 x 140 um, north
strip 40.3 um, partition 95.0 x 94.0 um), and moved the partition's
``time_gray`` pins to the middle of its north edge.

The tile's RTL changed between the two runs, so synthesis ran again (33,429
cells and 9,875 flops, against 9,852 flops before), and the two changes
here cannot be judged apart from it.

Result
------

=================== ============ ============
Figure              Placement 2  This run
=================== ============ ============
tile outline        754 x 143    770 x 140
tile core_clk WNS   +23.9 ps     -122.9 ps
tile core_clk TNS   0            -11,632 ps (212 ends)
tile lane clocks    +911 ps      +913 ps
tile path delay     -75.7 ps     -148.7 ps (154 ends)
tile asynchronous   +355.6 ps    +303.6 ps
tile hold core_clk  +1.4 ps      +1.5 ps
lane core_clk WNS   +259.6 ps    +277.9 ps
lane lane_rclk WNS  +179.1 ps    +109.4 ps
=================== ============ ============

The floorplan check passed at the top. At the partition it missed once:
the rebuilt scan enable tree had a net of 65 loads against the limit of
64. The placement now sets a fan-out limit of 64 ahead of the design
repair, and the partition, placed again, passed with 0 misses (largest
fan-out 64, core clock +277.9 ps, lane clock +109.4 ps). The top was not
placed again on that partition. The setup repair
took back both of its buffering steps this time (rows ``2bx`` and
``4bx``) and inserted no buffer, where placement 2 inserted 4,213. The
families that miss are:

===================================================== ====== ===== ====== =========
Path                                                  Slack  Gates Length Buffers
===================================================== ====== ===== ====== =========
``u_time_base.time_gray`` to ``u_lane7/time_gray``    -149   1     353 um 12
``scan_in[30]`` to ``u_lane7/scan_in``                -123   0     881 um 24
``u_core_settings.settings`` to ``u_merge`` head      -107   8     559 um 21
``u_merge.compared_valid`` to a writer's queue count  -99    10    476 um 14
``u_core_reset_sync`` to a writer's counters          -94    6     762 um 23
``u_merge.remaining`` to a writer's queue count       -75    15    472 um 13
===================================================== ====== ===== ====== =========

Centring the pins shortened lane 0's Gray path from 395 to 350 um and
lengthened lane 7's from 323 to 352 um, as intended, but the repeaters on
it now cost 332 ps for 12 buffers. The remaining core clock paths are new
in this netlist (the merge's state into the writers' queues) or carry a
quasi-static setting or the synchronized reset across the strip. Whether
the setup repair's buffering can be held on (it differed between runs 2
and 3 with the same settings) was not checked.
