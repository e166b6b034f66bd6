RTL change 2: the capture output stage and the Gray time-base copies
====================================================================

This is the first change to the RTL frozen at 1f166fc. It answers two
misses of the routed tile, and it was checked in synthesis and the
testbench only. No layout was run on it.

Capture output
--------------

``signoff_03_tile`` missed setup at the slow corner on 71 ends, all from
the ``cap_tready`` port into the capture FIFO's clock gates::

  OPEN  slack        fail setup/func/SS: -0.18069 ns, cap_tready to
                     clock_gate_copy_41/ENA; 71 of 23586 endpoints miss

The port's 470 ps input delay leaves about 440 ps, and a gate enable must
be set up against a clock that reaches the gate a gate and a buffer ahead of
its registers. The frozen FIFO loaded its head register, and chose the row
to write, in the cycle of the pop, so ``cap_tready`` sat in all eight gate
enables (the head and seven rows).

We replaced the head register by two port registers that take turns on the
port, with six rows behind them, so the FIFO still holds eight words. A word
is loaded only into a port register that was free at the start of the
cycle, which leaves every gate enable to flops and the write. A pop only
flips the port pointer and clears a valid flag, and the freed register is
filled in the next cycle while the other one is on the port, so the port
still moves a word every cycle. A word written into an empty FIFO goes
straight to a port register and is on the port in the next cycle, as
before, so the top's latency stays at 7 cycles. The free count takes both
of its next values from flops, and ``cap_tready`` only picks one. Eight
copies of the port pointer drive the port multiplexer, 32 data bits each.

In the synthesized netlist (the project's synthesis script at three
threads, same netlist at any thread count) ``cap_tready`` now drives one
``AND2x2`` (the pop), whose cone ends only at D pins of 15 flops:
``port_pointer``, ``port_select[7:0]``, ``slot_valid[1:0]`` and
``free_count[3:0]``, all ``DFFHQN`` cells. No clock gate enable is left in
it. Before, three gates led to the ``ENA`` pins of all eight ``ICGx1`` cells
of the FIFO and the D pins of 23 flops.

Time base
---------

``check-gray-skew`` and the flat timing check on ``route_06_tile`` gave
(signoff/pending)::

  gray_bus_skew  420.7 ps across bits and lanes against 400 ps
  flat_timing    ... the Gray time base into lanes 0, 1, 5, 6 and 7 down to -223.0 ps

One register at the centre drove all eight lanes' ``time_gray`` pins, up to
about 340 um away. It now drives a copy register per lane, instanced in the
tile as ``gen_time_copy[<lane>].u_time_copy`` (module ``time_copy``). The
copy bits are ``gen_time_copy[<lane>].u_time_copy.time_gray[<bit>]`` in the
flat netlist, so a floorplan script can find them by that pattern. Every
lane has the same one added stage, and the hop from the centre to a copy is
an ordinary core-clock path. The skew at the pins then comes down to the
clock skew between the copies and their short wires, provided that the
copies are placed at their partitions' pins.

The copy adds one core cycle. At the partition pins the time now reads the
Gray code of k - 4 after the k-th core clock edge that follows the release
of ``core_rst_n`` (k - 3 before). The interface specification and the plan
state this, and the model holds it as ``bench_time::PIN_DELAY`` = 5. A new
monitor, bound in ``make bench``, checks all eight lanes' pins against it
at every core cycle outside reset. With lane 3 wired past its copy in a
scratch copy of the tile, ``traffic_6g`` failed from the first count::

  BENCH FAIL at 44.697 ns: time base: lane 3 pins carry 1 at core cycle 5, expected 0

The stamps move with it. Each lane's worst stamp lead over its first
dword's send time, which the model reports, fell by exactly one cycle on
every lane in the three runs compared (35 against 36 cycles in
``traffic_6g``, 40 against 41 in ``workload``).

Figures
-------

================================= ==================== ====================
Figure                            frozen RTL (1f166fc) this change
================================= ==================== ====================
``cap_tready`` to gate enables    8 ``ICGx1`` ENA pins none
``cap_tready`` to flop D pins     23                   15
tile flops (synthesis)            9,952                10,345
``u_capture_output`` flops        2,111                2,120
Gray copy flops                   0                    384
setup from ``cap_tready``,        +16.8 ps             +173.8 ps
synthesis (ideal clocks)
capture outputs, synthesis        +264.9 ps            +245.0 ps
time at the pins after edge k     k - 3                k - 4
capture latency (bench)           7 cycles             7 cycles
``capture_words_pct`` (workload)  100.00               100.00
``make bench``                    11 pass, 67 s        11 pass, 69 s
================================= ==================== ====================

The synthesis slacks use ideal clocks, so they cannot show the gated clock
that was early in the layout. They only show that the port's paths keep
their margin. The synthesis's worst path elsewhere moved between builds
(-87.6 ps frozen, -144.8 ps now, both from ``u_merge.pop`` into a record
writer's stamp entries, which this change did not touch).

What was run
------------

* ``make bench`` at three threads: all 11 runs pass with ``BENCH PASS``, 4
  to 10 s each, every held record at 7 cycles, and ``FIGURE
  capture_words_pct 100.00``. The latency monitor's counts are the same as
  in the testbench plan's table, run for run.
* ``signoff run signoff/hunter_tile.toml --only design,bench -j 3``:
  ``PASS design`` (14 of 14 items, 12 s), ``PASS bench`` (24 of 24, 121 s),
  ``bench_capture_words_pct=100``, 2 min 3 s in all.
* ``make xcheck LEVEL=hunter_tile`` passes, and ``make xcheck-bad`` fails as
  it must, now with the valid flags' reset taken out (5,605 of 18,921
  samples unknown).
* Synthesis of the tile, 13 s, for the netlist figures above.

What was not run
----------------

* No layout, so neither setup at SS on ``cap_tready`` nor the Gray bus skew
  nor flat timing is measured. The ``slack``, ``gray_bus_skew`` and
  ``flat_timing`` rows of signoff/pending stay until a routed tile
  replaces them.
* ``check-gray-skew`` now reads the copy registers, but it needs a routed
  tile and has not run on this change.
* The sign-off's ``crossings`` check, whose time-base entry now starts at
  the copies, stopped at once for want of the partition's timing views in
  this build. Mutants, coverage, gate-level simulation and equivalence were
  not run.
* The floorplan does not place the copies yet, and the clock schedule has
  no group for them, so they take the default offset. The latency table's
  row for ``u_capture_output`` still counts the frozen 2,111 registers.
