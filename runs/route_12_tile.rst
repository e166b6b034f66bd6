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
