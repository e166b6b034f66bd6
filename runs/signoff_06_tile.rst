Sign-off 6: route_15_tile's layout, recorded
============================================

``signoff run signoff/hunter_tile.toml -j 14 --record`` on the layout of
``route_15_tile`` at commit b1fef38 (flow of b9ba7e9, the bench with the
lane clock copy of e91df20), every check, started 2026-12-21 20:36. It
took 46.3 minutes and wrote its figures into ``runs/signoff.csv``.

::

  OPEN  placement    3 of 4 items passed
          error legal: check_placement gave no verdict [open: tool: ...]
  PASS  bench        25 of 25 items passed
  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed, 1044 s
  PASS  lvs          7 of 7 items passed, 1432 s
  OPEN  ir           1 of 2 items passed, 1440 s
          pass drop/VDD: 1.8294 % (at most 2), 12.8 mV at gen_lane[1].gen_slice[3].u_record_ram.u_macro (162.168, 127.9)
          fail drop/VSS: 2.4021 % (at most 2), 16.8 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  PASS  mutants      2 of 2 items passed, 1765 s
  PASS  drc          3 of 3 items passed, 2764 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF OPEN hunter_tile (not signed off): 27 passed; open: placement, ir

Everything that failed is on the pending list: the IR drop on VSS and the
``tool:`` row of check_placement. The figures match ``signoff_05_tile``:
setup +27.6 ps at SS and +275.0 ps in shift mode, hold +3.9 ps at FF and
+10.8 ps in shift mode, coverage 99.37% of lines and 98.31% of branches,
mutants 90% (control 75%), and 326.2 mW at the workload's activity. The
bench's runs took 36.1 s together with the new bench.
