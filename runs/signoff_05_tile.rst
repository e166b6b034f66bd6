Sign-off 5: the tile's layout of route_15_tile, every check
============================================================

``signoff run signoff/hunter_tile.toml -j 10`` on the layout of
``route_15_tile`` at commit f225329 (flow of b9ba7e9, and the bench before
the lane clock copy of e91df20), every check, started 2026-12-21 19:30. It took 64 minutes, beside the top's own checks and,
for its last half hour, a CI run.

::

  OPEN  placement    3 of 4 items passed, 64 s
          error legal: check_placement gave no verdict [open: tool: ...]
  PASS  crossings    17 of 17 items passed, 303 s
  PASS  bench        25 of 25 items passed, 782 s
  PASS  electrical   13 of 13 items passed, 838 s
  PASS  slack        42 of 42 items passed, 844 s
  PASS  routing      6 of 6 items passed, 1203 s
  PASS  lvs          7 of 7 items passed, 1320 s
  OPEN  ir           1 of 2 items passed, 1454 s
          pass drop/VDD: 1.8294 % (at most 2), 12.8 mV at gen_lane[1].gen_slice[3].u_record_ram.u_macro (162.168, 127.9)
          fail drop/VSS: 2.4021 % (at most 2), 16.8 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  PASS  gatesim      24 of 24 items passed, 1466 s
  PASS  clocks       13 of 13 items passed, 1783 s
  PASS  mutants      2 of 2 items passed, 3557 s
  PASS  drc          3 of 3 items passed, 3819 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       10 of 16 items passed, 0 s
          fail setup_slack_ns: 0.027631, recorded as -0.18069 (within 0.0188)
          fail die_area_um2: 1.0252e+05, recorded as 1.3829e+05 (within 2.77e+03)
  SIGNOFF FAIL hunter_tile (not signed off): 27 passed; failed: record; open: placement, ir

Every check of the layout passed but the IR drop on VSS and the
check_placement ``tool:`` row, both on the pending list. Setup is +27.6 ps
at SS in the functional mode and +275.0 ps in shift mode, hold +3.9 ps at
FF in the functional mode and +10.8 ps in shift mode. Coverage is 99.37%
of lines and 98.31% of branches, mutants 90% (control 75%), and the bench's
runs took 36.2 s together. The tile draws 326.2 mW at the workload's
activity, 312.0 mW of it in the partitions and the SRAMs.

The record check compares the run's figures with the last recorded ones in
``runs/signoff.csv``, which were those of ``signoff_03_tile`` on the frozen
RTL at the 179.6 um outline (setup -180.7 ps, die 138,290 um2). The next
run, ``signoff_06_tile``, records this layout's figures with ``--record``.
