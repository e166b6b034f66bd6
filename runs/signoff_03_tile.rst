Sign-off 3: the tile on its own core clock trunk
================================================

This is the full sign-off of the tile, every check with the DRC deck, on
the layout of ``route_06_tile`` (commit 3d9e54d) with the partition of
``route_02_lane`` as a hardened block, whose GDS ``signoff_06_lane`` had
passed. It ran with ``--record`` at twelve jobs in 63 minutes, beside the
own checks at two threads.

::

  PASS  lock, size, structure, design, grid, crossings, bench, equiv, macros,
        parasitics, corners, power, coverage, gatesim, lvs, routing, exceptions,
        clocks, sdc, rtl, mutants, goals
  OPEN  placement    error legal: check_placement gave no verdict [tool: row]
  OPEN  electrical   fail slew/func/SS: 5 pins over; worst u_apb_clock_mux.u_mux/A1
                     0.3878 ns (at most 0.32), max_length40350/A 0.3401 ns
  OPEN  slack        fail setup/func/SS: -0.18069 ns, cap_tready to
                     clock_gate_copy_41/ENA; 71 of 23586 endpoints miss
  FAIL  ir           fail pending/*: nothing fails under the pending row hunter_tile:ir:*
  FAIL  drc          fail pending/*: nothing fails under the pending row hunter_tile:drc
                     note: 165247 markers lie in 16 rules that stock blocks break too
  FAIL  constrained  fail pending/*: nothing fails under the pending row hunter_tile:constrained:*
  FAIL  levels       fail pending/*: nothing fails under the pending row hunter_tile:levels
  SIGNOFF FAIL hunter_tile (not signed off): 22 passed; failed: ir, drc,
        constrained, levels; open: placement, slack, electrical

The four FAILs are the pending rows that ``signoff_01_tile`` left, which
this run found stale: IR drop, DRC, the bounds on crossings and the levels
check all passed, and those rows have been taken out of the pending list.
The open items are the tile's real misses:

* ``slack``: setup at SS only, all 71 ends on ``cap_tready`` into the
  capture output's clock gates and their copies. TT, FF and shift mode pass,
  shift-mode min_period at the partitions' scan clock pins included (-307 ps
  in ``signoff_01_tile``).
* ``electrical``: slew at five pins, the APB clock mux's functional input
  (0.388 ns) and one long wire's buffer. The scan_clk port is buffered now,
  and the read path's gate enables are within the limit.
* ``placement``: check_placement inside the command stops with
  ``vector::_M_range_check: __n (which is 511) >= this->size() (which is
  303)``, as before; it stays a ``tool:`` row.

================================== ==================== ====================
Figure                             signoff_01_tile      signoff_03_tile
================================== ==================== ====================
setup slack, worst (func, SS)      -217.7 ps (134 ends) -180.7 ps (71 ends)
setup slack, TT                    -8.7 ps              +16.2 ps
hold slack, worst                  +7.8 ps              +8.2 ps (FF)
IR drop, VDD / VSS                 10.26% / 9.25%       1.74% / 1.76%
judged DRC markers                 not run (480 later)  0 (165,247 stock)
slew over the limit                38 pins, 0.587 ns    5 pins, 0.388 ns
power                              278.7 mW             324.9 mW
clock skew (sign-off's figure)     n/m                  384.2 ps
================================== ==================== ====================

The power now counts the partitions, whose run the levels check accepts,
and the SRAMs at their Liberty power plus the 2.5 mW that the limits add to
each (312.0 mW of macro power in all).
