Route 20: slew repair on the test controls' nets
================================================

The sign-off of ``route_19_tile`` (``signoff_08_tile``) failed on slew at
five pins, up to 0.372 ns against 0.32 ns, in both modes: the select input
of the APB clock mux (``u_apb_clock_mux.u_mux/B2``), a repair buffer and
two other loads of the ``test_mode`` net, which ran from a buffer at
x = 275 um to the mux at x = 328 um. The ECO's slew repair had not seen
them, because the mode's case analysis holds ``test_mode`` and
``scan_en`` constant, and a constant net has no transition to repair. The
ECO now lifts the case analysis on those two ports for its slew repair and
sets it again before the timing repairs (b88da78).

This run took ``route_19_tile``'s routed database through the new ECO, at
six threads.

=========================================== ================= =================
Figure                                      route_19_tile     route_20_tile
=========================================== ================= =================
slew violations found by the first round    223               226
ECO rounds: hold cells added                780, 80, 13       784, 79, 14
first ECO round's calls                     2, 2, 0           5, 5, 0
setup at SS, hold at FF (final extraction)  +10.3, +6.9 ps    +10.0, +6.9 ps
hold cells (``check-hold-area``)            9.99%             9.99%
latency rows over 15 ps                     0 of 93           1 of 93
=========================================== ================= =================

The one latency row over was the read clock of lane 5's slice 0 SRAM,
15.5 ps early (14.4 ps in ``route_19_tile``). The ECO balances the SRAM
taps on the late arrival, which put that tap 3.8 ps early, under the 5 ps
at which the balance acts, while the latency table counts the arrival
midway between early and late, by which the tap was 9 ps early.
``route_21_tile`` balances the SRAM taps again in the last round on the
table's count.
