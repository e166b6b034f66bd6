RTL change 6: structural paths of the tile's first placement at its outline
===========================================================================

The tile was placed at its locked outline on the RTL of a82c544 (the new
read path, the single bound stamp, the settings bus, the capture FIFO with
two port registers and the time base copies). Setup at SS after placement
missed by 193.1 ps, with a TNS of -4,706 ps over 93 ends. Three groups of
those ends come from the RTL's structure rather than from the placement,
and this change removes them. The others are judged below. The change was
checked in the testbench, synthesis and timing of the unplaced netlist. No
layout was run on it.

Paths before the change
-----------------------

The placement's report, core_clk at SS with ideal clocks::

  gen_lane[3].gen_slice[3].u_record_ram.u_macro/wen_in (fakeregfile_128x64)  858.00 1051.13 -193.13 (VIOLATED)
  gen_lane[3].u_record_writer.write_pointer[1]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  876.46 1036.57 -160.11 (VIOLATED)
  gen_lane[3].u_record_writer.lost_seen$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  877.05 1019.70 -142.65 (VIOLATED)
  gen_time_copy[0].u_time_copy.time_gray[37]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  881.38 1021.78 -140.41 (VIOLATED)
  u_capture_output.gen_slot[1].data[87]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  879.61  975.76  -96.15 (VIOLATED)

**Write enable.** The path ran from ``write_pointer`` through the
subtraction ``write_pointer - read_pointer`` for the room check. Its carry
chain of six full adders ended in an ``FAx1`` sum output driving 15 fF
(396 ps, and the kit has no stronger full adder), then an AO32 and an AND4
into ``wen_in``. The same subtraction fed ``write_pointer``, ``synced``,
``record_open`` and ``lost_seen``::

  4   15.3  396.4  814.2 v _41076_/SN (FAx1_ASAP7_75t_L)
  1    0.6   88.2  902.4 v _41078_/Y (AO32x1_ASAP7_75t_L)
  4   39.3   58.0  960.4 v _41083_/Y (AND4x2_ASAP7_75t_L)

**Join selects.** Each join slice of lanes 2 to 5 had one ``take`` and one
``pass`` flop for its 64 AO22 cells. The repair built a chain of 12 buffers
after the flop (about 470 ps), and the joined word then crossed to the
capture FIFO's port registers and rows.

**Time copies.** The path started at the core reset synchronizer's second
stage, ran through the reset's buffer tree (about 300 ps) to a NOR2 that
synthesis shared between the copies of several lanes (``rst ? 0 : gray``),
and then through 330 um of wire to lane 0's copy.

The clock tree stage of the same RTL came later (core_clk WNS -404.3 ps,
TNS -73,165 ps, 1,003 ends, with a core skew of 219 ps). Its slacks carry
up to 90 ps of that skew, so we judged each remaining path there by what
lies between its registers, not by its slack alone.

Fix
---

The writer keeps its fill in two registers that step with the pointers:
``used`` (write pointer less read pointer) and ``committed`` (commit pointer
less read pointer). A rewind copies ``committed`` into ``used``, a data word
adds one or two, and the delayed release of lanes 2 to 5 takes the record's
length plus one off both, exactly as the read pointer moved. Every
candidate count is a single adder from registers, and the port decode and
the release only pick one. The room checks read ``used`` directly, so the
write enable is a few gates from the record port. An assertion
(``fill_follows_pointers``) holds both counts to the pointers in every
cycle. A scratch copy of the writer that adds two for an open record
instead of one fails it on the ``overflow`` run::

  ERROR: build/mut/record_writer.sv:308: [ProcAssertFail] concurrent assertion failed
         Time: 4773222  Scope: hunter_tile_tb.dut.gen_lane[4].u_record_writer.fill_follows_pointers
  BENCH FAIL: 16 errors in test overflow

Synthesis first moved the release select in front of one shared adder,
which put the release wire from the merge on the carry chain (5 ps of
slack in its own estimate). The two choices are now kept whole, so the
release only selects a finished sum.

Every select of the word path now has a flop for each 16 bits, next to the
16 cells that it drives: the joins' ``take`` and ``pass`` (128 flops for 32),
the pair stages' outer select (32 for 8), the half select at the FIFO (16
copies of the lane bit) and the FIFO's choice between its rows and the
incoming word (17 copies of its row flag). The row clock gates already had
one enable each.

The time copies have no reset. The Gray register that they copy is cleared
in reset, so the pins reach 0 one edge after it, still inside every core
reset, and after the release they carry the same values as before. The
interface specification (section Records) now lists the pins' values on
every edge around a core reset.

Paths judged as the placement's or the partition budget's
---------------------------------------------------------

