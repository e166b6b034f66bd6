Route 27: SRAM pin patches and the wider closing call
=====================================================

``route_26_tile``'s flow with the SRAM pin patches (commit ac2789f), built
from an empty build folder at eight threads, and its second and third ECO
rounds run again with the wider last closing call (commit 8e46e15). The
stages up to the global route repeat ``route_26_tile`` exactly (the same
hold cells, clocks and overflow), as the fixed thread count makes them.

=========================================== ================= =================
Figure                                      route_26_tile     route_27_tile
=========================================== ================= =================
global route: edges over capacity           108               108
hold cells after the route's repair         7.61%             7.61%
router violations after each call           173, 118, 95      0
first ECO round: hold cells, resized, nets  306, 235, 889     266, 180, 724
first ECO round: router                     114, 106, 116     0
second ECO round: hold cells, resized, nets stopped           403, 604, 1,877
second ECO round: router                                      26, 8, 6, then 26, 8, 0
third ECO round: hold cells, resized, nets                    26, 35, 122
third ECO round: router                                       0
=========================================== ================= =================

With the patches drawn before detailed routing, the route stage's first
call ended with no violation (from 21,878 at its first iteration, 644 s for
the stage). The ECO redrew all 6,720 patches after each round's repair.

The second ECO round's first flow (ac2789f) left six shorts after its
three calls, five of them at x = 320.8 to 321.3 um between y = 105.9 and
121.4 um, on the via column of a VDD and VSS M5 strap pair, in the gcell
column that the global route had already found most over capacity
(horizontal congestion of 4 tracks at x = 320.3 to 320.9 um, at the mouth
of the corridor west of the centre region). The third round's extraction
stopped on them (``RCX-0577``, 11 faults). On that round's database,
taking up every net of a standard cell within 1 um of the markers (261
nets) did not converge; within 3 um (745 nets) the router closed them all
in 2 minutes 51 seconds. The last closing call of the route and ECO stages
now does that, and the second round then ended with no violation.
