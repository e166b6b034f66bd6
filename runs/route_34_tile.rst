Route 34: the top of main, with the lane mask registers declared 0-based
=========================================================================

The top rebuilt from an empty build folder at commit a88a343 (the lane
mask registers declared ``[15:0]``, the dead exception removed, the flow of
97f66c4), eight threads, beside a CI run. The new synthesis (36,329 cells,
as before) drew a new placement.

=============================== ================ ================
Figure                          route_34_tile    route_33_tile
=============================== ================ ================
route stage                     660 s            1,944 s
edges over capacity (after      422, up to 5     548, up to 5
repair)
router violations               0 in every stage 0 in every stage
ECO start, setup / hold         -137.8 / -9.4 ps -36.6 / -12.7 ps
ECO hold buffers by round       406, 26, 38, 3   440, 51, 48, 3
final setup at SS, flow         **-26.1 ps**     +10.7 ps
final hold at FF, flow          +6.1 ps          +6.2 ps
hold cells                      7.20%            7.32%
core insertion at SS            510.7 ps         493.1 ps
=============================== ================ ================

MD5 of the final DEF: aa5f67d50b6a428758d6938749c5f84b.

The one setup miss is the path that route_32_tile missed by 3.8 ps: from
the core reset synchronizer (``u_core_reset_sync.u_second_stage``) to
``u_core_settings.settings[15]``, through the reset's buffer chain and the
hold buffers on the settings registers' D inputs, which the shift-mode
repair of the APB-to-core crossings adds. The ECO's last rounds size cells
only and could not recover it. The reset reaches those registers from the
centre, and their clock arrives early at the west end, so the path needs a
cure at its cause (a reset synchronizer copy beside the settings
registers, or their reset taken from a stage of their own) rather than
another repair round.

What failed or went unchecked
-----------------------------

No sign-off or own check ran on this layout; it is not a candidate. The
setup miss above is open.
