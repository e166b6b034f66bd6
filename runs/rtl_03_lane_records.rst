RTL 3: records lost inside the lane
===================================

This is the first RTL change after the freeze at 1f166fc. Its reason is two
weaknesses of the lane that the testbench had found and listed in the
README, the test plan and the design review (T1 and T2 there).

Cause
-----

``record_build`` closes a frame's piece on a timer, 128 lane clocks after
the piece's first dword or after a 64-clock pause. When the frame's last
data dwords had already gone out in such a piece and the end delimiter came
next, no piece was open, so the end produced nothing, and the frame's CRC
result was lost. The reference model accepted this by taking such a piece as
a first or continued one without a CRC result.

A primitive or run record waits in a queue of two records and leaves as two
FIFO entries, while the lane sends one entry a lane clock. Distinct recorded
primitives back to back arrive at about 1.07 a lane clock at 24G and one at
12G, so the queue fills. A record that found it full was dropped without a
flag or count. No run sent such traffic, and the test plan said so.

Fix
---

The interface specification now has an end record: a last piece with a
dword count of 0, one data word that holds the end delimiter, a stamp at
the delimiter and the CRC result. It also has a count of the records that
the lane could not queue (primitive and run records that find their queue
full, and end records without two free entries), carried in header bits
[201:194] by the next record that the lane queues. No queue depth would
remove the loss, because the records need two entries a dword, so we count
it instead. The top passes the field on unchanged, so only
``record_build`` changed (commits cc3015f and 66cf798), with two constants
in the project package.

The model now expects the end record, keeps a frame open until it arrives,
and requires the count to equal the records that it passed over, exactly
unless a window or filter may have taken a carrying record away. A lost
record that no later record counts fails the run at its end.

The new run ``lane_records`` sends bursts of 24 and 32 distinct class-0
primitives back to back at 24G (lane 0) and 12G (lane 2), runs of two and
single ACK, NAK and RRDY back to back on a lane that counts repeats
(lane 1), frames whose end comes 0, 1, 2 and 5 data dwords after an age cut
and after a pause cut at 24G, 12G and 6G SATA (lanes 3 to 5), and the end
delimiter swept across both cuts at 24G (lanes 6 and 7).

Results
-------

On the frozen ``record_build``, ``lane_records`` fails on both counts, for
example::

  BENCH FAIL at 6808.605 ns: lane 0: lane lost count 0, expected 4 to 4: lane 0 type 1 piece 0 ...
  BENCH FAIL at 7073.967 ns: lane 3: lane lost count 0, expected 1 to 1: lane 3 type 0 piece 1 words 7 dwords 53 ...

The second line is the record after a frame whose end record is missing,
which the model can only explain as a lost end record that nobody counted.
A variant of the run without the bursts fails the same way on every lane
with frame ends, 22 times before the error limit. With the fix the run
passes::

  lane 0: 49 records matched, 68 expected records passed over, ... 68 lost in the lane as reported
  lane 2: 64 records matched, 53 expected records passed over, ... 53 lost in the lane as reported
  lane 3: 17 records matched, ... frame ends after age cuts with 0, 1, 2, more dwords: 1 1 1 1,
          frame ends after pause cuts with 0, 1, 2, more dwords: 1 1 1 1
  lane 6: 17 records matched, ... frame ends after age cuts with 0, 1, 2, more dwords: 5 0 0 0
  BENCH PASS

On lane 6 five of the eleven swept frames ended with an end record and six
with a whole record, and lane 7 split the same way across the pause cut.

============================================== ================= =================
Figure                                         Frozen RTL        This change
============================================== ================= =================
Partition cells after synthesis                26,948            27,324
Partition flops after synthesis                7,397             7,406
Synthesized cell area (um2)                    4,275.5           4,310.1
Bench runs, all passing (``make bench``)       11                12
``lane_records``, processor time               none              2.09 to 2.73 s
``lane_records``, simulated time               none              12.8 us
All runs in the sign-off's bench check         31 to 38 s        36.5 to 43.5 s
Lane coverage, lines and branches              99.54%, 98.22%    99.26%, 97.57%
Tile coverage, lines and branches              99.55%, 98.65%    99.35%, 98.20%
============================================== ================= =================

The cell figures come from the synthesis target (``make synth
LEVEL=hunter_lane``) at both commits. The partition's outline is locked at
8,720 um2 of die area and 58% utilization. At freeze the placed cells took
4,940.2 um2 (56.64%), and 34.6 um2 more synthesized area would place at
about 57.1% (at the frozen ratio of placed to synthesized area), which has
not been checked by a placement. The bench times are
Verilator processor times reported by the sign-off's bench check in six
runs, three at each level, on commits 0bf0080, 66cf798 and b00be75 (load
average 7 to 11 on 15 cores). The last pair, on the final commit, gave
42.9 s for the partition and 41.8 s for the tile, of which
``lane_records`` took 2.73 and 2.15 s. Over 40 s the check notes that
gate-level runs and mutants get slow, and it still passes. The other runs
varied as much between the pairs (``reset_lane`` 2.9 to 4.7 s), so the load
of the machine decides the total more than the new run.

What was run and what was not
-----------------------------

Run: synthesis of the partition, ``make bench`` (twelve runs pass,
``capture_words_pct`` 100.00, capture latency 7 cycles in every run),
``signoff run --only design,bench`` on both levels (PASS, SIGNOFF
PARTIAL), and ``--only coverage`` on both levels (PASS). Coverage fell
because the change adds three branches that no run can reach, listed
below and in the test plan::

  rtl/lane/record_build.sv:131  cond_then  return (&count) ? count : count + 1'b1;
  rtl/lane/record_build.sv:430  else       if (word_free >= 3'd2) begin
  rtl/lane/record_build.sv:558  if         if (end_lost) begin

The first fix kept the count off headers aborted by a word queue overrun,
which left four more branches open. Those headers never reach the port, so
commit 66cf798 lets them show the count without restarting it.

Not run: the mutant check, which runs after integration, so any survivor
in the new logic is not yet known; gate-level simulation, equivalence and
the partition's layout, timing and full sign-off, so the layout figures
in the README are still those of the frozen RTL; ``make
bench-latency-bad``. The changed specification had no review by anyone
outside this change.

Two new points of ``record_build`` cannot be reached. Inside a frame only
the frame's own words enter the word queue, at most one data word every
four lane clocks, and a time cut comes at least 64 lane clocks after its
piece began, when anything queued before the frame has long left. The queue
then holds at most one entry when the cut queues two, so the end record in
the next clock always finds two free entries. The count would saturate only
after 255 losses without an accepted record, while the short queue frees an
entry within six lane clocks of filling, so at most about a dozen records
are lost between two accepted ones. Both guards stay, so that the queue
never overflows and the count never wraps.

A count carried by a record that the top then drops or filters is lost
with it. The top's own drop count or LANE_DROPS shows that a record was
lost there, but not how many lane losses it carried. The interface
specification says so.
