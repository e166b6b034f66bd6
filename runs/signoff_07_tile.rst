Sign-off 7: route_17_tile's layout
==================================

``signoff run signoff/hunter_tile.toml -j 10 --record`` on the layout of
``route_17_tile`` (commit a9c0031, the SRAM taps at their pins' centre and
the finer delay steps), every check, started 2026-12-21 23:10 beside the
own checks and two layout runs. It took 63 minutes.

::

  OPEN  placement    3 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  OPEN  ir           1 of 2 items passed, 1663 s
          pass drop/VDD 1.8294 % (at most 2), 12.8 mV at gen_lane[1].gen_slice[3].u_record_ram.u_macro (162.168, 127.9)
          fail drop/VSS 2.4021 % (at most 2), 16.8 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  PASS  mutants      2 of 2 items passed, 3340 s
  PASS  drc          3 of 3 items passed, 3782 s
  SIGNOFF OPEN hunter_tile (not signed off): 27 passed; open: placement, ir

The clock changes left the grid as it was, and the drop is the same as in
``signoff_05_tile`` to the last digit. Setup is +14.8 ps at SS in the
functional mode (from ``cap_tready``), hold +7.3 ps, 326.5 mW at the
workload, coverage 99.37% of lines and 98.31% of branches, mutants 90%
(control 75%). The own checks on the layout passed except the hold-cell
share (10.33%). The layout was replaced by the ones that followed, and
``runs/signoff.csv`` holds their figures, not these.
