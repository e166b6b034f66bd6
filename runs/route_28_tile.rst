Route 28: keep-outs beside the SRAM pin patches and a fourth ECO round
======================================================================

``route_27_tile``'s flow with M4 routing blockages beside the SRAM pin
patches while the router runs, a fourth ECO round at the tile, and shift
hold taken back to the margin in that round (commit 4b7a7e6), eight
threads. The stages up to the global route are ``route_27_tile``'s (the
same hold cells and overflow); the route stage started again from the tree
database.

=========================================== ================= =================
Figure                                      route_27_tile     route_28_tile
=========================================== ================= =================
global route: edges over capacity           108               108
router violations after each call           0                 0
ECO round 1: hold cells, resized, nets      266, 180, 724     258, 182, 721
ECO round 1: router                         0                 11, 0
ECO round 2: hold cells, resized, nets      403, 604, 1,877   15, 29, 93
ECO round 2: router                         26, 8, 0          13, 11, 0
ECO round 3: hold cells, resized, nets      26, 35, 122       17, 9, 51
ECO round 3: slew repair                    14 nets           6 nets
ECO round 4: hold cells, resized, nets      none              1, 2, 6 (no slew miss found)
final setup, hold (core clock)              +10.0, +5.3 ps    +8.8, +6.1 ps
hold cells                                  7.65%             7.71%
=========================================== ================= =================

The route stage's blockages (224 of them, seven at each SRAM) cover each
SRAM's pin track wherever it lies more than 70 nm from a patch, and the
track south of its edge along the row of patches; they are taken out before
the database is written. The router again ended with no violation in its
first call (789 s for the stage), and the sign-off's routing check passed on
the routed database (6 of 6, ``signoff run -D layout=5_route --only
routing`` with its own ``--out``), where on ``route_27_tile``'s it had found
12 faults.

The fourth ECO round found no slew miss on the third round's extracted
wires; the third round's own slew repair had found 6 nets over its target,
against 14 in ``route_27_tile``. The ECO took 1,153 s for four rounds.

The sign-off's routing, electrical and slack checks on the final layout
(``signoff run --only routing,electrical,slack``, its own ``--out``):
routing 6 of 6 and electrical 13 of 13 passed (no slew miss), and slack
failed on one end, ``hold/shift/FF: -0.001519 ns``,
``u_config_sync.u_core_channel.held[11]`` to
``u_core_settings.settings[11]``, a crossing from the APB tree into the
core tree, which in shift mode both run on scan_clk. The flow's shift
session read +10.7 ps on the same path. The sign-off's extraction put the
capture clock, at the end of the core trunk, 9.5 ps later (324.2 against
314.7 ps) and the data 2.6 ps earlier; the two trees part at the clock
muxes, so no common clock path takes that difference off, as it does for
paths within one tree. The five worst shift hold ends at the sign-off were
all such crossings into ``u_core_settings``. ``runs/route_29_tile.rst``
gives those capture registers more hold margin in the last ECO round.
