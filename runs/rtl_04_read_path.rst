RTL change 4: one read bus per half of the strip and one bound stamp per lane
=============================================================================

This change to the RTL frozen at 1f166fc answers the global-route overflow
of the tile at the specification's 52%. It was checked in the ordering
model, the testbench and synthesis. No layout was run on it.

Cause
-----

``route_02_tile`` took the tile at 52% (770.2 x 140.7 um) to its first
global route, which failed::

  Total          8773060       2883887           32.87%            35 / 17 / 78907
  [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 319% near (253.1, 123.1) um.

A cut at x = 300 um crossed 2,100 nets, and the router kept them in the
strip. The tile then went to GDS at 28% (``route_03_tile``), which misses
the specification's utilization and stands in the pending list. The plan's
count of the frozen read and header paths at the lane 2|3 boundary is 1,100
nets: the lane pairs' side registers (640 with lane 3's record-port bits),
two stamps per lane (288) and the controls. The plan (section Cuts through
the strip) now gives a design in which every cut carries one 256-bit read
bus and one stamp per lane.

The review of that plan found eight faults (F1 to F8 in the design review
record). The one that mattered for the RTL was F1: with one stamp per lane,
the count table let a header that arrives with a select load the merge's
``next`` copy while an older committed header still waited in the buffer.
The frozen writer already kept such a header out of its queue, and the plan
now states the rule for the copies too. The ordering model reproduces the
fault when the rule is switched off (finding 13 in the models' README)::

  Assertion failed: f1.m:304.3-57: header queue overrun

Fix
---

Lanes 0 and 1 (7 and 6) read in the grant's cycle into a pair stage of 256
flops at the outer end of their half (``read_pair``, one clock gate a
slice). Lanes 2 to 5 pass the grant through a delay register in their read
port (``read_port``), read a cycle later, and put their word on the passing
bus through one AO22 a bit (``word_join``, the kit's cell, kept by
synthesis like the clock gates). A 2:1 half select at the FIFO input picks
the west or the east bus. Every word still reaches the capture FIFO two
cycles after its grant, so the merge's credit, the FIFO and the latency are
unchanged. The writers of lanes 2 to 5 move their read pointer on the
delayed read and refill in the cycles that it leaves free.

Each writer now sends the merge one bound stamp, picked with its own
registered queue count (F4): the third queued stamp with three or more
queued, else the refill's, the port's or the last marker's. The merge's
``next`` copy always loads it and ``head`` loads it or ``next``. The
partition's record port budget goes from 300 to 450 ps, because the same
pins now reach the copies through the stamp select (F2).

The floorplan script maps the new instance names (read ports, pair stages,
joins) to their groups. It was checked against the synthesized netlist's
names only.

Figures
-------

Synthesis is the project's script on the tile (8 threads, 9 s here against
11 s for the frozen one). Its slacks use ideal clocks and fan-out wires.

==================================== ==================== ====================
Figure                               before (413a1ea)     this change
==================================== ==================== ====================
tile flops                           10,345               9,901
tile cells                           34,307               34,899
tile cell area (synthesis)           5,297.2 um2          5,246.1 um2
kit cells kept as instantiated       112                  1,140
``word_join`` AO22 cells             0                    1,024 (64 in each of
                                                          16 slices)
worst slack, synthesis               -76.7 ps             -45.5 ps
read and header nets at 2|3 (plan)   1,100                642
capture latency (bench, held recs)   7 cycles             7 cycles
``capture_words_pct`` (workload)     100.00               100.00
``make bench``                       11 pass, 56 s        12 pass, 64 s
sign-off bench simulation            37 to 41 s (11 runs, 38.1 s (12 runs)
                                     README)
==================================== ==================== ====================

The flops fall by 444: the side registers' 1,024 become the pair stages'
512, and the delay registers (36) and the joins' flag flops (32) are new.
The 1,024 join cells replace the 4:1 multiplexer at the centre. No join was
merged: every cell of the netlist's ``u_word_join`` instances is an
``AO22x1_ASAP7_75t_R`` with its own name, and each of the 256 joins of lane
3 (4) takes its ``B2`` straight from the ``Y`` of lane 2's (5's) join of the
same bit.

The latency monitor's counts of the eleven earlier runs are the same as
before the change, run for run and record for record, so the capture
stream is cycle for cycle the same in all of them.

What was run
------------

* ``make model MODEL_THREADS=3``: ``lane_protocol`` 13,986,832 states in
  161 s, ``writer_merge`` 840,639 states in 84 s, no error. The cover
  statements show every row of the count table reached, and a header
  arriving with a select while a committed header waits in the buffer
  2,808 times at count 2. With the refill rule off the model fails in 20
  cycles (above).
* ``make bench`` at three threads: 12 runs, all ``BENCH PASS``, 3 to 9 s
  each, every held record at 7 cycles. The new run ``read_refill`` passes
  in 3 s. A scratch probe, not committed, counted in it 40 headers
  committed in the cycle of a select of their lane while a committed
  header waited in the buffer, 5 of them at the merge's count 2, 61 refill
  reads right after a delayed read and 44 refills landing with a delayed
  read. With a scratch writer that lets such a header into the queue the
  run fails at once::

    BENCH FAIL at 5738.688 ns: out of order: lane 2 stamp 5991 after lane 2 stamp 6022

* ``make bench-latency-bad`` fails on the monitor's message, as it must,
  and ``make xcheck LEVEL=hunter_tile`` passes.
* ``signoff run signoff/hunter_tile.toml --only design,bench -j 3``:
  ``PASS design`` (14 of 14, 10 s), ``PASS bench`` (25 of 25, 125 s),
  ``rtl_simulation_s`` 38.1 against 40 s.
* ``signoff run signoff/hunter_lane.toml --only design,bench -j 3``:
  ``PASS design`` (14 of 14, 8 s), ``PASS bench`` (16 of 16, 124 s),
  ``rtl_simulation_s`` 34.0. Its first attempt failed to build the bench
  on the AO22 cell, because the partition's bench list lacked the new
  files, which it now has.
* Synthesis of the tile before and after, for the figures above.

What was not run
----------------

* No layout. The 450 ps record port budget, the capture port's
  multiplexer (F3), the cut counts and layers (F5, F6) and the top's
  utilization at the locked outline (F7) wait for the tile's first global
  route and placement at that outline. The floorplan does not yet place
  lane 3's (4's) writer in its east column or the pair slices in their
  columns, which the plan's cut count assumes.
* Mutants, coverage, gate-level simulation and equivalence were not run.
* The partition's bench runs the tile bench's first eleven runs, not
  ``read_refill``, which tests the top. The sign-off allows twelve runs, so
  ``read_refill`` later became the refill phase at the end of
  ``traffic_24g``, which both levels run (``rtl_06_placement_paths``).
* The sign-off bench takes 38.1 s of its 40 s here, with a load average of
  about 8 on the machine.
* The scheduled latency table still counts the frozen read path's 1,104
  registers in its ``read_path`` group, until a clock tree of this change
  replaces it.
