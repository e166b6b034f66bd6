Route 32: the core trunk routed first, hold on the placement estimate
======================================================================

The top's route and ECO stages on route_30_tile's tree database, eight
threads, with the flow of commit a86fea6: the core trunk's 85 nets are
routed first on M6 and M7 and held to within 20% of their pins' span plus
5 um (``route_nets_first``), and the route stage repairs the top's hold on
the placement estimate with the tree stage's clock wire resistance. The
partition is the one signed off in ``signoff_13_lane`` (its route stage
keeps the global route's estimate, so its layout did not change).

A run of commit f6bd9b5 in between (the trunk first, hold back on the
global route's estimate) ended its first global route exactly as Run A of
``route_31_tile`` had: the global route still gave up the wide rule of 124
clock nets and its estimate still added 3,155 and 1,397 hold buffers, so
the length bound changes the routes, not that estimate. It was stopped
there.

Route stage
-----------

=================================== ================ ======================
Figure                              route_32_tile    route_29_tile
=================================== ================ ======================
hold buffers added (func / shift)   251 / 175        985 / 290
hold cells after the stage          6,569 (7.01%)    6,694 (7.61%)
edges over capacity after repair    548, up to 5     219, up to 4
router violations                   0                0
stage time                          1,944 s          1,004 s
=================================== ================ ======================

The routed trunk kept near its span (``core_trunk_1_repeater_net`` 98.4 um
against 228.9 um in ``route_31_tile`` Run B and 100.4 um in route_29_tile),
and detailed routing took 28 iterations to close the crowded band, twice as
long as before.

ECO
---

The first round read on the extracted wires, before any repair::

  setup  core_clk  slow  -36.6 ps   TNS -160.7 ps  11 ends
  hold   core_clk  fast  -12.7 ps   TNS -112.1 ps  38 ends
  reference 429.2 ps: partitions' pins 289.2 ps and their own 140.0 ps
  core_trunk_1  173.6 ps   (core_trunk_0 174.1 ps)

Rounds 1 to 4 added 440, 51, 10 and 41 hold buffers, rerouted 1,149, 187,
54 and 90 nets, and each ended with no router violation. Final figures of
the flow: setup -3.8 ps on the core clock at SS (two ends), hold +6.1 ps at
FF, hold cells 6,927, 591.5 of 8,079.2 um2 (7.32%), core clock insertion
493.7 ps.

The sign-off on this layout (``signoff run --only
slack,electrical,routing``, its own ``--out``) passed all three: routing 6
of 6, electrical 13 of 13, slack 42 of 42, with setup +9.9 ps at SS and
hold +1.29 ps at FF in shift mode, from
``gen_lane[2].u_lane_registers.u_channel.toggle`` on the APB tree into
partition ``u_lane2``'s ``cfg_toggle``. The own timing checks (``make
own-timing-checks LEVEL=hunter_tile``) passed 10 of 12 steps:

* flat timing missed setup at SS by 3.8 ps at
  ``u_core_settings.settings[5]`` (and 0.0 ps at ``settings[19]``): the path
  from the core reset synchronizer ends in nine hold buffers, two of which
  the last ECO round's shift hold repair added (15 ps of extra hold
  uncertainty at the core registers behind APB registers) after every
  setup repair had run. The capture outputs passed; none of them has a hold
  buffer now;
* the latency table missed two rows by 0.4 ps: lane 3's SRAM read clocks
  came out 9.7 to 15.4 ps late, and lane 7's write clocks 7.1 to 15.4 ps
  early, against 15 ps;
* insertion 493.7 ps, skew 87.9 ps before the offsets, lane clocks 221.1
  ps, Gray bus skew passed.

Fix
---

The third ECO round repairs the shift hold of those crossings with their
extra uncertainty too, so that the last round's setup repair sees its
buffers (commit 97f66c4, ``runs/route_33_tile.rst``).

What failed or went unchecked
-----------------------------

The latency table's two rows stay as found here; the tap balance was not
changed. The sign-off's hold figure of +1.29 ps, on an APB-to-partition
crossing in shift mode, is under release 1.0's +6.7 ps; the flow gives
such crossings into the partitions no extra margin, as it does for the
crossings into the core's own registers.
