Sign-off 17, top: route_41_tile (release 1.3)
=============================================

``signoff run signoff/hunter_tile.toml -j 11 --record`` at commit ae3aacf
on ``route_41_tile``, after ``signoff_17_lane`` (whose run the levels check
read). It took 35.4 minutes beside the own checks and wrote the top's
figures to ``runs/signoff.csv``::

  SIGNOFF PASS hunter_tile: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  setup/func/SS 0.028415 ns, u_read_path.gen_join[2].gen_slice[3]
    .gen_group[0].pass to u_capture_output.gen_slot[1].data[217]/D
  hold/func/FF 0.002539 ns, apb_pwdata[9] to u_apb_regs.pwdata_port[9]/D
  hold/shift/FF 0.003524 ns, u_capture_output.gen_slot[0].data[62] to
    u_merge.compared_ready[4]/SI
  drop/VDD 1.3601 %, drop/VSS 1.8873 %
  levels hunter_lane: build/signoff/hunter_lane/report.json says PASS
  mutants all 93.333 % (28 of 30), control 75 % (15 of 20)

A first run at 159ea83 (``signoff_16_tile``) was stopped after the design
check had failed on the bench's hierarchical names into the partitions
(468a277), which ae3aacf moved into a bound monitor.

================== ================== =================
Figure             signoff_17_tile    signoff_15_tile
================== ================== =================
layout             route_41_tile      route_36_tile
setup at SS        +28.4 ps           +31.0 ps
hold at FF, func   +2.5 ps            +4.6 ps
hold at FF, shift  +3.5 ps            +4.6 ps
IR VDD / VSS       1.360 / 1.887 %    1.530 / 1.887 %
power              326.6 mW           326.6 mW
coverage           99.59 / 98.79 %    99.38 / 98.47 %
mutants (control)  93.3 (75.0) %      93.3 (75.0) %
bench (RTL)        23.9 s             17.8 s
================== ================== =================

The own checks on the same build all passed: flat timing in both modes
(37 items, setup +8.9 ps, hold +6.1 ps), clock insertion (core 470.8 ps,
lanes 224.7 ps), skew (75.7 ps after the offsets, 108.1 ps before; lanes
30.4 ps), the latency table (93 of 93 rows, from -11.5 to +8.1 ps), Gray
bus skew (178.8 ps), scan shift (36 chains), the four-state check of the
synthesized and final netlists, utilization (51.25%), channels, hold-buffer
area (6.89%) and the SLVT share (2.60%), each bad case missing as it must.

Mutants that survived, as the check lists them::

  survivor 0 (all): rtl/tile/record_writer.sv:189: synced stuck at 1
  survivor 16 (all): rtl/lane/time_stamp.sv:35: upper_binary term, u_lane3
  survivor 91 (control): rtl/lane/record_build.sv:408: next_run_continued's
    term stuck at 0, in u_lane7
  survivor 93 (control): rtl/lane/hunter_lane.sv:232: status_code_error,
    u_lane3
  survivor 94 (control): rtl/tile/read_pair.sv:38: inner_flag, a slice
    gate's enable
  survivor 95 (control): rtl/lane/lane_output.sv:37: the ack
    synchronizer's rst, u_lane7's output gate enable
  survivor 109 (control): rtl/tile/record_writer.sv:412: stamp_load,
    gen_lane[6]

What failed or went unchecked
-----------------------------

Nothing failed. Two figures are under ``signoff_15_tile``'s. The hold at
FF in the functional mode, +2.5 ps against +4.6 ps, now ends at the APB
data input ``apb_pwdata[9]``, a port path on which the flow's hold repair
kept its own margin (the flow's worst APB hold is +6.1 ps, elsewhere) and
the sign-off's extraction reads at least 3.6 ps less; it was not repaired
further. The setup at SS, +28.4 ps against +31.0 ps, lies on the read path
word bit that the fifth ECO round repaired. The bench took 23.9 s against
17.8 s for the two new ``lane_records`` cases, within the sign-off's 40 s.
