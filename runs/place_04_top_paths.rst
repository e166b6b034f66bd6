Placement 4: the top's long core-clock paths cut in the RTL
===========================================================

Placement 3 left the top's core clock at -122.9 ps over 212 endpoints. The
families were the merge's pop and compare state reaching every writer's
queue count (up to 476 um and 15 gates), the core settings reaching the
merge's head copies and the writers (559 um), the synchronous core reset
fanning out to every writer's counters (762 um, 23 buffers), the lane
port's ``rec_lane_reset`` reaching the merge's head select, the grant lines
reaching the read path's tags, and a 17-level path from a writer's write
pointer to its loss counter. None could be fixed by placement: each needs
a register where the wire is long or the logic deep.

Fix
---

The RTL change (commit 491bc8e) registers the merge's pop before it
reaches the writers, and the merge counts each lane's queue without the
popped entry while the pop is on its way. Each writer keeps a local copy of
the core settings and a reset pipeline flop, and the merge and the core
status snapshot one each. The merge's head select depends on the queue
count alone, the read path takes its tags from new merge registers, and a
writer counts its losses a cycle late. The two-cycle select loop and the
seven-cycle record latency are unchanged. Synthesis gives 33,600 cells and
9,952 flops, 77 flops more.

The partition was placed again first, on the FIFO reset change of commit
dde3c26; that run alone took the top's core clock from -122.9 ps to
-106.1 ps, so the before column below is from the same partition.

Result
------

=================== ================= ============
Figure              Before (dde3c26)  This run
=================== ================= ============
tile core_clk WNS   -106.1 ps         +19.5 ps
tile core_clk TNS   -5,417 ps (120)   0
tile path delay     -150.9 ps         -51.8 ps (97 ends)
tile asynchronous   n/m               +301.1 ps
tile hold core_clk  n/m               +4.2 ps
tile apb_clk        n/m               +1,234.5 ps
tile lane clocks    n/m               +898 ps
lane core_clk WNS   +251.0 ps         +251.0 ps
lane lane_rclk WNS  +176.2 ps         +176.2 ps
=================== ================= ============

Lines from ``build/hunter_tile/reports/2_place_timing.txt``::

  setup  core_clk                 slow           19.5          0.0        0
  setup  path delay               slow          -51.8      -2118.9       97
  hold   core_clk                 fast            4.2          0.0        0

What is still open
------------------

The path-delay group is the Gray time base: one register at the centre
feeds 384 synchronizer inputs across 770 um, and the bound of 400 ps is
missed by 51.8 ps into lanes 0 and 7. The placement estimate prices these
wires at the average signal layer; the plan routes them on M6 and M7, which
have about half the delay per millimetre, so the next step is to give these
nets those layers at global routing and judge them there. The worst core
paths left are lane 0's record port into the merge's stamp copy (+19.5 ps,
4 gates), the merge's pop flop into lane 7's writer (+58.6 ps) and a
writer's SRAM write enable (+38.5 ps, 13 gates).
