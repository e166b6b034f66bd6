Sign-off 14, partition: the bench with lane 0's stopped-clock settings case
============================================================================

``signoff run signoff/hunter_lane.toml -j 4 --record`` at commit fd7b652
on the same partition layout as ``signoff_13_lane`` (the build folder's
partition stages replayed unchanged). The only change that reaches the
partition's checks is the bench: ``stall`` now writes lane 0's settings
while its clock is stopped (1e2d3c6). It took 1,393 s beside the top's
flow and sign-off, and wrote the same figures to ``runs/signoff.csv``::

  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.098786 hold_slack_ns=0.010539 power_mw=5.6222
  coverage lines 99.277 %, branches 97.842 %
  mutants all 93.333 % (28 of 30), control 85 % (17 of 20)

=================== ================ ================
Figure              signoff_14_lane  signoff_13_lane
=================== ================ ================
setup at SS         +98.8 ps         +98.8 ps
hold at FF          +10.5 ps         +10.5 ps
IR drop             0.18%            0.18%
coverage            99.28 / 97.84 %  99.28 / 97.84 %
mutants (control)   93.3 (85.0) %    93.3 (85.0) %
bench time (RTL)    17.9 s           21.1 s
=================== ================ ================

Mutants that survived, as the check lists them::

  survivor 19 (all): rtl/lane/hunter_lane.sv:222: the value after
    'if (lane_rst) begin' stuck at 1, in the logic of locked_before
  survivor 24 (all): rtl/common/clock_mux.sv:18: u_core_clock_mux.clk_scan
    stuck at 0 at pin B1 of u_lane_clock_mux.u_mux
  survivor 90 (control): rtl/lane/lane_settings.sv:44: the value after
    'end else if (toggle_sync != cfg_ack) begin' stuck at 1, in the logic
    of u_lane_settings.cfg_reload
  survivor 92 (control): rtl/lane/rs_locator.sv:72: syndrome_valid stuck
    at 0 as the condition of 'if (syndrome_valid) begin', in the logic of
    u_rs_decoder.u_locator.cramer1_zero
  survivor 100 (control): rtl/lane/record_build.sv:625: bit 0 of a
    constant inverted in 'if (rst) begin', in the logic of
    u_record_build.run_open

What failed or went unchecked
-----------------------------

Nothing failed. The five survivors above have no new case; the control
draw stays at 85%, over its bar of 70% and below the 90% of release 1.0.
