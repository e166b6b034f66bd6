Bench time: the tile bench's eleven runs
========================================

The sign-off builds the tile bench in Verilator and runs its eleven runs
three at a time. It adds up their times as ``rtl_simulation_s`` and warns
above 40 s, because the gate-level runs and the mutants repeat the runs
many times. Both levels run the same bench, and before this work the
runs took 39.7 to 41.3 s on a shared machine. We profiled the sign-off's
own build and made the bench cheaper without touching what it sends or
what it checks. Every run prints the same log as before, line for line,
in both simulators.

Profile
-------

We copied the sign-off's Verilator command into a scratch folder and
profiled its binary with ``perf record`` and ``valgrind --tool=callgrind``,
whose instruction counts do not depend on the machine's load. The bench's
classes and the reference model took only 5 to 7% of a run. The rest was
the evaluation of the tile and the simulator's scheduler. In the workload
run callgrind counted 9.98 billion instructions over 198,825 time steps,
with 3.7 passes of the active region a step, and the triggers of those
passes alone took 23%::

   9,975,944,860 (100.0%)  PROGRAM TOTALS
   2,273,043,489 (22.79%)  Vbench___024root___eval_triggers_vec__act
   1,380,378,779 (13.84%)  Vbench___024root___timing_resume
     476,519,807 ( 4.78%)  lane_stream::next_word
     157,370,877 ( 1.58%)  Vbench___024root___act_comb__TOP__2
     124,502,352 ( 1.25%)  Vbench___024root___act_comb__TOP__0
      93,395,693 ( 0.94%)  capture_record::describe

A time step is the unit of cost, and the clocks set their number: eight
lane clocks at their own periods, the core clock, the APB clock and the
scan clock give about 11 steps a nanosecond at 24G.

Causes and fixes
----------------

The sequencer set ``test_mode`` and ``scan_en`` to 0 in its initial block.
A variable that a process with delays writes may change whenever any such
process wakes, so the simulator evaluated every clock mux and clock gate of
the tile that reads them at every time step (``act_comb__TOP__0`` to
``__2`` above). Both are now constant assignments, which fold into the
tile's logic. This saved 11.9% of the stall run and about 9% of the
workload run.

The transmitter of a stopped lane polled its stream every 0.1 ns, which
added ten time steps a nanosecond to the stall and core-reset runs. It now
waits for the restart in a task of the stream, and restarts on the same
0.1 ns grid, so its edges do not move. The stall run went from 129,063 to
101,971 time steps.

The lane stream shifted a 1,024-bit vector on every lane clock and
scrambled each 24G block bit by bit. It now holds 384 bits, which is more
than the 39 bits and one codeword that can wait, and scrambles a dword at a
time, since both taps of the x^58 + x^39 scrambler lie at least 39 bits
back. This is about 2% of the 24G runs.

The lane reset tasks waited for ``negedge lane_rclk[lane]``, and the
simulator kept one edge with a variable index for every place that called
them (21, each tested at every step). A case over the eight lanes needs
eight fixed edges. The scoreboard formatted every captured record into a
string that the order check printed only on a failure (0.9% of the
workload run). It now passes the record.

Results
-------

The sign-off runs are ``signoff run signoff/hunter_tile.toml --only
design,bench -j 3`` and its lane equivalent, before on commit 7ac31ab and
after on de1c37e, each pair run back to back. The single runs are the
scratch builds of the same sources, one run at a time on one thread. Times
are seconds of wall clock; the bench is single-threaded, and the CPU time
that Verilator reports is within 1% of it.

=============== ========== ========== ========== ========== ========== ==========
Run             Tile       Tile       Lane       Lane       Single     Single
                before     after      before     after      before     after
=============== ========== ========== ========== ========== ========== ==========
traffic_6g      2.00       1.10       2.17       1.87       1.32       1.00
traffic_12g     2.21       2.31       3.31       2.54       1.72       1.37
traffic_24g     6.37       5.04       6.06       5.85       3.85       3.30
workload        4.10       4.84       4.50       4.00       2.66       2.29
reset_core      3.21       1.86       3.63       3.20       2.07       1.72
reset_lane      4.42       3.82       4.24       3.74       2.63       2.21
reset_apb       2.64       2.35       2.93       2.06       1.72       1.48
overflow        5.06       4.91       5.32       4.20       3.32       2.85
filters         2.73       2.96       2.76       2.42       1.65       1.43
stall           3.01       2.21       2.57       1.51       1.41       1.08
rate_change     4.13       2.61       4.02       2.89       2.38       2.13
total           39.74      33.99      41.31      34.16      24.73      20.86
load            10.9-10.4  10.2-9.1   8.7-11.2   9.4-8.7    4.6-4.0    4.6-4.0
=============== ========== ========== ========== ========== ========== ==========

