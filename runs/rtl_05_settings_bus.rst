RTL change 5: the lanes' settings and status on shared buses
============================================================

This change to the RTL frozen at 1f166fc answers the routing supply of the
north strip. It was checked in synthesis and the testbench only. No layout
was run on it.

Cause
-----

The first global route of the tile at 52% (``route_02_tile``) overflowed
in the strip on both sides of the centre gap::

  M2              534799        309968           57.96%            14 /  0 / 32975
  M4              720603        449974           62.44%             8 /  0 / 23849
  Total          8773060       2883887           32.87%            35 / 17 / 78907

The plan's cut table (section Cuts through the strip) put most of the
excess on the settings and status nets. Each lane had its own settings
word, toggle, acknowledge and reload, its own status word and handshake
and its writer's counts, all running to the register bank at the west
end. That came to 677 nets at the 0|1 boundary and 485 at 2|3, and took
the 0|1, 1|2 and 2|3 cuts to 59%, 56% and 61% of their tracks against the
50% target.

Fix
---

We moved each lane's APB registers next to its partition's pins
(``gen_lane[k].u_lane_registers``). They hold the lane's settings channel,
its status snapshot, its part of the core status snapshot and one stage
of a 32-bit return bus. The bank keeps LANE_ENABLE and LANE_CTRL_i, and an
offer register in ``config_sync`` puts one lane's settings word and lane
number on the strip in each APB cycle. A lane's channel takes the word
only in its own turn, only while idle, and only if the word differs or a
reload is pending, so the rule is the one the channel had before with the
offered word in place of the register.

A read of LANE_STATUS_i, LANE_DROPS_i or STALL puts its word number on the
strip. The addressed lane answers through its ``return_join``, 32 kit AO21
cells that synthesis keeps as written. The bank's read multiplexer takes
the end of the chain in place of its own snapshot registers. The writers'
counts and stall flags are held per lane in ``gen_lane[k].u_status_hold``,
all eight loaded on one enable from ``u_core_status`` and captured on one
enable from the bank, so the core snapshot is still taken whole. The core's
own settings channel stays at the west end unchanged.

The register map, the read values and the one wait state stay as they
were. What changes at the interface is the settings delay. A write that
finds a lane idle now flips its ``cfg_toggle`` 2 to 9 APB edges after the
edge at which ``apb_pready`` rises, instead of 1, and a value that a
second write replaces before the lane's turn is never sent. The interface
specification (Registers, and Collisions on one resource) now says so.

Two runs wrote a lane's settings twice back to back before a reset, so
that every toggle had flipped an even number of times. With the lanes
taking turns the first write could be skipped on some lanes, and
``reset_apb`` failed::

  BENCH FAIL at 6958.224 ns: lane 0: captured record does not match the model
      expected: nothing at dword or repeat 0

Lane 0 had never seen the disable that the model applied. Both runs now
space their writes by the 300 ns settle time, so each write is a transfer
of its own as before.

Checks added
------------

A settings monitor is now bound into the tile in ``make bench``. It
counts the edges from each write to the lane's toggle at the partition
pins. Every run passes, and each one reaches the bound of 9::

  settings: 25 transfers checked at the partition pins, the slowest 9 APB cycles after its write

On the RTL before this change the same monitor failed at the first
write, which confirms how it counts::

  BENCH FAIL at 317.500 ns: settings: lane 0 cfg_toggle flipped 1 APB cycles after the write, bound 2 to 9

``make bench-settings-bad`` runs ``stall`` with an upper bound of 1 and
passes only when the monitor fails the run::

  BENCH FAIL at 322.500 ns: settings: lane 0 cfg_toggle not flipped 1 APB cycles after the write, bound 1

``reset_lane`` now resets lane 7 one APB edge after a write that stops it
recording RRDY. The write reaches the lane's pins three edges later, while
the lane is still in reset, and a read of LANE_STATUS_7 completes during
the reset with the old snapshot (``00000005``). The lane comes back with
the new word. ``reset_core`` now puts its first core reset one edge after
a write that disables lane 7, before lane 7's turn, with reads of
LANE_DROPS_3 and STALL during the reset. Lane 7 stays out until it is
enabled again. We traced both timings once with a temporary print in the
sequencer, which is not committed.

