Route 5: the tile on its own core clock trunk
=============================================

This run took the tile from synthesis to GDS with eight threads on the
commits up to f79591a: the core clock trunk of ``cts_02_tile``, the bounded
scan-input crossings, the buffered ``scan_clk`` port and freed ``test_mode``,
and the new grid over the SRAMs. The partition was rebuilt on the way from
the same commit, and its DEF, netlist, parasitics and GDS came out
identical to those that ``signoff_06_lane`` passed.

================================== =========== =========== ===========
Figure                             clock tree  global      final
                                               route       (extracted)
================================== =========== =========== ===========
core_clk setup WNS                 0.0 ps      -43.6 ps    -184.5 ps
core_clk setup ends failing        0           40          73
core_clk hold WNS                  +7.6 ps     +8.8 ps     +8.3 ps
path delay (time base) WNS         +2.8 ps     +84.1 ps    +60.9 ps
hold cells, share of cell area     7.79%       n/m         10.89%
gcell edges over capacity          n/m         17 (1 over) n/m
router violations                  n/m         0           0
================================== =========== =========== ===========

The hold cells fell from 18.94% of the top's cell area (``route_04_tile``)
to 10.89%. The worst setup paths are all one kind: ``cap_tready`` into the
capture output's clock gates and their copies (-184.5 ps), whose clocks come
a gate and a buffer ahead of their registers. Hold repair also put about
190 ps of buffers on ``cap_tready`` itself, since its minimum input delay
counts from a register that the routed tree clocks at 692 ps.

The routed tree came out later than the clock-tree stage had estimated: the
partitions' pins by about 22 ps (379.9 ps), the top's registers by up to
about 100 ps (latest 780.1 ps). The trunk, on M6 and M7 at twice the width,
was priced close to its routed delay; the tree builder's nets below the taps
were not. The balancing is therefore to move to the routed database.

A first sign-off of this layout stopped after three minutes: its own
extraction wrote the nets of the balancing's delay buffers, named after
their clock gates' escaped names, in a form that its parser then refused
(``STA-1670 ... SS.spef line 40122, syntax error``), and every timing check
ended in an error. The delay buffers and their nets now take plain names,
and the layout was built again from the clock-tree stage (``route_06_tile``).
