Route 35: the crossings' shift hold on their own branch
=========================================================

The top of commit fd7b652, eight threads, rebuilt from the tree stage on
route_34_tile's placement (synthesis and placement replayed unchanged). The
only change is the flow's: the shift hold of each APB-to-core crossing is
put ahead of the last gate where the crossing meets the core's own paths,
instead of on the capture register's data input.

Cause
-----

In shift mode scan_clk reaches the APB tree and the core trunk through their
clock muxes, and the APB registers clock about 90 ps earlier at FF (mean
235 ps against 322 ps at the tree stage). Every path from an APB register
into the core needs that delay, and hold repair put it on the net at the
data input. At ``u_core_settings`` that net also carries the core reset,
the longest path into those registers, so route_34_tile ended at -26.1 ps
of setup from ``u_core_reset_sync.u_second_stage`` to
``u_core_settings.settings[19]`` behind 13 hold buffers.

The tree stage now finds the crossings with less than 40 ps of shift hold
slack and delays each at the input of its last multi-input gate (the AO32
that selects between the held word and the register's own value)::

  crossing hold: 164 buffers at 23 ends behind APB registers

A first attempt delayed the APB mux's scan input until the APB registers'
mean arrival met the core's (three buffers, 234.9 to 277.3 ps at FF). It
saved 346 hold cells on the partitions' settings inputs and cost 818 on
the core-to-APB paths into the lane registers, so it was dropped.

================================ ================ ================
Figure                           route_35_tile    route_34_tile
================================ ================ ================
hold cells after the tree stage  5,877 (6.72%)    5,801 (6.66%)
of them on settings data inputs  0                59
route stage                      471 s            660 s
edges over capacity (after       418, up to 3     422, up to 5
repair)
router violations                0 in every stage 0 in every stage
ECO start, setup / hold          -52.0 / -6.5 ps  -137.8 / -9.4 ps
ECO hold buffers by round        377, 17, 35, 0   406, 26, 38, 3
final setup at SS, flow          +10.5 ps         **-26.1 ps**
reset to settings, setup at SS   +71.9 ps         -26.1 ps
final hold at FF, flow           +6.1 ps          +6.1 ps
hold cells                       7.12%            7.20%
core insertion at SS             496.9 ps         510.7 ps
================================ ================ ================

The worst setup path is now an ordinary one, from ``u_lane7`` to
``u_merge.gen_copy[7].head[34]`` (+10.5 ps). MD5 of the final DEF:
3ded5b2b4bfff7bf71dc1a430f1d6b28.

What failed or went unchecked
-----------------------------

The figures above are the flow's own. The sign-off and the own checks on
this layout are recorded in ``signoff_14_tile``.