We looked at each of the remaining structural candidates on the clock tree
database, with propagated clocks. The slacks are those of the endpoint on
a82c544, so at placement the writer's ends still include the subtraction
that this change removes. At the clock tree stage their worst paths start
at the record port instead (``wen_in`` -120.4 ps, ``waddr_in`` -271.8 ps).

================ ========== ========== ==================================================================
Ends             place (ps) tree (ps)  What lies between the registers
================ ========== ========== ==================================================================
lane 3 writer    -16.7 to   -19.6 to   ``record_open``, ``synced``, ``lost_seen``, ``write_pointer``,
                 -193.1     -271.8     ``wen_in`` and ``waddr_in``: from ``u_lane3/rec_kind[0]`` (322 ps
                                       after the partition's clock pin), four buffers of wire to the
                                       writer (240 ps), then the repair's chain of six buffers along
                                       some 30 loads of the kind bit, with the decode last (250 ps)
merge copies     -52.8,     -160.7,    ``gen_copy[2].head`` and ``next``: from ``u_lane2/rec_kind[1]``,
                 -15.1      -130.2     230 ps of wire, the stamp select (48 loads), 190 ps of wire to
                                       the centre and two gates
lane 7 settings  -51.9,     -135.2,    ``stall_clear_copy`` and ``filter_copy``: a wire of 20 buffers
                 -12.4      -105.7     from the core settings at the centre, and no logic
scan inputs      -73.3,     n/m        ``u_lane7/scan_in[0]`` and a stamp's ``SI``: scan stitching
                 -13.3
================ ========== ========== ==================================================================

The writer paths after this change start at the record port. Their logic
is three or four gates, and the rest is the wire from lane 3's pins and a
buffer chain that the repair laid along the header-field and address
multiplexers. A separate net for the decode would need a buffer cell, which
the placement's buffer removal takes out, so we leave these to the
placement. The merge copies are the path from which the plan derived the
record port's 450 ps budget. They are the budget's and the placement's,
though the stamp select's 48 loads are the first candidate for copies if
the re-placed tile still misses there. The settings copies and the scan
inputs are wire alone.

Figures
-------

The synthesis is the project's script on the tile (8 threads, 11 s). The
slacks are from timing of the synthesized, unplaced netlist with ideal
clocks and no wires. They show each path's logic, not its wire, so the join
selects gain little there. Their gain is the buffer chain, which only a
placement shows.

========================================== ===================== =====================
Figure                                     before (a82c544)      this change
========================================== ===================== =====================
tile flops                                 9,936                 10,136
tile cells                                 35,187                36,473
tile cell area (synthesis)                 5,295.6 um2           5,452.5 um2
lane 3 ``wen_in``, slack (unplaced)        +241.1 ps             +440.3 ps
lane 3 ``write_pointer[1]`` D              +244.5 ps             +329.7 ps
lane 3 ``lost_seen`` D                     +312.4 ps             +452.6 ps
lane 3 ``used`` D (new)                    n/a                   +219.4 ps
lane 0 copy ``time_gray[37]`` D            +597.3 ps             +767.7 ps
FIFO row flag, loads in the netlist        82 on one flop        10 on each copy
join select, AO22 cells per flop           64                    16
capture latency (bench)                    7 cycles              7 cycles
``make bench``                             13 pass               13 pass, 65 s
========================================== ===================== =====================

The 200 more flops are the select copies (152) and the fill registers (128),
less the read pointers (64), which only the assertion still reads, and the
pointers' top bits (16), which only the subtraction read.

What was run
------------

* ``make bench`` at three threads: 13 runs, all ``BENCH PASS``, every
  held record at 7 cycles, 65 s in all.
* ``make xcheck LEVEL=hunter_tile``: pass, 18,921 samples of control
  outputs known.
* ``signoff run signoff/hunter_tile.toml --only design,bench -j 3``:
  ``PASS bench`` (26 of 26, 172 s, ``rtl_simulation_s`` 38.5). ``FAIL
  design`` on ``bench/runs: 13 runs (at most 12)``, which the same command
  also gives on a82c544, since the ``read_refill`` run was added.
* Synthesis of the tile and timing of its unplaced netlist, before and
  after, for the figures above.

What was not run
----------------

* No layout. The slack of every changed path after placement is unknown
  until the tile is placed again.
* ``make model``. The writer's cycle behaviour is unchanged, and the
  assertion ties the new counts to the pointers in every bench run.
* The time monitor checks the pins only outside core reset, so the values
  that the interface specification now gives for the edges in reset are
  not checked by the testbench.
* Mutants, coverage, gate-level simulation and equivalence.
