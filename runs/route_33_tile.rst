Route 33: the third ECO round repairs the crossings' shift hold too
====================================================================

The top's ECO stage and final stage run again on route_32_tile's routed
database with the flow of commit 97f66c4, eight threads: the third round,
and no longer the last alone, repairs shift hold at the 23 core registers
behind APB registers with their 15 ps of extra hold uncertainty, so that
the last round's setup repair sees those buffers. This is release 1.2's
layout of the top; the partition is ``signoff_13_lane``'s. MD5 of the
final DEFs: top 8020063e1439e5a1301a349816ce8892, partition
f66b461a5223d408f617f9bf89309394.

The rounds added 440, 51, 48 and 3 hold buffers and rerouted 1,149, 187,
120 and 27 nets, each ending with no router violation (the stage took
2,225 s beside a CI run). Final figures of the flow::

  setup  core_clk  slow  +10.7 ps       (route_32_tile -3.8 ps)
  hold   core_clk  fast   +6.2 ps
  hold cells 6,927, 591.5 of 8,078.9 um2 (7.32%)
  core_clk insertion 493.1 ps at SS

The path from the core reset synchronizer to
``u_core_settings.settings[5]`` now meets setup, and the flat timing check
passes (``signoff_13_tile``).

=============================== ============== ============== ==============
Figure                          route_33_tile  route_29_tile  release 1.0
=============================== ============== ============== ==============
setup at SS, flow               +10.7 ps       +8.8 ps        n/m
hold at FF, flow                +6.2 ps        +6.1 ps        n/m
hold cells, flow                7.32%          7.74%          10.00%
edges over capacity (after      548, up to 5   108, up to 4   n/m
repair)
router violations               0              0              0
=============================== ============== ============== ==============

What failed or went unchecked
-----------------------------

The latency table and the sign-off's figures of this layout are in
``runs/signoff_13_tile.rst``.
