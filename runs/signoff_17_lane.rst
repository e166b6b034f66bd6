Sign-off 17, partition: the release 1.3 partition
=================================================

``signoff run signoff/hunter_lane.toml -j 6 --record`` at commit 1b42366
on the partition of b47ce6e (the deferred end record), the same layout as
``signoff_16_lane`` byte for byte (DEF MD5 d63740f6...); the bench now runs
the full-queue end record case on lane 0 (2f259a6). It took 20.1 minutes
beside the top's flow (``route_40_tile``)::

  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.099208 hold_slack_ns=0.009318 power_mw=5.68813
  coverage lines 99.57 %, branches 98.34 %
  mutants all 90.0 %, control 85.0 %

=================== ================ ================
Figure              signoff_17_lane  signoff_14_lane
=================== ================ ================
synthesized cells   27,849           27,706
placed cells        31,577           31,313
utilization (own)   59.43%           59.14%
setup at SS         +99.2 ps         +98.8 ps
hold at FF          +9.3 ps          +10.5 ps
IR drop             0.16%            0.18%
power (TT)          5.69 mW          5.62 mW
coverage            99.57 / 98.34 %  99.28 / 97.84 %
mutants (control)   90.0 (85.0) %    93.3 (85.0) %
bench (RTL)         20.0 s           17.9 s
=================== ================ ================

Mutants that survived, as the check lists them::

  survivor 19 (all): rtl/lane/hunter_lane.sv:222: locked_before
  survivor 24 (all): rtl/common/clock_mux.sv:18: clk_scan stuck at 0
  survivor 33 (all): rtl/lane/record_build.sv:484: the value after
    'end else if (data_push || header_push) begin' inverted in
    'end_lost = 1'b1;', in the logic of u_record_build.next_final_pending
  survivor 90 (control): rtl/lane/lane_settings.sv:44: cfg_reload
  survivor 92 (control): rtl/lane/rs_locator.sv:72: syndrome_valid
  survivor 100 (control): rtl/lane/record_build.sv:666: run_open

Survivor 33 sits in slot 0's copy of the end record's logic: where an end
record is queued at once, it also sets the deferred header's flag, so the
next clock sends a second header with no data word ahead of it. The top's
record writer ignores a header that no data word opened, so nothing
differs at the capture port, which is all that the sign-off's bench sees.
The project's bench checks the record ports for such a header (the bound
``entry_monitor``, ae3aacf) and fails on that mutant put into the RTL by
hand; the sign-off's bench may not reach inside the design
(``signoff_18_lane``), so the survivor stays in this figure.

What failed or went unchecked
-----------------------------

Nothing failed. The mutant score is 3.3 points under release 1.2's for
survivor 33 alone, and the hold at FF 1.2 ps lower, on a new placement
draw of the changed netlist.
