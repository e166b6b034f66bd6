Sign-off 13, partition: the repaired RTL's layout
==================================================

``signoff run signoff/hunter_lane.toml -j 4 --record`` on the partition's
layout of the repaired RTL (synthesis of 71ee8f1, the flow of a86fea6,
which leaves the partition's layout as route_30_tile built it), with the
crossings entry of commit 3b507e5. It took 1,568 s beside the top's route
stage and wrote the partition's figures to ``runs/signoff.csv``
(b6f1420)::

  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  setup +98.8 ps at SS, hold +10.5 ps at FF, IR drop 0.18%
  lines 99.28 %, branches 97.84 %; mutants 93.3 % (control 85.0 %)
  synth_cells=27706 cell_area_um2=5258.3 wire_length_um=1.461e+05
  power_mw=5.62 rtl_simulation_s=21.1

An earlier run of the same command on this layout had failed one check,
crossings, on the scan chains' new ends::

  fail unlisted/func: 2 crossings with no [[crossing]] entry:
  u_primitive_detect.dword_q[6] (lane_rclk) to scan_out[0] (core_clk),
  u_record_build.gen_short_row[1].stored[44] (lane_rclk) to scan_out[1]

The chains are stitched by location, so the repaired RTL's new flops moved
their last flops. The entry for chain ends into ``scan_out`` now names the
two new ones in place of the three that no longer end a chain; the check
then passed 13 of 13.

Against the partition of release 1.0 (``signoff_07_lane``)
-----------------------------------------------------------

====================== ================= ==================
Figure                 signoff_13_lane   signoff_07_lane
====================== ================= ==================
setup at SS            +98.8 ps          +99.0 ps
hold at FF             +10.5 ps          +10.4 ps
lane clock setup       +113.2 ps         +262.7 ps
synthesized cells      27,706            27,420
utilization (own)      59.14%            59.04%
hold buffers (own)     2.83%             2.85%
IR drop                0.18%             0.15%
coverage               99.28 / 97.84 %   99.26 / 97.57 %
mutants (control)      93.3 (85.0) %     93.3 (90.0) %
====================== ================= ==================

The lane clock's paths are 150 ps longer (the record build's continued
runs and deferred start headers, and the scrambler and CRC) and keep 113
ps. The partition's own checks (scan shift, both four-state checks, the
area checks, insertion and skew) passed on the same build.

What failed or went unchecked
-----------------------------

The control mutants dropped from 90% to 85%, over their bar; three
mutants survived (a stuck lane reset in ``locked_before``, the scan clock
input of the lane clock mux, and the settings toggle compare that drives
``cfg_reload``), and no test was added for them in this run.
