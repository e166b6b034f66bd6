Sign-off 15, top: route_36_tile
================================

``signoff run signoff/hunter_tile.toml -j 12 --record`` at commit 57cf082
on ``route_36_tile``, after ``signoff_14_lane``. It took 1,601 s beside
the own timing checks and wrote the top's figures to ``runs/signoff.csv``::

  SIGNOFF PASS hunter_tile: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  slack setup/func/SS pass 0.031037 ns, u_lane7/rec_kind[1] to
    u_merge.gen_copy[7].head[34]$_DFF_P_/D
  slack hold/shift/FF pass 0.004581 ns,
    gen_lane[7].u_record_writer.gen_entry[5].gen_stamp.stamp[47] to
    gen_lane[7].u_record_writer.gen_entry[6].gen_stamp.stamp[47]/SI
  ir drop/VDD pass 1.5304 %, ir drop/VSS pass 1.8873 %
  levels hunter_lane pass .../so_lane_14/report.json says PASS

================== ================== ================= =================
Figure             signoff_15_tile    signoff_14_tile   signoff_13_tile
================== ================== ================= =================
layout             route_36_tile      route_35_tile     route_33_tile
verdict            **SIGNOFF PASS**   FAIL (2)          FAIL (2)
setup at SS        +31.0 ps           +30.9 ps          +22.8 ps
hold at FF, func   +4.6 ps            +4.3 ps           +4.7 ps
hold at FF, shift  +4.6 ps            -1.2 ps           +1.8 ps
IR VDD / VSS       1.530 / 1.887 %    1.530 / 1.887 %   1.491 / 1.887 %
power              326.6 mW           326.6 mW          326.9 mW
coverage           99.38 / 98.47 %    the same          the same
mutants (control)  93.3 (75.0) %      93.3 (75.0) %     90.0 (75.0) %
================== ================== ================= =================

The APB-to-partition crossings now keep their shift hold; the worst shift
hold end is inside lane 7's record writer, as in the functional mode.

The own checks on the same build all passed: flat timing in both modes
(37 items, setup +11.5 ps, hold +6.1 ps), clock insertion (core 496.9 ps),
skew (87.1 ps after the offsets, 119.7 ps before), the latency table (93
of 93 rows, from -15.0 to +10.6 ps), Gray bus skew (154.5 ps), scan shift
(36 chains), the four-state check of the final netlists, utilization
(51.54%), channels, hold-buffer area (7.11%) and the SLVT share (2.54%),
each bad case missing as it must.

Mutants that survived, as the check lists them::

  survivor 0 (all): rtl/tile/record_writer.sv:189: synced stuck at 1
  survivor 16 (all): rtl/lane/time_stamp.sv:35: upper_binary term stuck at 0
  survivor 91 (control): rtl/lane/record_build.sv:390: next_run_continued's
    term stuck at 0, in u_lane7
  survivor 93 (control): rtl/lane/hunter_lane.sv:232: 'coded_enable &&
    coded_valid' stuck at 1, in u_lane3.status_code_error
  survivor 94 (control): rtl/tile/read_pair.sv:38: inner_flag stuck at 1 in
    'outer_flag | inner_flag', in a slice gate's enable
  survivor 95 (control): rtl/lane/lane_output.sv:37: the ack
    synchronizer's rst stuck at 0 in 'rst || read_valid', in u_lane7's
    output gate enable
  survivor 109 (control): rtl/tile/record_writer.sv:412: 'marker_taken &
    (queue_count == 4'd0)' stuck at 1, in gen_lane[6]'s stamp_load

What failed or went unchecked
-----------------------------

Nothing failed. Survivors 94, 95 and 109 are clock-gate enables, and 91
is the continued-run flag in lane 7, where the ``lane_records`` case runs
on lane 2; none of them has a new case. The lane 7 partition row of the
latency table sits at -15.0 ps, on its 15 ps bound.
