Sign-off 12: make signoff from a clean clone, route_29_tile's layout
====================================================================

``make signoff`` on a clean clone of commit 16d87d9, with ``build/`` a
link to an empty folder and ``SIGNOFF_JOBS=12``, started 2026-12-22 18:45
UTC and meant as release 1.1. It took 4,731 s (78.9 minutes; a CI run
shared the machine for its last 8 minutes) and ended with 14 steps passed
and 2 failed. Both levels gave **SIGNOFF PASS**; the own flat timing check
missed, so release 1.1 is not cut. Its top layout is ``route_29_tile``'s:
``2_place.def``, ``5_route.def``, ``5_eco_1.def``, ``6_final.def`` and the
merged GDS have the same MD5 sums as that run's.

::

  == lane-layout: make views LEVEL=hunter_lane                      pass (65 s)
  == tile-layout: make finish LEVEL=hunter_tile                     pass
  == tile-bumps: make bumps-check                                   pass (1 s)
  == lane-signoff: signoff run signoff/hunter_lane.toml -j 12       pass (460 s)
     SIGNOFF PASS hunter_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  == tile-signoff: signoff run signoff/hunter_tile.toml -j 12       pass
     SIGNOFF PASS hunter_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  == hunter_lane-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_lane-timing: make own-timing-checks LEVEL=hunter_lane   FAIL (check-flat-timing)
  == hunter_tile-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_tile-timing: make own-timing-checks LEVEL=hunter_tile   FAIL (check-flat-timing)
  == bench-latency: make bench                                      pass
  14 passed, 2 failed

Sign-off of the top: SIGNOFF PASS
---------------------------------

30 checks passed and 4 were not applicable; among them placement (4 of 4),
routing (6 of 6), electrical (13 of 13), slack (42 of 42), IR, DRC (3 of
3), LVS (7 of 7), clocks, mutants and record::

  setup/func/SS   0.007979 ns, cap_tready to u_capture_output.free_count[0]
  hold/func/FF    0.004698 ns, u_capture_output.gen_row[0].entry[13] to u_capture_output.gen_slot[1].data[22]/SI
  hold/shift/FF   0.004698 ns (the same path)
  output_setup/func/SS  0.04549 ns, u_capture_output.port_select[0] to cap_tdata[9]
  drop/VDD 1.4117 % (at most 2), 9.88 mV at core_trunk_leaf_u_lane6_sram_read (609.984, 102.33)
  drop/VSS 1.8873 % (at most 2), 13.2 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  lines 99.371 %, branches 98.308 %; mutants 90 % (control 75 %)
  figures: cell_area_um2=8168.6 wire_length_um=1.0139e+06 power_mw=326.61 setup_slack_ns=0.007979
           hold_slack_ns=0.004698 timed_endpoints=48094 rtl_simulation_s=12.2

The partition's sign-off equals ``signoff_07_lane``'s.

Own checks
----------

=================================== ====== ========================================================
Step                                Result Figures
=================================== ====== ========================================================
scan shift, partition and top       pass   36 chains at the top, 2,502 flops the longest, 0 of 64
                                           bits wrong in each
four-state reset check              pass   18,921 samples of control outputs known at the top
area checks, top                    pass   utilization 51.47%, 7 channels of 1.014 um, hold
                                           buffers 7.65%, SLVT 2.32%
area checks, partition              pass   utilization 59.04%, hold buffers 2.85%, SLVT 1.12%
flat timing (both timing steps)     MISS   func slow setup core_clk: WNS -4.8 ps, TNS -22.0 ps, 8
                                           ends, worst at cap_tdata[162]; the other 36 items pass
                                           (hold +6.1 ps at FF in both modes)
clock insertion, skew, latency      pass   core clock 454.6 ps, skew 54.7 ps after the offsets
table, Gray bus skew                       (87.4 ps before); lane clocks 223.0 ps; latency table
                                           rows -12.2 to +12.3 ps; Gray bus skew 177.8 ps; each
                                           -bad case missed, as it must
make bench                          pass   12 runs, capture latency 7 cycles in each
=================================== ====== ========================================================

What failed or went unchecked
-----------------------------

* The own flat timing check misses setup at SS on eight capture outputs,
  by up to 4.8 ps at ``cap_tdata[162]``, where the sign-off's output setup
  check reads +45.5 ps on the capture outputs (worst ``cap_tdata[9]``) and
  ``route_27_tile``'s flat check had passed (setup +10.0 ps). The cause of
  the 50 ps between the two readings of the same output ports is not yet
  found; both timing steps fail on this one check, since
  each runs it. It stays a listed miss.
* The hand-off views, ``runs/signoff.csv`` and the integration notes were
  not renewed from this run, since it is not a release.

A first look at the miss, in the check's own session on the same layout
(``scripts/signoff/timing_session.tcl`` with a path report added, func
mode, slow corner): the path to ``cap_tdata[162]`` launches at
``u_capture_output.gen_slot[1].data[162]`` (clock at 441.5 ps) and runs
through its output mux (``_40579_``), the port buffer ``output23935`` and
then a chain of five hold buffers (``hold47067`` to ``hold47071``, BUFx2)
that the ECO's hold repair put on the port net for the output's hold
budget; the last of them takes 113.8 ps to drive the wire to the port,
against about 24 ps for each of the others. The capture side is the
budget's reference register (``u_merge.gen_copy[4].head[0]``, 393.4 ps)
less the 425 ps output budget. So the flat check's -4.8 ps comes from a
weak hold buffer placed far from its port; the sign-off's +45.5 ps on the
capture outputs reads that last wire differently. Not yet checked: where
the repair placed that buffer, and why the sign-off's reading differs.
