Sign-off 11: make signoff from a clean clone, route_27_tile's layout
====================================================================

``make signoff`` on a clean clone of commit d8d26b6, with ``build/`` a
link to an empty folder and ``SIGNOFF_JOBS=12``, started 2026-12-22 16:27
UTC and meant as release 1.1. It took 3,854 s (64.2 minutes) and ended with
15 steps passed and one failed, the top's sign-off, so it is not a
release. Its top layout is ``route_27_tile``'s: ``2_place.def``,
``5_route.def``, ``5_eco_1.def``, ``6_final.def`` and the merged GDS have
the same MD5 sums as that run's.

::

  == lane-layout: make views LEVEL=hunter_lane                      pass (61 s)
  == tile-layout: make finish LEVEL=hunter_tile                     pass (1538 s)
  == lane-signoff: signoff run signoff/hunter_lane.toml -j 12       pass (385 s)
     SIGNOFF PASS hunter_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  == tile-signoff: signoff run signoff/hunter_tile.toml -j 12       FAIL (1220 s)
     SIGNOFF FAIL hunter_tile (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's placement check passed on the routed tile for the first time in
a full sign-off run (``PASS  placement    4 of 4 items passed``), and on
the placed database before routing as well (``make place-signoff``, 4 of 4,
``RESULT 0``).

The two failures::

  FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 2 pins over; worst _59487_/A 0.4039 ns (at most 0.32), load_slew49123/A 0.3934 ns (at most 0.32)
  FAIL  routing      5 of 8 items passed
          fail rules/Corner_Spacing/M4: 4 ... at 160.325 123.636 um, ... 244.133 108.516 um, ... 471.942 108.516 um and 1 more
          fail rules/Lef58EolKeepOut/M4: 6 ... _18653_ and net31922 at 461.046 123.648 um ...
          fail rules/Lef58SpacingEndOfLine/M4: 2 ... net25032 and net41424 at 628.134 108.540 um

* Routing: all 12 faults lie at the SRAM pin patches (y = 108.5 and
  123.6 um), between a patch and another net's M4: a via of another net on
  the pins' own track in a gap between pin groups, whose enclosure ended
  20 nm short of a patch, and wires on the track just south of the SRAM's
  edge that ended diagonally next to a patch's corner. The router had
  reported none, and its ``-check_only`` call on the final database counts
  none either: it does not check its rules against wiring that a script
  drew. The sign-off's routing check on ``route_27_tile``'s ``5_route``
  database failed the same way (5 of 8). On the same global route, with
  M4 routing blockages beside the patches while the router runs
  (``sram_pin_keepouts_add``), the router ended with no violation and the
  sign-off's routing check passed (6 of 6, ``signoff run --only routing``
  with its own ``--out``).
* Slew: both pins are at the end of nets that the third ECO round's slew
  repair made (a BUFx2 at x = 305 um driving an inverter at x = 330 um, and
  one more beside it), routed through the crowded mouth of the corridor
  west of the centre region, which the global route had found 4 tracks
  over capacity. The round's repair saw those nets without wires, and no
  later step looked at them. A fourth ECO round now repairs on the third's
  extracted wires.

Figures that passed (the top):

=================================== ===================================================
Item                                Figure
=================================== ===================================================
slack (sign-off)                    setup +24.0 ps at SS; hold +4.5 ps (functional) and
                                    +3.6 ps (shift) at FF
flat timing (own check)             37 items, setup +10.0 ps, hold +5.3 ps on the core
                                    clock at FF
core clock insertion, skew          452.1 ps; 53.2 ps after the offsets (86.5 ps before)
lane clocks                         223.0 ps, skew 33.8 ps
latency table                       93 of 93 rows, from -12.5 to +10.3 ps
Gray bus skew                       176.2 ps
utilization, hold cells, SLVT       51.47%; 7.56% of cell area; 2.30%
IR, DRC, LVS, placement, clocks     pass
power                               326.7 mW
=================================== ===================================================

The shift hold of +3.6 ps at FF (a settings synchronizer's first stage)
and the functional +4.5 ps are under release 1.0's +6.7 ps: the later ECO
rounds repaired shift hold only to a margin of 0. The fourth round takes
the shift ends back to the 6 ps margin. The utilization is 0.38 points
over release 1.0's, from the placement stage's new draw (6,874 um2 of cells
after placement against 6,755).
