Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` on a clean clone of commit 1115367, with ``build/`` a
link to an empty folder and ``SIGNOFF_JOBS=12``, started 2026-12-22 02:30
UTC, the first run of the session after one earlier rebuild at fce2a3a
(stopped after its layouts, see ``runs/signoff_10_tile.rst``). It took
3,864 s (64.4 minutes) and ended::

  == lane-layout: make views LEVEL=hunter_lane                      pass (115 s)
  == tile-layout: make finish LEVEL=hunter_tile                     pass (641 s)
  == tile-bumps: make bumps-check                                   pass (2 s)
  == lane-signoff: signoff run signoff/hunter_lane.toml -j 12       pass (571 s)
     SIGNOFF PASS hunter_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  == tile-signoff: signoff run signoff/hunter_tile.toml -j 12       pass (1666 s)
     SIGNOFF OPEN hunter_tile (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults
  == hunter_lane-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_lane-timing: make own-timing-checks LEVEL=hunter_lane   pass (409 s)
  == hunter_tile-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_tile-timing: make own-timing-checks LEVEL=hunter_tile   pass (409 s)
  == bench-latency: make bench                                      pass (31 s)
  16 passed, 0 failed

Layouts
-------

The partition was built from the same sources as ``signoff_07_lane``'s
layout and gave the same figures in every check. The top's layout is
``route_22_tile``'s: its ``6_final.def`` is byte for byte that of
``route_22_tile``'s run (the same MD5 sum). Each stage ran at eight
threads.

Sign-off of the partition: SIGNOFF PASS
---------------------------------------

28 checks passed, 6 not applicable. Setup +99.0 ps at SS, hold +10.4 ps at
FF, IR drop 0.15%, 0 DRC markers, coverage 99.26% of lines and 97.57% of
branches, mutants 93.3% (control 90.0%), ``rtl_simulation_s`` 17.3 s. The
figures equal those of ``signoff_07_lane`` and ``runs/signoff.csv``.

Sign-off of the top: SIGNOFF OPEN
---------------------------------

29 checks passed and 4 were not applicable; only placement is open, on
its pending ``tool:`` row::

  OPEN  placement    3 of 4 items passed, 27 s
          legal: check_placement gave no verdict
          (RESULT 1 vector::_M_range_check: __n (which is 440) >= this->size() (which is 139))
  PASS  bench        25 of 25 items passed, 278 s
  PASS  electrical   13 of 13 items passed, 299 s
          slew/func/SS: 0 pins over; worst hold33566/Y 0.2524 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 301 s
          setup/func/SS: 0.018983 ns, cap_tready to u_capture_output.free_count[3]$_DFF_P_/D
          hold/func/FF: 0.006654 ns, u_merge.gen_copy[6].next[40]$_DFF_P_/QN to u_merge.gen_copy[6].head[40]$_DFF_P_/SI
          setup/shift/SS: 0.18457 ns; hold/shift/FF: 0.006654 ns
  PASS  coverage     6 of 6 items passed, 408 s
          lines 99.371 %, 1895 of 1907; branches 98.308 %, 639 of 650
  PASS  lvs          7 of 7 items passed, 508 s
  PASS  power        13 of 13 items passed, 553 s
          total: 326.4 mW on the run test=workload, mode func, corner TT
  PASS  routing      6 of 6 items passed, 599 s
          opens: 0 of 62520 signal nets open; rules: 0 violations; shorts: 0
  PASS  ir           2 of 2 items passed, 660 s
          drop/VDD 1.3689 % (at most 2), 9.58 mV at rebuffer42822 (609.93, 102.33)
          drop/VSS 1.8819 % (at most 2), 13.2 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  PASS  clocks       13 of 13 items passed, 729 s
  PASS  gatesim      24 of 24 items passed, 828 s
  PASS  rtl          6 of 6 items passed, 1480 s
  PASS  drc          3 of 3 items passed, 1499 s (258 rules of the deck)
  PASS  mutants      2 of 2 items passed, 1658 s
          all 90 % (at least 85), 27 of 30 caught; control 75 % (at least 70), 15 of 20 caught
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  figures: bench_capture_words_pct=100 synth_cells=36164 die_area_um2=1.0252e+05 core_area_um2=1.0058e+05
           cell_area_um2=8225.1 wire_length_um=1.0259e+06 power_mw=326.36 period_ns=0.941 setup_slack_ns=0.018983
           hold_slack_ns=0.006654 timed_endpoints=48090 exceptions=23 excepted_endpoints=2460 max_delays_ns=4.918

The bench's twelve runs took 17.2 s together (``rtl_simulation_s``), under
the 30 s aimed at, while the other checks ran beside it
(``runs/bench_time.rst``). The record check compared the figures with
``runs/signoff.csv``, which then held ``signoff_06_tile``'s, and found all
within 2%; later ``--record`` runs renewed them (below).

Own checks
----------

=================================== ====== ========================================================
Step                                Result Figures
=================================== ====== ========================================================
scan shift, partition and top       pass   36 chains at the top, 2,502 flops the longest, 0 of 64
                                           bits wrong in each
four-state reset check, RTL and     pass   18,921 samples of control outputs known at the top
final netlists, both levels
area checks, partition              pass   hold buffers 2.85% (149.4 of 5,251.1 um2), SLVT 1.12%
area checks, top                    pass   utilization 51.09% (52% within 2 points), 7 channels of
                                           1.014 um, hold buffers 10.00% (822.3 of 8,225.1 um2,
                                           9.998%), SLVT 2.20%
timing checks, top (12 of 12)       pass   flat timing 37 items, setup +10.3 ps and hold +6.9 ps on
                                           the core clock; core clock insertion 450.7 ps, skew 49.0
                                           ps after the offsets (82.1 ps before); lane clocks 223.0
                                           ps, skew 33.8 ps; latency table 93 of 93 rows within 15
                                           ps; Gray bus skew 200.4 ps; each -bad case missed, as it
                                           must
make bench                          pass   12 runs, capture latency 7 cycles in each
=================================== ====== ========================================================

What failed or went unchecked
-----------------------------

* The sign-off command's check_placement stopped on the tile, as in every
  earlier run (``signoff/pending``, a ``tool:`` row); the flow's own
  check_placement after the ECO's last placement stands in and ran clean.
  The design is therefore not signed off at the top.
* The top's 36,164 synthesized cells lie over the ceiling of 36,000 in the
  pending list. The sign-off's size check, whose bar is 54,000, passed.
* The hold-cell share passes by 0.25 um2.
* Figures that rest on the SRAM's typical-only timing view and on its
  power as Liberty and the power setting give it are estimates (the
  sign-off's notes on slack, power and IR).
* The run does not build the hand-off views; they were built by ``make
  handoff-all LANE_RUN=signoff_07_lane TILE_RUN=route_22_tile`` at 3554adb,
  whose layouts are the same.

Figures recorded
----------------

``make signoff`` does not record. The top's figures in ``runs/signoff.csv``
were renewed afterwards on ``route_22_tile``'s layout (the same as the
release's) at 3554adb, with ``signoff run signoff/hunter_tile.toml --only
design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc,record
--record -j 8`` and its own ``--out``. That run had no sign-off report of
the partition in its build folder, so its power check counted each
partition at its Liberty power alone and recorded 281.5 mW for the tile.
With the partition's report of this release in place, ``--only power
--record`` then recorded 326.4 mW, as in the release run. The committed
file holds: setup +0.018983 ns, hold +0.006654 ns, 326.364 mW, 8,225.15
um2 of cells, 1.02591e+06 um of wire, 48,090 timed endpoints, the rest as
before. The partition's figures were not renewed, since they equal the
release's.
