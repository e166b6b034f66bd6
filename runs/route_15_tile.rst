Route 15: route_13_tile's route with the three-round ECO
========================================================

This is the tile's layout for sign-off. It takes ``route_13_tile``'s
floorplan, placement, clock tree and closed detailed route unchanged (the
tree built toward 163 ps inside the partitions) and runs the ECO of b9ba7e9
on it, at eight threads. The ECO at the tile now:

* balances the top's clock groups and SRAM taps toward the partitions'
  measured register arrival, 140 ps behind their pins (427.8 ps from the
  tile pin), where it had aimed at 450.8 ps;
* repairs slew and load on the extracted wires with 20% in hand, then
  setup with 10 ps in hand, then hold in both modes, and moves no cell;
* keeps the taps, SRAMs and partitions fixed, and stops if one moves;
* makes three rounds, the last sizing cells only, each routing only the
  nets that it changed, with the router's closing calls.

============================================= ============= ============= =============
Figure                                        Round 1       Round 2       Round 3
============================================= ============= ============= =============
setup at SS before the round, extracted       -20.0 ps      -66.7 ps      -18.4 ps
hold at FF before the round                   +7.1 ps       +11.0 ps      +11.0 ps
slew violations found (20% in hand)           260           41            11
hold cells added                              1,026         84            33
cells resized, nets rerouted                  294, 2,253    55, 255       11, 81
router violations left                        0             0             0
============================================= ============= ============= =============

The balance delayed 14 of the 157 clock gates and a few taps, against one
delay buffer on most groups toward 450.8 ps. The first round's slew
buffers routed about 47 ps slower than its setup repair saw, which the two
later rounds took back.

Final figures, from the final stage's extraction:

========================================== ============================================
Figure                                     Value
========================================== ============================================
setup at SS, functional mode               +10.4 ps
hold at FF, functional mode                +11.0 ps
hold cells                                 10,800, 939.4 um2, 11.54% of the top's
                                           8,143.8 um2 of cells (13.36% with the ECO
                                           toward 450.8 ps)
core clock at the top's sinks, SS          270.8 to 476.6 ps
APB clock, SS                              445.0 to 540.3 ps
========================================== ============================================

Hold cells by the pin that their chain ends at:

============================= ======= ========
End of the chain              Cells   um2
============================= ======= ========
partition ``lane_rx_data``    2,899   272.3
scan input of a top flop      2,927   238.0
partition ``cfg_data``        1,657   163.1
SRAM ``wdata_in``             1,880   143.8
data input of a top flop      351     28.0
other                         1,086   94.2
============================= ======= ========

The balance toward the measured latency took out 1,548 hold cells at the
SRAM write pins and 503 at scan inputs. The PHY inputs' 272.3 um2 are those
that the partition's budget, which counts from its own registers, leaves to
the top (``route_13_tile``). The share stays over the plan's 10%.
