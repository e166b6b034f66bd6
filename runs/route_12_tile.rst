Route 12: the SRAMs on the M4 tracks, and the global route's M6 and M7 over them
================================================================================

These runs took the layout of ``route_10_tile`` (485 rows) with each SRAM
also moved down onto the M4 tracks (f87191c), at eight threads.

Global route over the SRAMs
---------------------------

A probe's first detailed iteration on ``route_10_tile`` had found most M6
shorts over the lower SRAM rows of lanes 3 and 4. Two runs cut the global
route's capacity over each SRAM to what the supply stacks leave:

============================= ============================= =====================
Capacity taken over the SRAMs First global route            Outcome
============================= ============================= =====================
M6 70%, M7 50%                6,914 tracks over (M6 5,897)  ``GRT-0116``; setup
                                                            -943.1 ps before repair
M6 15%, M7 35%                1,036 tracks over, 2 edges    ``GRT-0116``
                              short of free tracks
none (``route_10_tile``)      87 tracks over                routed
============================= ============================= =====================

The figures of the second run come from the stacks' pads (M6 54 x 266 nm,
about six M6 tracks at each strap; M7 32 x 288 nm every 0.38 um, about a
third of the M7 tracks that cross an SRAM). Even that left the horizontal
traffic into the centre with no room, so the word buses of both halves need
the M6 over those SRAMs, and the adjustments are not kept.

The third run, without them, goes on to detailed routing.

Detailed route on the M4 tracks
-------------------------------

Without the cuts, and with each SRAM on the M4 tracks, the clock tree came
to setup +72.3 ps and hold +6.1 ps with 6,789 hold cells (8.03% of the
top's cell area), and the global route after repair to setup +39.4 ps and
hold +9.1 ps with 236 edges over, up to 8 tracks. The detailed route, beside
a CI run, counted::

  43,864  38,037  16,250  14,621  12,809  9,287  8,378

in its first seven iterations, more slowly than ``route_10_tile`` and again
mostly M6 and M7 shorts and spacing and V6 cut spacing (at 12,809: 3,495 M6
and 3,187 M7 shorts, 2,138 V6 cut spacing). Its eighth iteration had run 26
minutes when the session's work was committed, so this layout has no
result yet.

What is left to try
-------------------

The M6 and M7 violations sit over the SRAM rows next to the centre, where
the word buses of both halves cross into the centre's region. Ways that
these runs have not tried: letting the buses enter the centre below the
SRAM rows (a centre region that leaves the lower channel free, or the
groups of lanes 3 and 4 further out), signal routing on M8 between the
straps over the strip, and a supply grid over the SRAMs with fewer stacks
under each M8 strap.