The load is the one-minute load average of the 15 cores at the start and
end of each measurement. Three runs share the machine inside a sign-off
run, so each run takes 1.1 to 2.1 times its single time there, and single
runs differ by up to 20% from one measurement to the next. The instruction
counts do not move with the load:

=============== ================= ================= ==========
Run             before (billion)  after (billion)   change
=============== ================= ================= ==========
stall           5.75              4.36              -24.1%
workload        9.98              8.55              -14.3%
traffic_24g     14.54             12.57             -13.5%
=============== ================= ================= ==========

The stall figure is with the first three changes. The sign-off reported
40.2 s for the tile before this work at a load of 0.1 to 7.1, and 33.0 s
after at a load of 3.7 to 8.2.

The project's own ``make bench``, which runs the same runs in the
simulator with the capture latency monitor bound in, passed before and
after with the same logs. It took 59 s before and 70 s after with one
thread at a load near 10, which is within its noise; the changes above
address the sign-off's simulator. The latency monitor is not in the
sign-off's build and was left as it is.

Tried and left out
------------------

Copying each clock port from a separate waveform on its edges took the
tile's clock gates off the every-step list, but added a pass of the active
region to the steps of those clocks. With all eleven clocks copied the
workload run gained 1.6%, and with the core, APB and scan clocks alone
0.5%, so neither was kept. Copying the resets in the same way moved the
core-cycle count of the first cycle of a core reset, so that the stamp
lead of every lane grew by one cycle, and it was dropped. The simulator's
compile cache for ``make bench`` gave no measurable gain on this design.

Mutants
-------

The sign-off's mutants run the bench on one build of a mutated netlist, a
run at a time until one fails, and a surviving mutant runs all eleven. In
the tile's last whole sign-off run (2026-12-21) its mutant runs took 32
minutes with four cores (07:15 to 07:47), after 16 minutes of drawing and
building, so they are bound by the bench's time. The command draws its
mutants and cannot run a chosen few, so we built the sign-off's mutated
netlist of that run (its ``mutated.v``, with the RTL of 7ac31ab) once more
with the new bench, using the sign-off's own Verilator command, and ran
both builds side by side at a load of 5.6 to 7.3, with the mutant
selected by ``+signoff_mutant``:

============================ ========== ==========
Run                          before (s) after (s)
============================ ========== ==========
eleven runs, no mutant       90.9       42.9
traffic_6g, mutant 5         6.0        2.7
workload, mutant 2           12.4       3.8
stall, mutant 6              15.0       6.3
traffic_24g, mutant 1        17.8       6.3
rate_change, mutant 8        2.4        1.3
============================ ========== ==========

The logs are the same, and each mutant fails with the same errors. The
mutated netlist is one flat module, where the constant ``test_mode`` and
``scan_en`` can fold into every partition's clock muxes and gates as
well, and its runs gain more than the RTL's, 53% without a mutant. The mutant runs of a CI should
shrink by about half, some 15 minutes of the tile's function step. The
gate-level runs, whose netlists are flat too, were not measured.

What was not reached or checked
-------------------------------

* The target of under 30 s was not reached. The runs now take 34.0 s at
  the tile and 34.2 s at the lane in the sign-off at a load near 10, which
  is 6 s of headroom under the 40 s, about two short runs. The rest of the
  time is the tile's own evaluation at each time step (the triggers of its
  clock gates and the scheduler's passes), which neither the bench nor the
  model sets.
* Gate-level runs, coverage and the full mutant check were not run on the
  new bench. The mutants' gain is measured on five mutants and the
  unmutated netlist, not on a whole mutant check.

Attempt 2
=========

The tile's list now holds twelve runs, and the sign-off's last figure for
them was 31.9 s against a goal of under 30 s. The bench and the model were
changed again, and the tile was not. Every run prints the same log as
before in the sign-off's simulator, apart from the source line of
``$finish``, and ``make bench`` prints the same logs and figures.

Profile
-------

