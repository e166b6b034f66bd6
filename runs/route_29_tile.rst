Route 29: more hold margin for the APB-to-core crossings in shift mode
======================================================================

``route_28_tile``'s fourth ECO round run again on its third round's
database with the flow of commit 16d87d9, eight threads: in its shift-mode
hold repair, the core registers that APB registers feed (22 of them, all
in ``u_core_settings``) take 23 ps of hold uncertainty, the constraints' 8
ps and 15 ps more, since the sign-off's extraction read such a crossing
12.2 ps tighter than the flow's. The uncertainty holds in that repair
only; the constraints are unchanged.

The round added 29 hold buffers (28 of them at those registers), resized 3
cells and rerouted 61 nets; the router ended with no violation. Final
figures of the flow: setup +8.8 ps and hold +6.1 ps on the core clock,
hold cells 6,835, 624.8 of 8,077.2 um2 (7.74%).

The sign-off's routing, electrical and slack checks on this layout
(``signoff run --only routing,electrical,slack``, its own ``--out``) all
passed: routing 6 of 6, electrical 13 of 13, slack 42 of 42, with setup
+7.98 ps at SS (``cap_tready`` to ``u_capture_output.free_count[0]``) and
hold +4.70 ps at FF (a scan path within ``u_capture_output``). Both are
under release 1.0's sign-off figures (+19.0 and +6.7 ps): the setup path
is the capture port's ready input, whose slack the new placement set (the
flow's last setup repair left 5 ends under its 10 ps margin, this one
among them), and the hold path is a same-tree scan path that the repair
left at its 6 ps margin in the flow's view.
