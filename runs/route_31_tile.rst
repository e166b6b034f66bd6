Route 31: hold repair on the global route's and on the placement estimate
==========================================================================

Two runs of the top's route stage on route_30_tile's tree database, each at
eight threads, with the first global route accepting its few edges short of
free tracks.

Run A: the route stage as before (commit 6f4c54f's first form)
----------------------------------------------------------------

The stage repaired hold on the global route's estimate, as in every run
before, with the capture outputs left out of its hold repair. It added
3,155 hold buffers in the functional mode and 1,397 in shift, against 985
and 290 on route_29_tile's layout, and ended the stage at 10,695 hold cells,
912.8 of 8,385.7 um2 (10.89%, against 7.61%), over the top's 10% before any
ECO. It was stopped in detailed routing.

The cause is in the estimate of the clock. In the crowded band over the
partitions the global route gave up the wide rule of 124 clock nets (45 on
route_29_tile), 37 of them the core trunk's, and its estimate put the east
half of the trunk about 110 ps late at FF. A probe of route_29_tile's tree
database in the same stage read at FF::

  core_trunk_1/Y     83.3 ps   (its west twin core_trunk_0/Y 32.6 ps)
  core_trunk_1_0/Y   56.9 ps
  u_merge.gen_copy[6].head[10]/CLK   389.9 ps (276.1 ps on placement estimates)

That register is the reference of the capture outputs' budgets, so their
hold read 17 to 30 ps short, where the tree stage read 57 ps or more to
spare; on route_29_tile this repair had hung chains of up to five BUFx2 on
26 capture ports, which cost their setup over 100 ps and made the flat
timing check's miss (-4.8 ps at ``cap_tdata[162]``, ``signoff_12_tile``).

Run B: hold on the placement estimate (commit 6f4c54f)
-------------------------------------------------------

The stage repaired hold on the placement estimate with the clock wires'
M5 resistance, as the tree stage does. It added 274 and 178 hold buffers,
ended at 6,654 hold cells (7.11%), 17 edges over capacity after repair and
no hold buffer on a capture port, and the router closed with no
violation. The ECO's first round then read on the extracted wires::

  setup  core_clk  slow  -150.8 ps  TNS -4,607.5 ps  140 ends
  hold   core_clk  fast   -83.5 ps  TNS -6,532.7 ps  325 ends

against -231.2 ps and +2.6 ps on route_29_tile. The routed trunk's east
half came out 48 ps later than route_29_tile's (the clock report of the
round)::

  core_trunk_1_repeater   148.6 ps   (125.3 ps on route_29_tile)
  core_trunk_1            218.7 ps   (170.3 ps)
  partitions' pins        320.8 ps   (284.5 ps)

The round added 3,709 hold buffers, resized 1,574 cells and rerouted 8,101
nets, and the router ended with 26,198 violations (3,700, 2,214 and 26,198
after its three calls), so the stage stopped.

So the placement estimate does not see where the routed trunk goes, and
the trunk's east segments (core_trunk to core_trunk_1_repeater to
core_trunk_1, along y = 98.1 um from x = 403 to 595 um) run through the
band of lanes 4 and 5 that the new placement crowded most.

Fix
---

The core trunk's nets are routed first and held to within 20% of their
pins' span plus 5 um, on M6 and M7 (``route_nets_first`` in the router's
hook, called where the trunk's layers are set), so that neither router
takes them round the band. The route stage repairs hold on the global
route's estimate again, which had left route_29_tile's ECO with +2.6 ps,
and keeps only the capture outputs out of that repair: their budgets' hold
is repaired on extracted wires in the ECO. Commit f6bd9b5;
``runs/route_32_tile.rst`` has the result.

What failed or went unchecked
-----------------------------

Neither run reached the ECO's later rounds or the sign-off. Run A's hold
share after the ECO was not read.