We ran the sign-off's own binaries under ``valgrind --tool=callgrind``,
whose instruction counts do not move with the machine's load, and under
``perf record`` for a first look. The binaries are the sign-off's builds of
9681fba before and of b8bcd60 after, run as the sign-off runs them::

   valgrind --tool=callgrind bench +verilator+seed+1 +test=stall +period_ns=0.941

The stall run took 4.43 billion instructions over 101,971 time steps, about
43,000 a step. Each step runs the active region twice, first to resume the
processes whose delays end and then for the clock edges that they make, so
the tile's trigger vector is evaluated four times a step. Inclusive counts
of the stall run (the lines overlap)::

   4,427,618,172 (100.0%)  PROGRAM TOTALS
   1,422,781,780 (32.13%)  Vbench___024root___eval_act
   1,202,550,773 (27.16%)  Vbench___024root___eval_triggers_vec__act
   1,082,584,855 (24.45%)  Vbench___024root___eval_nba
     531,351,335 (12.00%)  Vbench___024root___timing_resume
     211,931,171 ( 4.79%)  VlDelayScheduler::delay ... await_suspend
     154,303,418 ( 3.49%)  lane_stream::next_word
      55,463,014 ( 1.25%)  VlTriggerScheduler::resume

The reference model and the scoreboard took 0.8% of the stall run and 1.4%
of the workload run. Their largest parts, matching captured records and
taking in sent dwords, were 0.3 to 0.7% each, so they were left as they
are.

Causes
------

Every edge that a process waits for with ``@`` inside a task gets a list in
the simulator, which moves and resumes it at every time step whether
anything waits or not, and each edge is also one more entry of the trigger
vector, evaluated four times a step. The sequencer's lane resets and
releases waited for the falling edges of the eight lane clocks, so eight
of the bench's eleven lists and eight triggers did nothing for almost the
whole run. The lists
alone took 2.24 million calls each of ``resume`` and ``moveToResumeQueue``
in the stall run, 22 a step.

The lane stream spent about 3,600 instructions on each 8b/10b dword. The
encoder applied the code rules to every byte (28 million instructions in
the stall run), and ``append`` built a 384-bit mask for each dword (38
million) that no caller needed. Every idle dword was a new object. The
frame CRC took 32 steps a dword, and every frame's scrambler worked out
the same masks bit by bit.

Each clock edge costs the simulator one delay, about 2,000 instructions to
queue and as many to resume, and there are 1.04 of them a step. They are
7% of the workload run, but every edge needs its wake-up and edges of two
clocks rarely share a step, so one process for all clocks would save only a
few percent of them. This was not changed.

Fixes
-----

* The transmitter counts its falling edges in its stream, and a lane reset
  waits in the stream for the count to move, which the simulator evaluates
  only while a reset waits. The reset lands in the same step as before.
* Each encoder builds all 1,024 codes once from its rules and looks them up.
* ``append`` drops the mask, and a source hands out one idle item until its
  filler changes.
* The CRC steps a byte at a time through a table, and the scrambler masks
  are kept by position in the frame and shared.

Results
-------

Instruction counts of the sign-off's binaries with the callgrind command
above:

=============== ============= ============= ==========
Run             9681fba       b8bcd60       change
                (million)     (million)
=============== ============= ============= ==========
stall           4,427.6       4,090.8       -7.6%
workload        8,829.7       8,158.9       -7.6%
traffic_24g     14,907.0      13,764.2      -7.7%
lane_records    5,320.6       4,913.7       -7.6%
=============== ============= ============= ==========

The sign-off's figures come from ``signoff run signoff/hunter_tile.toml
--only bench -j 3 --out DIR``, with the bench's sources of the commit in the
column checked out, nothing else of ours running, and ``rtl_simulation_s``
and the runs' wall times read from ``DIR/report.json`` and the run logs.
All six passed 25 of 25 items. Times are seconds, and the load is the
one-minute load average of the 15 cores at the start and end:

============== ========= ========= ========= ========= ========= =========
Run            9681fba   b8bcd60   9681fba   b8bcd60   9681fba   b8bcd60
               12:38     13:12     13:15     13:18     13:30     13:33
