Route 13: the joins under their SRAMs and a denser centre
=========================================================

This run took the tile at 485 rows (770.2 x 133.11 um) from the floorplan to
a closed detailed route, at eight threads, on main at be2c833 with the route
stage of f49c2e2.

Cause
-----

``route_12_tile`` stopped at 8,378 router violations, most of them M6 and M7
shorts and V6 cut spacing over the partitions of lanes 3 to 5 and at the
ends of the SRAMs next to the centre. The nets at those markers were two
kinds:

* The SRAMs' read words of lanes 2 to 5. The placer had taken every AO22
  join of those lanes to the centre region's edges (lanes 4 and 5 at x = 450
  to 460 um, lanes 2 and 3 at 310 to 318 um), so the 64-bit read words of
  all sixteen SRAMs ran to the centre, 512 nets past lane 4's SRAMs on the
  east side, instead of one 256-bit bus passing each lane.
* The partitions' record data. Each partition has its 256 ``rec_data``
  pins spread over its whole north edge, and they run to its own SRAMs'
  write pins. The centre gap (145.0 um) and its corridors (15 um) had pushed
  the SRAM groups of lanes 3 and 4 74 um sideways from their partitions and
  those of lanes 2 and 5 47 um, so four write buses ran along the
  partitions' north edges.

The router's own routability check on the placement (``check_routability``,
a trial detailed route of a copy) foresees both::

  route_12_tile placement: may not route; a first detailed routing leaves
  30346 violations among 48450 nets, 4.4 a net where they lie. The tightest
  area, (523.3, 93.5) (525.5, 95.8) um, asks for 143% ...

Placement trials
----------------

Each trial is a floorplan and placement from the same netlist, judged by
that check. A join region holds one slice's 64 AO22 joins and four select
flops in 11 um by eight rows under that SRAM's read pins.

============================= ====== ========= ================= =====================
Floorplan                     Setup  Violations Per net         Verdict
                              (ps)   foreseen
============================= ====== ========= ================= =====================
route_12_tile                 +87.3  30,346    4.4               may not route
join regions                  +113.2 50,406    5.9               may not route
corridor 5, centre 0.70       +101.8 26,288    3.1               routes, crowded
corridor 5, centre 0.70,      +96.8  none      (124% at most,    routes
join regions                                   550 tracks over
                                               115%)
corridor 2, centre 0.80       +95.7  19,545    2.0               routes
corridor 2, centre 0.80,      +82.0  31,376    3.3               routes, crowded
join regions
============================= ====== ========= ================= =====================

Setup is at SS after placement. The join regions alone made the check
worse, since the read bus then ran along the channels of lanes 2 to 5 while
their write buses still ran sideways, and a centre at 0.80 grew crowded
inside. The fourth row is kept: join regions, a centre region at a density
of 0.70 (113.9 um wide) and 5 um corridors, which moves the SRAM groups of
lanes 3 and 4 25 um nearer their partitions.

Route
-----

============================================ ===================================
Figure                                       Value
============================================ ===================================
setup and hold after the clock tree          +56.5 ps, +6.3 ps
hold cells after the clock tree              7,350, 8.61% of the top's cell area
core clock after the tree (top's sinks, SS)  230.5 to 419.9 ps
global route before repair                   setup -360.8 ps (2,014 ends)
global route after repair                    setup +57.0 ps, hold +7.3 ps
gcell edges over after repair                50, at most 2 tracks, all with
                                             free tracks
share of the die over what detailed routing  9% (route_12_tile: 17%), 4,097
fills                                        tracks over 115% (11,880)
hold cells after the global route            9,975, 10.83% of the top's cell area
detailed route, violations after each call   63, 1, 0
detailed route, wall time                    175 s, 62 s and 14 s
============================================ ===================================

The first call of the detailed router counted 34,224 violations in
``route_10_tile``'s first iteration and 8,378 at the end of ``route_12_tile``.
Here it ended at 63, all on M4 and M5 at SRAM pins (22 minimum area, 14
end-of-line keep-out, and spacing). A second call from its wires left one
minimum area on M4 at an SRAM pin of lane 4, and the third call, after
taking up that net's wires, closed the route. The route stage now makes
those calls itself.

The hold cells grew from 8.61% to 10.83% of the top's cell area in the
global route's repair, 2,154 of them in the functional mode for 118 ends
that missed hold (worst -10.1 ps), most of them scan inputs of the record
writers' flops, whose hold the cell's view checks whatever the scan enable.
This is over the 10% that the plan allows, and stays a listed miss until the
final figure is known.

ECO
---

The ECO stage had never run through at the tile: the extraction refused the
unclosed routes of ``route_10_tile``, and on this route it first stopped on
a trunk list that only the tree stage had set. Its first complete run, one
round of clock balance and hold repair, left setup at -161.4 ps on ten ends
(``u_core_reset_sync.u_second_stage`` into ``u_core_settings.settings[14]``
through 13 hold buffers). Shift mode's hold repair does not see the
functional mode's setup, since each mode takes the session's only scene,
and nothing repaired setup after the balance. The stage now makes two
rounds at the tile (the partition keeps its one):

============================================ =================== ===================
Figure                                       Round 1             Round 2
============================================ =================== ===================
setup and hold before, extracted             -20.0 ps (4 ends),  -114.4 ps (10 ends),
                                             +7.1 ps             +6.2 ps
clock balance                                one delay buffer     none
                                             on most groups, to
                                             450.8 ps
repair                                       setup (10 ps kept),  setup by sizing
                                             hold in both modes   alone, hold ends
                                                                  that miss
hold cells added                             3,043 (2,408 in the  174
                                             functional mode)
cells resized, nets rerouted                 195, 5,442           26, 395
router violations after the closing calls    0                    0
============================================ =================== ===================

The final stage's extraction then gave setup +14.5 ps and hold +6.2 ps in
the functional mode at SS and FF, with 13,065 hold cells (1,113.2 um2,
13.38% of the top's 8,322.0 um2 of cells) and core clock arrivals at the
top's sinks of 271.4 to 479.5 ps at SS.

Hold cells
----------

A probe followed each hold cell to the pin that its chain ends at, on the
final database:

============================= ======= ========
End of the chain              Cells   um2
============================= ======= ========
scan input of a top flop      3,430   278.7
partition ``lane_rx_data``    2,899   272.3
SRAM ``wdata_in``             3,428   260.2
partition ``cfg_data``        1,664   163.8
data input of a top flop      493     38.9
other                         1,151   99.2
============================= ======= ========

The PHY inputs need their hold cells because the tile's budget counts from
the mean lane clock arrival at the tile's own registers, while each
partition's registers see that clock after their own tree (about 130 ps at
FF); the partition's budget counts from those registers, so it pads nothing
inside. The ECO's clock balance, which brings the top's groups and SRAM taps
to the partitions' register arrival, added 1,760 cells at the SRAM write
pins and 850 at scan inputs. The share stays over the 10% of the plan and is
listed as a miss.
