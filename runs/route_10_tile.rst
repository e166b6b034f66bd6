Route 10: the tile at 485 rows
==============================

The tile was taken through placement, the clock tree, global routing and
detailed routing at 485 rows (a die of 770.2 x 133.11 um, 102,522 um2) with
the SRAMs turned, each SRAM moved onto the M5 tracks, the repair's noise
cures off and 15 um corridors beside the centre's region, on main at
65edc81's layout scripts (0324605), at eight threads. The same stages at
four threads gave the same figures.

========================================== ==================================
Figure                                     Value
========================================== ==================================
top cells after placement                  6,767.6 um2 in 41,554 cells
top utilization (``check-utilization``)    51.13% (pass, 52% within 2 points)
setup at SS after placement, ideal clocks  +87.3 ps
setup and hold after the clock tree        +74.4 ps, +7.0 ps
hold cells after the clock tree            7,414, 8.60% of the top's cell area
core clock after the tree (top's sinks)    234.2 to 428.3 ps at SS
global route after repair                  setup +42.4 ps, hold +8.7 ps
gcell edges over after repair              178, at most 7 tracks, all with
                                           free tracks
detailed route                             7,592 violations when it stopped
========================================== ==================================

The global route after repair stopped the stage under its old rule (more
than 20 edges over). The rule now stops only far over capacity, and the
detailed route's own count is the gate.

Detailed route
--------------

The router's violations by iteration::

  34,224  11,429  7,430  5,264  4,538  1,769  1,262  1,057  915  746  7,592

It stopped after 56 minutes. Until the tenth iteration most violations
were M6 and M7 shorts and spacing and V6 cut spacing (at the sixth: 306 M6
and 269 M7 shorts, 225 V6 cut spacing). The final report holds 7,587
markers, 6,714 of them ``RightWayOnGridOnly`` on M4, one at each SRAM pin:
the turned SRAM's pins are 24 nm squares whose centres lay 12 nm off the M4
tracks, so each pin's landing broke M4's on-grid rule. A probe's first
iteration on the same global route counted 33,723 M6 shorts, most of them
over the lower SRAM row of lanes 3 and 4 (x = 250 to 300 and 450 to 550
um), where the word buses of both halves cross into the centre. Over a
turned SRAM each rail meets the M8 straps by a stack whose M6 and M7 pads
are the width of a strap, one every 0.38 um under two thirds of the SRAM,
and the global route counted M6 and M7 there as free.

The extraction of the ECO stage then refused the layout (``RCX-0577``, 278
shorts), so nothing was measured on it.

What followed
-------------

A supply grid with one M6 strap of each net across each SRAM and four pairs
of M7 straps (``route_11_tile``) made the detailed route worse. The next run
(``route_12_tile``) moves each SRAM down onto the M4 tracks as well and
keeps the global route's M6 and M7 over the SRAMs to what the pads leave.