============== ========= ========= ========= ========= ========= =========
traffic_6g     1.18      1.69      2.12      1.61      1.83      1.76
traffic_12g    1.96      2.32      2.50      2.67      2.60      2.36
traffic_24g    4.77      5.50      7.26      6.49      6.49      4.51
workload       2.44      3.38      4.39      4.18      3.86      3.75
reset_core     1.98      1.94      3.40      2.85      2.95      2.85
reset_lane     3.14      3.73      4.94      4.25      3.69      3.55
reset_apb      1.93      2.63      3.07      2.52      2.92      2.76
overflow       3.14      4.37      5.69      5.21      4.71      4.63
filters        1.58      2.45      2.87      2.17      2.84      2.36
stall          1.78      1.64      2.05      1.83      2.21      1.78
rate_change    2.37      3.62      4.30      3.64      2.90      2.66
lane_records   2.32      2.48      2.87      2.63      2.75      2.47
total          28.57     35.72     44.71     39.87     39.67     35.44
load           7.3-6.4   3.4-3.4   3.1-4.2   4.1-4.4   9.0-5.9   5.0-2.9
============== ========= ========= ========= ========= ========= =========

The same binary took 28.6 s at 12:38 and 44.7 s at 13:15, and the load
average does not explain it, so the machine's speed moved by more than the
change. Measured back to back, the runs went from 44.7 to 39.9 s and from
39.7 to 35.4 s, about 11%. That is more than the 7.6% fewer instructions,
so part of it is the machine's drift between the two runs of a pair.

The project's own ``make bench`` passed all twelve runs before and after,
with the same logs, a capture latency of 7 cycles in every run and a
capture word share of 100.00% in the workload run. It took 72 s before and
95 s after, within the machine's noise.

What was not reached
--------------------

* The goal of under 30 s was not shown. The last sign-off's 31.9 s less
  7.6% would be about 29.5 s, but the figures above for the same sources
  ranged from 28.6 to 44.7 s, and the three after the change from 35.4 to
  39.9 s. Whether a sign-off comes in under 30 s now depends more on the
  machine than on the bench.
* About 84% of every run is the tile's own evaluation at each time step,
  and another 7% is the simulator's cost of one delay for each clock edge.
  The bench sets neither, and the number of steps is fixed by the clocks
  that the sign-off checks. The classes of the bench and the model
  are now 3 to 5% of a run, and the remaining edges that the bench waits
  for (``apb_clk`` both ways and the falling edge of ``core_clk``) are
  about 0.5%.
* Moving the scan noise off the falling edge of ``scan_clk`` onto a 10 ns
  delay was tried, and it saved nothing (4,097.5 against 4,098.0 million
  instructions in the stall run), so it was left out.
* Gate-level runs, coverage and mutants were not run on the new bench.

Attempt 3
=========

The twelve runs took 28.6 to 44.7 s in the sign-off for the same sources,
against the 30 s aimed at. This attempt went after the simulator's own work
at each time step rather than the bench's classes. The tile and the model
were not changed. Every run prints the same log as before, line for line,
apart from the wall and CPU times in the simulator's closing report.

Profile
-------

We built the sources of 9bbecd4 with ``signoff run signoff/hunter_tile.toml
--only design,bench -j 2`` and ran its binary under ``valgrind
--tool=callgrind`` for all twelve runs, each as the sign-off runs it::

   valgrind --tool=callgrind bench +verilator+seed+1 +test=traffic_24g +period_ns=0.941

The twelve runs took 85.2 billion instructions together. The largest,
traffic_24g, took 13.76 billion over 336,652 time steps, about 40,900 a
step, with 3.6 passes of the active region a step. Its exclusive counts::

   13,757,173,339 (100.0%)  PROGRAM TOTALS
      935,991,210 ( 6.80%)  Vbench___024root___eval_triggers_vec__act__1
      921,404,334 ( 6.70%)  Vbench___024root___eval_triggers_vec__act__0
      820,511,775 ( 5.96%)  Vbench___024root___eval_triggers_vec__act__2
      734,206,092 ( 5.34%)  Vbench___024root___eval_triggers_vec__act__3
      207,359,519 ( 1.51%)  Vbench___024root___act_sequent__TOP__122
      170,144,744 ( 1.24%)  Vbench___024root___act_sequent__TOP__121

Grouped by what they do, 47% of the run is the logic of the tile and of the
bench's modules, 25% the trigger vector, 13% the dispatch of the active and
NBA regions, and 9% the simulator's scheduler, mostly its queue of delays.
The classes of the bench and the model are 3.1%, and 2.6% over all twelve
runs. The largest of them, ``lane_stream::next_word``, is 0.45% of all
twelve.

Causes
------

