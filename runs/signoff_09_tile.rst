Sign-off 9: route_20_tile's layout, cut off by a machine shutdown
=================================================================

``signoff run signoff/hunter_tile.toml -j 8 --record`` on the layout of
``route_20_tile`` (commit b88da78, the ECO's slew repair on the test
controls' nets), started 2026-12-22 after ``route_20_tile``'s GDS. The
machine was shut down while the mutants and DRC checks were still running,
so the run gave no verdict, and its folder and the figures that it would
have recorded went with the machine. Before that, its log had shown:

* electrical: pass, with the five slew misses of ``signoff_08_tile`` on the
  ``test_mode`` net gone;
* slack: pass;
* ir: pass, VDD 1.34% and VSS 1.88% (the figures of ``signoff_08_tile``,
  since the grid is the same);
* rtl: pass.

The placement, mutants, drc and levels checks, and the own checks on this
layout, did not report. ``route_20_tile`` left one SRAM read clock 15.5 ps
early in the latency table, and was replaced by ``route_21_tile``.