Figures
-------

================================================ ==================== ====================
Figure                                           before (413a1ea)     this change
================================================ ==================== ====================
tile flops (synthesis)                           10,345               10,380
tile cells (synthesis)                           34,307               35,040
tile cell area (synthesis)                       5,297.2 um2          5,368.8 um2
SLVT cells                                       749 (2.2%)           928 (2.6%)
flops at the west end (bank, ``config_sync``,    1,353                332
``u_core_status``)
flops beside the partitions (lane registers and  0                    1,056 (132 a lane)
held parts)
clock gates                                      102                  116
return bus cells (AO21)                          0                    256
settings and status nets at the worst boundary   677 (0|1)            116 (2|3)
(plan's count, not routed)
write to ``cfg_toggle``, idle lane (bench)       1 APB edge           2 to 9 APB edges
capture latency (bench)                          7 cycles             7 cycles
``capture_words_pct`` (workload)                 100.00               100.00
``make bench``                                   11 pass              11 pass, 55 s
synthesis time, 8 threads                        11 s                 13 s
================================================ ==================== ====================

The 35 added flops are the offer register (27) and one reset flop in
each held part (8), as the plan counts them. The plan's estimate of
about 290 other cells came out at about 700, most likely because eight
answer multiplexers in the lanes take more cells than the one read
multiplexer in the bank did, and the area grows by 71.6 um2 against the plan's 40 um2. Of the 1,021 flops
that left the west end, 976 are the held words and snapshots that the
plan counts, and the rest are the channels' synchronizers, toggles and
reload flags. The synthesis's worst path (-35.9 ps, ``u_merge.pop`` into
a record writer's queue entry) is not one that this change touches. It
was -76.7 ps on the same path family before, and it moves between
builds.

What was run
------------

* ``make bench`` at three threads: all 11 runs pass, 3 to 7 s each, 55 s
  in all. Every held record takes 7 cycles. The latency monitor's counts
  match the testbench plan's table in the eight runs whose sequences did
  not change, and that table now has the new counts for ``reset_core``,
  ``reset_lane`` and ``reset_apb``.
* ``make bench-settings-bad`` fails the run on the settings bound, as it
  must. ``make xcheck LEVEL=hunter_tile`` passes (18,921 samples known),
  and ``make xcheck-bad LEVEL=hunter_tile`` fails as it must.
* ``signoff run signoff/hunter_tile.toml --only design,bench -j 3``:
  ``PASS design`` (14 of 14 items, 20 s), ``PASS bench`` (24 of 24, 118
  s), ``bench_capture_words_pct=100``, 36.3 s of simulation against the
  40 s limit, 2 min 1 s in all.
* Synthesis of the tile at eight threads, 13 s, for the figures above.

What was not run
----------------

* The sign-off's ``crossings`` check needs the partition's timing views,
  which this build does not have, so it was not run. Its entries now name
  the lane registers' channels, snapshots and drop registers and the held
  parts. The entry for the scan output on the APB clock also names the
  lane registers, because the top's chains will pass through them once
  they are stitched again.
* No layout. The cut counts are the plan's and not a global route, and
  the read path through eight return stages (about 1,855 ps of 4,850 ps in
  the plan) and the core enable to lane 7 (about 700 ps of 913 ps) are
  untimed beyond synthesis, whose wires are by fan-out alone.
* The floorplan does not place the lane registers and held parts yet. The
  clock schedule's ``gen_lane*`` group now also matches the lane
  registers, which are on the APB clock, and the next layout must keep
  them out of it.
* The layer split of the core's settings nets at the 0|1 line, which the
  plan is still settling, is a matter for the router's settings and does
  not touch this RTL.
* Mutants, coverage, gate-level simulation and equivalence were not run.