The two ``act_sequent`` functions above, together with ``__120`` and
``__123`` and one ``act_sequent`` and two ``nba_comb`` functions of each
lane, are the latches and gated clocks of the clock gates. Each ran at
every time step (101,971 calls each in the stall run, which has 101,971
steps), although a given clock moves at only a few of them. The simulator
cannot tell which process a delay resumes, so it evaluates any logic that
reads a variable written by a process with delays whenever a delay ends,
and every clock of the bench was written by such a process. In
traffic_24g the eight lanes' gates took 14.1% and the tile's gates on the
core and APB clocks 4.5%, and the shares of the other runs are the same
within 0.5%.

A clock that an ``always`` block copies from a waveform on its edges is not
written by a process with delays, so the gates behind it run only when it
moves. The copy costs one more pass of the active region at each edge of
that clock, however. In traffic_24g the extra passes cost 5,500
instructions each (3,100 for the trigger vector and 2,400 for the
dispatch), against 5,800 a step for the gates of all eight lanes and 725
for those of one. For a lane clock the trade pays, since each lane moves
at one step in ten at 24G and at fewer at the lower rates. For the core
clock, which moves at one step in five, it pays only where all eight lanes
run at 24G, and for the APB clock not at all (see below). Attempt 1 copied
all eleven clocks and gained 1.6% in the workload run, because the core and
APB clocks took back most of what the lanes saved.

Fix
---

Each lane transmitter drives a waveform, and an ``always`` block copies it
onto ``lane_rclk`` at both edges. The clock's initial value is set in an
``initial`` block of its own, because one write from the transmitter's
process puts the gates back on the every-step list. The edges keep their
times. Within a step the clock now moves one pass after the transmitter,
so at a falling edge the new ``lane_rx_data`` appears just before the clock
falls rather than just after, which the lane cannot see because it samples
the data at the rising edge.

Results
-------

The instruction counts are of the sign-off's binaries of 9bbecd4 and
e91df20, with the callgrind command above. The single times are seconds of
wall clock, one run at a time on one core, with both binaries run back to
back for each run: before then after in the first measurement (19:13, load
4.9 to 4.3) and after then before in the second (19:15, load 4.6 to 4.9).

=============== ========== ========== ======== ====== ====== ====== ======
Run             before     after      change   first  first  second second
                (million)  (million)           before after  before after
=============== ========== ========== ======== ====== ====== ====== ======
traffic_6g      3,897.0    3,657.9    -6.1%    1.56   1.56   1.36   1.71
traffic_12g     5,119.2    4,931.7    -3.7%    1.55   1.50   1.95   1.87
traffic_24g     13,757.2   13,527.7   -1.7%    5.98   6.67   5.79   5.38
workload        8,154.4    8,019.0    -1.7%    4.13   4.61   2.95   3.68
reset_core      6,487.8    6,259.4    -3.5%    2.49   1.92   3.46   2.13
reset_lane      9,535.7    9,201.2    -3.5%    3.68   3.66   2.96   2.83
reset_apb       5,790.0    5,597.9    -3.3%    2.26   2.90   1.70   2.03
overflow        10,178.9   9,932.7    -2.4%    5.75   5.55   5.76   3.30
filters         5,357.0    5,160.9    -3.7%    2.96   2.83   2.04   2.59
stall           4,087.5    3,914.8    -4.2%    2.23   1.90   1.58   1.46
rate_change     7,918.7    7,626.0    -3.7%    3.96   3.81   3.20   4.15
lane_records    4,911.9    4,795.2    -2.4%    2.51   2.63   2.38   2.09
total           85,195.3   82,624.3   -3.0%    39.05  39.53  35.13  33.21
=============== ========== ========== ======== ====== ====== ====== ======

Every run takes fewer instructions, most where the lanes run slowest,
since a lane's extra passes scale with its edges. The wall times do not
show the 3%. In five repeats of each binary at a load of 4.7 to 2.8, the
old one took 1.15 to 2.30 s of CPU time for the stall run and 3.87 to
7.73 s for traffic_24g, so a single run moves by up to a factor of two with
the rest of the machine. The medians of those repeats, before and after,
were 1.63 and 1.72 s for stall, 4.14 and 4.11 s for workload, and 5.59 and
5.51 s for traffic_24g.

The sign-off's own figures come from ``--only design,bench -j 2`` pinned
to two cores, in the order run, with the one-minute load average of the 15
cores at the start and end:

