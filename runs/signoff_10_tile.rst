Sign-off 10: route_21_tile's layout, cut off by a machine shutdown
==================================================================

``signoff run signoff/hunter_tile.toml -j 10 --record`` on the layout of
``route_21_tile`` (commit 4c67f99), started 2026-12-22 01:25. Its log had
reached the routing check (pass, after 1,021 s) when the machine was shut
down; the run gave no verdict, and its folder, its log and the layout
itself went with the machine. The layout's flow figures and own checks are
in ``runs/route_21_tile.rst``.

``route_21_tile`` was made from ``route_19_tile``'s routed database at six
threads for the ECO's first two rounds and eight for the last, while the
committed flow runs every stage at eight. The rebuild from a clean checkout
at fce2a3a (``runs/release_1_0.rst``) gave the same figures at every stage:
setup +10.7 ps at SS and hold +6.9 ps at FF after the final extraction,
9,577 hold cells of 837.7 um2, 234 of them from the last ECO round, and 3
router markers after the route stage's third call, none after the ECO.
