Sign-off 6 of the partition: the same layout, streamed without timestamps
==========================================================================

The partition's layout of ``route_02_lane`` was rebuilt from commit 32ff9d5.
Its DEF, netlist and parasitics came out identical to those that
``signoff_05_lane`` had passed; only the GDS differed, in the timestamps
that the stream wrote into each cell. The GDS is now written without them
(``scripts/pin_shapes.py``), so a rebuild of an unchanged partition streams
the same bytes and the top's levels check can keep reading this run. The
views were written again too, with the scan clock apart from the functional
clocks, which took the view's minimum period of ``scan_clk`` from 10.31 ns
to 1.53 ns; the views are not part of this run.

The run (``--record``, five jobs, 77 minutes beside other work)::

  PASS  lvs 7 of 7, grid 7 of 7, routing 5 of 5, equiv 5 of 5, crossings 13 of 13,
        electrical 13 of 13, slack 36 of 36, bench 16 of 16, drc 3 of 3, power 4 of 4,
        ir 2 of 2, gatesim 22 of 22, coverage 6 of 6, mutants, ...
  SIGNOFF PASS hunter_lane: 26 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults, record

================================== =================
Figure                             Value
================================== =================
setup slack, worst                 +97.2 ps
hold slack, worst                  +11.8 ps (FF)
IR drop                            0.095%
power                              5.60 mW
core clock mean arrival (SS)       219.8 ps
lane clock mean arrival (SS)       312.4 ps
clock skew                         98.4 ps (all clocks)
coverage, lines and branches       99.54% and 98.22%
GDS (SHA-256)                      2c404f1d2705f568...
================================== =================

Later rebuilds of the partition on the tile's flow changes (commits up to
3d9e54d) streamed the same GDS bytes again.