=========== ========== ====== ====== ===================== ===========
Level       Commit     Start  Items  ``rtl_simulation_s``  Load
=========== ========== ====== ====== ===================== ===========
tile        9bbecd4    17:28  25/25  38.8                  1.2-5.7
tile        e91df20    18:51  25/25  42.8                  6.3-13.1
tile        e91df20    19:18  25/25  41.8                  1.9-5.5
lane        e91df20    19:22  17/17  45.1                  5.5-4.7
lane        9bbecd4    19:27  17/17  26.3                  2.2-2.4
lane        e91df20    19:30  17/17  38.6                  3.4-14.3
tile        9bbecd4    19:33  25/25  43.4                  14.3-16.5
tile        e91df20    19:36  25/25  43.2                  16.4-16.6
=========== ========== ====== ====== ===================== ===========

The old sources took 26.3 to 43.4 s and the new ones 38.6 to 45.1 s. Run
back to back, the tile went from 43.4 to 43.2 s at a steady load, and the
lane from 26.3 to 38.6 s while the load rose from 2 to 14 during the second
run. Each new run's logs were the same as the old sources' on its level,
apart from the times, except that the tile's run at 19:18 and the lane's at
19:22 were replaced by later runs before they were compared.

The project's own ``make bench``, which runs the same runs in the
simulator with the latency, time base and settings monitors bound in,
passed all twelve before and after with the same logs. Every run had a
capture latency of 7 cycles and its slowest settings transfer 9 APB cycles
after the write, and the workload run a capture word share of 100.00%. It
took 61 s before and 72 s after on two threads.

Tried and left out
------------------

* The core clock copied as well, on top of the lanes: the stall run took
  1.6% more instructions and traffic_24g 1.0% fewer. The copy pays only
  where about five other steps fall between two core-clock edges, which
  needs all eight lanes at 24G, so most runs would lose.
* The APB clock copied as well: 0.6% more in the stall run and 0.2% more in
  traffic_24g. It moves at one step in 17 to 29, but its gates are a small
  part of the tile's every-step set.
* A copy is undone by any write from a process with delays. With the
  transmitter's ``lane_rclk = 0`` left at the top of its process, the gates
  stayed on the every-step list, the extra passes came on top, and the
  stall run took 10.2% more instructions.
* One process for all eleven clocks would still need a delay for every time
  step that has an edge. The workload run has 203,341 delays over 198,825
  steps, so at most the 2% of delays that share a step could go, about 0.1%
  of the run.
* The classes of the bench and the model were left as they are. All of
  them together are 2.6% of the twelve runs.

What was not reached or checked
-------------------------------

* The target of under 30 s was not reached on the earlier machine. The new
  sources took 38.6 to 45.1 s in five sign-off runs there, and the machine
  moved the figure by far more than the 3% that the instruction counts
  show. On the machine of 2026-12-22 they take 15.7 to 17.2 s (below).
* The trigger vector is now 32% of traffic_24g and the dispatch of the two
  regions 18%. Both grow with the tile's 322 clocks and gated clocks, each
  a trigger, and are paid at every pass, and the passes follow the clocks'
  edges. The bench could still take the core and APB clocks' gates off the
  every-step list only by adding passes, which costs more than it saves.
* Gate-level runs, coverage and mutants were not run on the new bench.

On the machine of 2026-12-22
----------------------------

The project's machine was replaced between sessions; the new one has 15
cores of an AMD EPYC. The bench's sources are those of e91df20, unchanged
since. Its figures on this machine:

=========== ========== ====== ====== ===================== ===========
Level       Commit     Start  Items  ``rtl_simulation_s``  Load
=========== ========== ====== ====== ===================== ===========
tile        1115367    02:56  25/25  17.2                  about 12
                                                           (``-j 12``,
                                                           release run)
tile        92a5ee7    03:30  25/25  15.7                  2.3-4.0
lane        92a5ee7    03:32  17/17  16.3                  4.0-4.0
=========== ========== ====== ====== ===================== ===========

The first row is the tile's sign-off in ``make signoff`` of release 1.0
(``runs/release_1_0.rst``), with its other checks running beside the bench;
the other two are ``--only design,bench -j 2`` pinned to two cores, as
above. Every run is now under the 30 s aimed at, with 12.8 s in hand at
the worst. The gain is the machine's, not the bench's: on a machine of
the earlier kind the same sources took 38.6 to 45.1 s, and would miss
again.
