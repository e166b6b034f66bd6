Clock tree 3: why the routed top was late, SRAM taps and SLVT trees
===================================================================

``route_06_tile`` missed the core clock's insertion (780.1 ps against
595 ps), its skew (213.5 ps) and 51 of 91 rows of the latency table, although
its clock-tree stage had balanced every group within 10 ps of the
reference. These runs found where the groups went late and what the trunk
costs, and changed the tree, the gates and the SRAM clocks.

Where the lateness came from
----------------------------

A probe read the databases of ``route_06_tile`` and measured the mean
arrival of each tap's registers (slow corner, no derates), first on
estimated wires, then on the final extraction.

================================ ============ ============ =============
Database                         Estimated    Extracted    Difference
================================ ============ ============ =============
``3_cts``, 32 register groups    622 to 745   n/m          n/m
``6_final``, 32 register groups  590 to 715   601 to 747   -1 to +49 ps
``6_final``, SRAM clock pins     650          676          +26 ps
================================ ============ ============ =============

The clock-tree stage's own report had them at 565 to 600 ps, so most of the
lateness was already in the stage's saved database, and routing added only
10 to 50 ps. The clock-tree stage was then run again on the same placement
with the mean of each group printed after every step (``ctsprobe``, 4
threads, scratch folder; the trunk was SLVT in this run, so the figures sit
lower)::

  after_balance  groups 460 to 490 ps
  after_attach   groups 462 to 507 ps   SRAM pins 558 ps
  after_match    groups 462 to 633 ps   SRAM pins 519 ps

``match_sram_clocks`` moved each SRAM clock pin's buffer up its branch until
the pin met its schedule, and every move loaded the register tree above it
after that tree had been balanced. An SRAM clock pin takes 25 fF, so four of
them on a plain tap's tree made its registers up to 130 ps late. The later
steps (control repair, setup and hold repair) moved no group by more than
1 ps.

Changes
-------

* Each lane's SRAMs take a read tap and a write tap of their own on the
  trunk's leaf over their partition (``core_trunk_leaf_u_laneK_sram_read``
  and ``_write``), and nothing else hangs on them. A BUFx12f took 133 ps to
  reach four SRAM pins, so the SRAM taps are BUFx24.
* Clock buffers, trunk and taps are SLVT. At the slow corner a BUFx16f into
  20 fF takes 27.5 ps in SLVT against 43.3 ps in RVT.
* The RTL's clock gate cell (ICGx1 in RVT, 120 ps into 15 fF) is swapped for
  ICGx4 in SLVT (37 ps) before the trees are built, in both levels.
* The tree stage balances 25 ps early, and the ECO stage on the routed
  database measures every tap, gate and SRAM tap on extracted wires and
  delays it to the reference (``5_eco_clock.txt``).

Results
-------

Clock-tree stage on the frozen read path at the locked outline (``tile52``,
8 threads, scratch folder, with the partition of the trial ``lane58b``),
estimated wires, slow corner without derates:

=================================== ================ ==================
Figure                              route_06_tile    tile52
                                    (clock tree)     (clock tree)
=================================== ================ ==================
partitions' pins                    358.0 ps         247.9 ps
reference (pins + partition)        580.0 ps         410.9 ps
core clock insertion, all sinks     n/m              457.3 ps
SRAM taps against their schedule    41 of 64 pins    16 taps within 16 ps
                                    within 10 ps
=================================== ================ ==================

The partition, on the frozen RTL at its 58% outline (``lane58b``, 8
threads):

=============================== ============= ========== ===========
Figure                          route_02_lane RVT trees  SLVT trees,
                                                         ICGx4
=============================== ============= ========== ===========
core clock insertion            230.6 ps      237.0 ps   162.9 ps
lane clock insertion            339.5 ps      334.4 ps   208.8 ps
hold cells (clock-tree stage)   n/m           4.35%      n/m
hold cells (final)              6.59%         6.59%      3.98%
=============================== ============= ========== ===========

The last column's hold figure is of the SLVT run before the gate swap.
``tile52`` could not be routed, since its read path is the frozen one, so
the ECO stage's balance is not yet seen on a routed tile. The read path's
pair gates (lane 3's gated tap at 499 ps) go with the new read path.
