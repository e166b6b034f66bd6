Sign-off 4: the first routed tile of this RTL
=============================================

``signoff run signoff/hunter_tile.toml -j 8`` with every check but the bench,
coverage, mutants and DRC (``--only``, so the verdict is a partial one), on
the layout of ``route_13_tile`` with the first two-round ECO (f7fc248),
2026-12-21. It took 30.7 minutes at eight cores. The lock, design, bench, coverage and mutant checks of the same
RTL pass in CI.

::

  FAIL  placement    2 of 4 items passed, 67 s
          fail taps: 62.316 um (at most 30), from FILLER_28_7154 at (387.396, 102.33) to a tap; 10397 cells are too far
  FAIL  crossings    16 of 17 items passed, 253 s
          fail other/u_apb_regs.*: gen_lane[*].u_lane_registers.*: matches no crossing that an earlier entry has not taken
  OPEN  electrical   7 of 13 items passed, 655 s
          fail slew/func/SS: 46 pins over; worst _43189_/A 0.5751 ns (at most 0.32)
  FAIL  slack        42 of 43 items passed, 663 s
          fail pending/*: nothing fails under the pending row hunter_tile:slack:*: remove the row
  PASS  lvs          7 of 7 items passed, 950 s
  FAIL  routing      6 of 7 items passed, 1064 s
          fail pending/*: nothing fails under the pending row hunter_tile:routing:*: remove the row
  FAIL  ir           0 of 2 items passed, 1159 s
          fail drop/VDD: 2.465 % (at most 2), 17.3 mV at gen_lane[1].gen_slice[3].u_record_ram.u_macro (162.168, 127.9)
          fail drop/VSS: 2.923 % (at most 2), 20.5 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro (236.808, 127.9)
  ERROR goals        1 of 2 items passed, 0 s
          error bench_capture_words_pct: this run measured no figure bench_capture_words_pct

Equivalence, gate-level runs, LVS, clocks, constraints, corners, power and
the partition's level passed. Setup and hold met in both modes at every
corner (setup +25.7 ps at SS, hold +4.1 ps at FF); the routes had no open
or short.

What each miss was, and what followed:

* ``placement``: the ECO freed every locked cell after its legalization,
  the fixed taps too, and the second round's legalization moved 269 of
  the 1,261 taps. The ECO now frees only the cells that it locked and stops
  if a fixed cell moves. The ``legal`` item is the ``tool:`` row.
* ``crossings``: the chain ends follow the stitch by location, and no chain
  ends on a lane's registers any more. The entry names the register bank
  alone.
* ``electrical``: long nets that the router took round the strip on the
  lower layers. The ECO repairs slew and load on the extracted wires.
* ``slack`` and ``routing``: both met, so their pending rows go.
* ``ir``: the upper SRAM row drops most, above the highest feed points of
  the bump rows, which were centred on the die (16.6, 66.6 and 116.6 um).
  The macros, SRAMs and partitions together, draw 312.0 mW of the tile's
  326.5 mW.
* ``goals``: the capture figure comes from the bench, which this run left
  out.
