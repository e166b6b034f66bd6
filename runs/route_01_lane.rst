Route 1: clock trees, routing and views of the lane
===================================================

This is the lane's first run past placement, on commit 11b7bf5 with the new
stages uncommitted. It builds both clock trees, repairs setup and then hold,
routes on M2 to M5, fills, streams the GDS and writes the views from the
routed database. Every stage ran with four threads.

Clock trees
-----------

The tree builder's first tree copied each clock mux fifteen times into its
branches (CTS-0908), so a lane register saw the port, three buffers, an
``AO22`` copy, a clock gate and three more buffers. The lane clock's
insertion was 365 ps by the builder's own count. With copies of gates
turned off (``-no_gate_clones``) the mux stays at the root and the lane
clock comes to 350 ps.

Three other ways to shorten the lane tree were tried and dropped. Setting the
mux back to ``AO22x2`` and keeping it with ``set_dont_touch`` let the repair
pull it to the north edge, where ``scan_clk`` and ``test_mode`` enter, and
the lane tree grew to 409 ps. Moving the mux to the ``lane_rclk`` pin or to
the centroid of its registers gave 359 and 380 ps. Building the trees from
the mux outputs alone (``-clk_nets``) left the gated branches unbalanced,
with 246 to 312 ps between registers. In every variant the builder puts its
root buffer between the port and the mux.

Hold
----

With a margin of 10 ps the functional hold repair added 3,379 cells
(251 um2). Of these, 3,292 drive a scan flop's ``SI`` pin, where ``Q`` of one
flop is wired straight into the next. Flat timing across a hierarchy can
read hold inside a partition 4 to 6 ps worse than the partition alone, so
the margin is now 6 ps, which takes 2,876 cells at the tree.

The first routed database passed sign-off's setup and routing checks but
failed hold in shift mode at all three corners, by up to 48 ps at 76
endpoints::

  fail hold/shift/FF: -0.027132 ns (at least 0), time_gray[20] to
    u_time_stamp.u_sync.first_stage[20]$_DFF_P_/D; 76 of 14751 endpoints miss

In shift mode both trees run on ``scan_clk``, so paths between them and from
the ports into synchronizers get hold checks that the functional mode does
not have. Of the 76, 48 start at ``time_gray``, 22 end at the settings
register, 4 at synchronizer first stages inside the lane and 2 at ``SI``
pins. Each stage now ends with a hold pass under the shift constraints, after
its functional reports, because the change of mode drops the functional
constraints. The first try of it padded the Gray bus too, and that broke
the bus's functional bound of 150 ps at 15 endpoints (-4.2 ps), so the pass
leaves the paths from ``time_gray`` alone. The setup repair at global routing
also took out 162 buffers, the shift-mode ones among them, and now keeps
buffers. The shift passes add 268 cells at the tree and 241 at global
routing.

Global routing
--------------

With adjustments of 0.6 and 0.45 on M2 and M3 the first route left 19 gcell
edges over their adjusted capacity, all beside the straps' via stacks at
x = 44.4 and 55.2 um, and the route after repair still 11. At 0.5 and 0.4 it
left 3, and at 0.4 and 0.4 one on the first route and none on the route after
repair, which is the one that the detailed router takes. The stage now stops
on any edge that the final congestion report lists. Filler placement first
stopped on DPL-0050 (no fillers for the LVT implant), so each threshold
voltage now has its own fillers and decaps.

Result
------

================================ =============== ===============
Figure                           After the tree  After routing
================================ =============== ===============
core_clk setup WNS (slow)        +288.1 ps       +283.6 ps
lane_rclk setup WNS (slow)       +103.4 ps       +192.8 ps
path delay WNS (slow)            +99.0 ps        +96.8 ps
core_clk hold WNS (fast)         +12.3 ps        +14.1 ps
lane_rclk hold WNS (fast)        +7.2 ps         +9.1 ps
scan_clk hold WNS (fast)         +7.2 ps         +9.8 ps (global route)
core_clk insertion (slow)        239.0 ps        229.9 ps
core_clk skew (slow)             29.9 ps         29.0 ps
lane_rclk insertion (slow)       350.0 ps        340.0 ps
lane_rclk skew (slow)            35.1 ps         48.6 ps
hold cells                       3,145, 233 um2  3,794, 296 um2
cell area                        5,298 um2       5,355 um2
overflow (gcell edges)                           0
router violations                                0
================================ =============== ===============

The figures after the tree are on placement estimates and those after
routing on extracted parasitics, with the constraints' derates. Insertion
and skew are taken without derates, over every register clock pin. The hold
cells are 5.5% of the cell area.

Lines from ``build/hunter_lane/reports/6_final_timing.txt`` and
``6_final_clocks.txt``::

  setup  lane_rclk                slow          192.8          0.0        0
  setup  path delay               slow           96.8          0.0        0
  hold   lane_rclk                fast            9.1          0.0        0
  lane_rclk  slow          291.4        340.0     48.6

The last run took 35 s for the tree, 27 s for routing (7.6 s of it detailed
routing, which was clean after six iterations), 25 s for the finish with the
GDS and 65 s for the four view sessions.

Sign-off's ``slack``, ``clocks`` and ``routing`` checks were run on the final
database. Routing and clocks pass (13 of 13 clock items, with port skew),
and slack fails only on the Gray bus in shift mode::

  fail hold/shift/SS: -0.047733 ns (at least 0), time_gray[29] to
    u_time_stamp.u_sync.first_stage[29]$_DFF_P_/D; 48 of 14751 endpoints miss
  fail hold/shift/FF: -0.027209 ns (at least 0), time_gray[19] to
    u_time_stamp.u_sync.first_stage[19]$_DFF_P_/D; 48 of 14751 endpoints miss

The other sign-off checks (DRC, LVS, equivalence, power, IR drop and the
rest) were not run on this database.

What is open
------------

The 48 paths from ``time_gray`` miss hold in shift mode, by up to 48 ps at
the slow corner and 27 ps at the fast one. The shift constraints give every input a
minimum delay of 0 against ``scan_clk``, while the functional ones cut hold
on the Gray bus, whose first stages are on no chain. The shift constraints
need the same cut, with its reason. The lane clock's insertion of 340 ps
meets 350 ps but not the partition's share of 320 ps in the plan. Its gated
branches set it: an ``ICGx1`` drives each group of 258 registers through two
more buffer levels, and the free branches are padded to match. Stronger
gates in the ``clock_gate`` wrapper would shorten those branches.
