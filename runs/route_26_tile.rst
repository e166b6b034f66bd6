Route 26: release attempt with the hold padding change, stopped in the ECO
==========================================================================

``make signoff`` from a clean clone of commit 0c4cb65 (channel row pieces,
the straps cut back to them, the top's hold repairs padding no end that
meets the margin), eight threads for the layout. The run was meant as
release 1.1 and was stopped in the top's ECO stage, so it is not a release.

The partition's views passed in 88 s. Stage times at the top: placement
11 s (from the global placement), tree 183 s, route 407 s; the ECO failed at
781 s.

=========================================== =====================
Figure                                      route_26_tile
=========================================== =====================
hold cells after the tree's repair          5,285, 497.9 um2 (6.57%)
hold after the tree                         +6.1 ps
global route: edges over capacity           108 (beside the centre region, x about 320 and 455 um)
hold cells after the route's repair         6,694, 612.7 of 8,053.2 um2 (7.61%)
setup (core) after the route's repair       +2.0 ps
router violations after each call           173, 118, 95
first ECO round                             306 hold buffers, 235 cells resized, 889 nets rerouted
router violations in the first ECO round    114, 106, 116
=========================================== =====================

The hold padding change held the hold-cell share under the 10% ceiling
through the route stage (7.61%, against 10.45% in ``route_23_tile``). The
second ECO round's extraction stopped on eight shorts on M2 near x = 320 um,
y = 118 to 122 um (``RCX-0577``), which the first round's router had left.

Cause of the router's markers
-----------------------------

84 of the 95 markers after the route stage were minimum-area faults on M4
at SRAM pins (y = 108.528 and 123.648 um). Each SRAM's 210 signal pins are
24 nm squares on M4, 144 nm apart, on its south edge. The layer's minimum
area of 0.002 um2 needs a patch of 84 nm at that width, with 40 nm of
end-of-line space to the next. The router picks each patch's side on its
own, so a pin between two neighbours whose patches reached towards it found
155 nm where it needed 164 (for example ``wdata_in[8]`` of lane 0's first
SRAM, at x = 37.788 um). No later call can undo the neighbours' choice.

Trials on this run's databases, eight threads:

=================================================================== ===========
Trial                                                               markers
=================================================================== ===========
marker nets and neighbours within 0.3 um taken up (430 nets)        95 to 74
the same, routed first (``-first_nets``)                            95 to 203
the router's own mending call on the routed database                95 to 82
patches on every SRAM pin before detailed routing (global route)    21,878 to 0 in eight iterations, 149 s
=================================================================== ===========

The last trial became ``scripts/sram_patches.tcl``: each pin gets a patch
of the minimum length, laid west to east, each as far west as its pin and
the previous patch allow. A patch is special wiring of the pin's own net,
which the router keeps and which the DEF and GDS carry. The ECO redraws the
patches after each repair, since a buffer at an SRAM input moves the pin
onto a new net. ``runs/route_27_tile.rst`` is the first full run with them.
