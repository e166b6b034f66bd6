Route 6: the trunk layout with plain buffer names
================================================

This run repeats ``route_05_tile`` from the clock-tree stage on commit
3d9e54d, with eight threads, after the balancing's delay buffers and their
nets took plain names (``clock_delay_N``). The partition was rebuilt on the
way and streamed the same GDS bytes that ``signoff_06_lane`` passed. Every
figure of the flow's reports came out as in ``route_05_tile``: setup
-184.5 ps at 73 ends after extraction, hold +8.3 ps, the time base +60.9 ps,
hold cells 10.89% of the top's cell area, 17 gcell edges over capacity at
global route (one track at most) and no router violation. It is the layout
of the tile's sign-off ``signoff_03_tile`` and of the own checks' figures in
the README; its picture is ``doc/images/tile_routed.png``.

A rebuild at commit f413868, where the trunk's layer command moved
into a hook under ``tools/``, gave the same DEF, netlist and GDS byte for
byte (GDS SHA-256 3dfb44536cc616ae...), and so did the partition's
(2c404f1d2705f568...).
