Sign-off 7 of the partition: the locked outline
===============================================

The partition was laid out at its locked outline (336 rows, a die of
94.986 x 91.800 um, 8,719.7 um2 against the goal of 8,720 um2) on the RTL
of the record fix and the SLVT clock buffers, and signed off twice, each
with ``--record`` at four jobs beside the tile's layout runs.

The first run (main at 8c83a8e, 43 minutes) passed 26 checks and
failed ``gatesim``, 0 of 24 items::

  %Error: record_writer.sv:317: Assertion failed in
    hunter_tile_tb.dut.gen_lane[0].u_record_writer.fill_follows_pointers

The partition's gate-level runs simulate the tile's RTL around the
partition's netlist from random power-up values, and the writer's check of
its fill counts against its pointers fired at time 0, before any reset.
The check now starts at the writer's first reset, outside synthesis
(9681fba), and the tile's netlist is unchanged. A run of ``--only gatesim``
then passed 24 of 24.

The second run, on 9681fba (51 minutes)::

  PASS  lock, placement, size, structure, design, lvs, grid, equiv, electrical,
        parasitics, corners, slack 36 of 36, routing, rtl, clocks, constrained,
        exceptions, sdc, crossings, bench, power, ir, coverage, drc, gatesim 24 of 24,
        mutants, goals
  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, faults, record

================================== =================
Figure                             Value
================================== =================
die area                           8,719.7 um2
utilization (sign-off's figure)    62.0%
setup slack at SS, TT, FF          +99.0, +114.0, +123.4 ps
hold slack, worst                  +10.4 ps (FF, both modes)
IR drop                            0.15%
power                              5.60 mW
core clock mean arrival (SS)       146.9 ps
lane clock mean arrival (SS)       188.5 ps
clock skew                         51.8 ps
coverage, lines and branches       99.26% and 97.57%
mutants                            93.3% (control 90.0%)
synthesized and placed cells       27,420 and 31,079
DRC                                0 judged markers
GDS (SHA-256)                      f13c6618badc029a...
================================== =================

The bench's ``rtl_simulation_s`` read 42.2 s in this run, with the tile's
routing and a CI run on the machine, against 31.9 s in the first.
