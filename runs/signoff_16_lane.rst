Sign-off 16, partition: the deferred end record, one new survivor
=================================================================

``signoff run signoff/hunter_lane.toml -j 6 --record`` at commit b47ce6e
on the partition of that commit, whose end record waits one clock when its
own clock's words are taken. The partition's flow ran from synthesis at
eight threads; its placement utilization is 59.43%. The sign-off took 20.9
minutes beside the top's flow (``route_39_tile``)::

  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.099208 hold_slack_ns=0.009318 power_mw=5.68813
  coverage lines 99.57 %, branches 98.34 %
  mutants all 90.0 %, control 85.0 %

=================== ================ ================ ================
Figure              signoff_16_lane  signoff_15_lane  signoff_14_lane
=================== ================ ================ ================
synthesized cells   27,849           28,921           27,706
setup at SS         +99.2 ps         +99.2 ps         +98.8 ps
hold at FF          +9.3 ps          +11.2 ps         +10.5 ps
IR drop             0.16%            0.12%            0.18%
coverage            99.57 / 98.34 %  99.29 / 97.21 %  99.28 / 97.84 %
mutants (control)   90.0 (85.0) %    93.3 (85.0) %    93.3 (85.0) %
bench (RTL)         22.5 s           20.6 s           17.9 s
=================== ================ ================ ================

Mutants that survived, as the check lists them::

  survivor 19 (all): rtl/lane/hunter_lane.sv:222: locked_before
  survivor 24 (all): rtl/common/clock_mux.sv:18: clk_scan stuck at 0
  survivor 33 (all): rtl/lane/record_build.sv:484: the value after
    'end else if (data_push || header_push) begin' inverted in
    'end_lost = 1'b1;', in the logic of u_record_build.next_final_pending
  survivor 90 (control): rtl/lane/lane_settings.sv:44: cfg_reload
  survivor 92 (control): rtl/lane/rs_locator.sv:72: syndrome_valid
  survivor 100 (control): rtl/lane/record_build.sv:666: run_open

What failed or went unchecked
-----------------------------

Nothing failed. Survivor 33 is new: the mutants sit in ``u_lane0``, and the
case that reaches the end record's loss ran on lane 1. 2f259a6 moves it to
lane 0, where the same mutant, put into the RTL by hand, fails the run;
``signoff_17_lane`` is the sign-off after it. The hold at FF is 1.2 ps
lower than in ``signoff_14_lane``, on a new placement draw of the changed
netlist; the top's flat timing check judges it across the hierarchy.
