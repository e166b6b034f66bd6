Placement 1: wider outline, setup repair and lane regions
=========================================================

The previous placement of the tile was 642 x 168 um (3.82:1) with 80 um
partitions 113 um tall, and its core clock missed by 1,091 ps at 3,329
endpoints. Setup repair did not run at placement. This run changed three
things at once:

* The lane pitch went from 80 to 94 um, so the partition is 93.0 x 95.9 um
  and the tile 754 x 143 um (5.27:1) with a north strip of 41.1 um.
* Both levels run ``repair_timing -setup`` after ``repair_design``, with
  the slow corner's derates from the constraints. Hold is left for after
  the clock tree.
* Each lane's writer, read address flops and half of its pair's side
  register are held to a region over its SRAM group, the SRAM groups are
  spread over their partitions, and the centre gap is sized for the merge,
  the output FIFO, the time base and the core reset synchronizer.

The last point came from the previous placement, where the centre region
held only its registers: 1,364 um2 of cells in a box of 6,088 um2. The
placer keeps every other cell out of a region, so the merge's compare
logic and the FIFO's write multiplexers landed outside it. The merge's
path from ``u_merge.grant_lanes`` to its own head copies ran 658 um for a
distance of 31 um. The floorplan now adds to each group the gates whose
loads all lie in the group (or on the lane's SRAMs), 7,600 gates at the
centre and about 1,280 per lane.

Result
------

=================== ============ ============
Figure              Before       This run
=================== ============ ============
tile core_clk WNS   -1,090.5 ps  -493.4 ps
tile core_clk TNS   -770,247 ps  -96,094 ps
tile path delay     -757.9 ps    -629.8 ps
tile asynchronous   -208.9 ps    +97.1 ps
lane core_clk WNS   +263.4 ps    +284.5 ps
lane lane_rclk WNS  +86.7 ps     +149.6 ps
=================== ============ ============

The worst paths now spend most of their time in buffers. From the Gray
register to lane 7 the path passes 21 buffers in 350 um (646 ps of buffer
delay where a well-spaced line needs about 130 ps), and the reset
synchronizer reaches ``u_core_settings`` through 32. These chains were left
by the timing-driven global placement and the length repair. The setup
repair resized 36,912 cells but inserted no buffer, and said why::

  [INFO RSZ-9933] Room was not short (10011 um^2 free, 104.0 % of the
  cells): further steps gained less than they cost (rows marked x).

The capture port's outputs missed by 484 ps with 611 ps of wire, because
the centre region reached the north edge and kept their port buffers out
of the gap.

Hold at the fast corner is at -0.1 ps on one SRAM write pin, which the
hold repair after the clock tree covers.
