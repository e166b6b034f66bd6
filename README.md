# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Routed tile, 770.2 x 133.1 um: eight partitions along the south edge, two rows of turned SRAMs above, the top's logic around them and at the centre](doc/images/tile_routed.png)

The picture is the routed tile of run `route_22_tile` at its locked
outline, with the fillers hidden, drawn by `scripts/layout_picture.tcl`;
`doc/images/lane_routed.png` is the routed partition.

## Status

**Release 1.0 is commit 1115367.** One `make signoff` from a clean checkout
of it (`runs/release_1_0.rst`, 64.4 minutes) rebuilt both levels to GDS and
gave:

* the partition: **SIGNOFF PASS**, 28 checks passed;
* the top: **SIGNOFF OPEN**, 29 checks passed, open only on the `tool:` row
  of the command's own check_placement, which stops on the tile (the
  flow's check stands in);
* the own checks: all pass (16 of 16 steps), namely scan shift, the
  four-state reset check, the area and the timing checks at both levels,
  and the bench with its latency monitor.

The design is therefore **not signed off**: only SIGNOFF PASS at both
levels would sign it off, and the top's verdict waits on the sign-off
command's check_placement. One own target stays open: the top synthesizes
to 36,164 cells against the ceiling of 36,000. Every miss stands in
`signoff/pending` with its figure. The release's partition comes from the
same sources as `signoff_07_lane`'s, with the same figures, and its top is
byte for byte the layout of `route_22_tile` (flow of f87fbb7). The figures
below are from the release run unless a row names another.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition outline at 58%, die area at most 8,720 um2 | die 94.986 x 91.800 um, 8,719.7 um2 | `release_1_0` |
| Tile die area at most 105,800 um2, utilization 52% at the top after placement with scan | die 770.202 x 133.110 um, 102,522 um2; 51.09% (check within 2 points: pass) | `release_1_0` |
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +99.0 ps; top +19.0 ps in the functional mode, +184.6 ps in shift | `release_1_0` |
| Hold at SS and FF, both modes | partition +10.4 ps; top +6.7 ps at FF in both modes | `release_1_0` |
| Flat timing across the hierarchy, both modes | all 37 items pass: setup +10.3 ps and hold +6.9 ps on the core clock | `release_1_0` |
| Hold buffers under 8% (partition) and 10% (top) of cell area | partition 2.85%; top 9.998% (822.3 of 8,225.1 um2) | `release_1_0` |
| Routing with no violation, DRC and LVS clean | partition and top: routing, DRC and LVS pass | `release_1_0` |
| Core clock insertion 595 ps, skew 100 ps | top 450.7 ps, skew 49.0 ps after the scheduled offsets | `release_1_0` |
| Latency table within 15 ps of intent | all 93 rows, from -12.6 to +12.6 ps (`doc/latency_table.rst`) | `release_1_0` |
| Lane clock insertion 350 ps, skew 80 ps | 223.0 ps from the tile pin, skew 33.8 ps | `release_1_0` |
| Time-base Gray bus skew under 400 ps | 200.4 ps | `release_1_0` |
| IR drop 1% partition, 2% top | partition 0.15%; top VDD 1.369%, VSS 1.882%, with each SRAM at 8.35 mW | `release_1_0` |
| About 24,000 cells a lane (limit 48,000) | 27,420 synthesized, 31,079 placed | `release_1_0` |
| About 18,000 cells in the top (ceiling 36,000) | **36,164** synthesized | `release_1_0` |
| SLVT share | top 2.20% of cells | `release_1_0` |
| Capture throughput (goal 99%) | 100% | `release_1_0` |
| At most eight core cycles from partition port to capture port | seven cycles for every held record, all twelve runs | `release_1_0` (`make bench`) |
| Coverage 90% of lines and branches | tile 99.37% and 98.31%, partition 99.26% and 97.57% | `release_1_0` |
| Mutants over their bars | tile 90.0% (control 75.0%), partition 93.3% (control 90.0%) | `release_1_0` |
| Bench runs under 30 s together (the sign-off allows 40 s) | 17.2 s beside the other checks; 15.7 s (tile) and 16.3 s (partition) on two pinned cores; the same sources took 38.6 to 45.1 s on the earlier machine (`runs/bench_time.rst`) | `release_1_0`, `signoff run --only design,bench` |

The sign-off counts each SRAM at 8.35 mW in the IR analysis: its power
setting adds the specification's 2.5 mW to the 5.85 mW that the SRAM's
Liberty view gives at the workload, where the requirements assume 2.5 mW an
SRAM. The top meets its 2% at that higher power.

### Sign-off runs

| Run | Level | Verdict | Failed or not run |
|---|---|---|---|
| `release_1_0` | partition | **SIGNOFF PASS**, 28 checks, `make signoff` at 1115367 | none |
| `release_1_0` | top | **SIGNOFF OPEN**: 29 checks passed, `make signoff` at 1115367 | check_placement (a `tool:` row) |
| `signoff_10_tile` | top | cut off by a machine shutdown after routing passed (`route_21_tile`) | every check after routing |
| `signoff_09_tile` | top | cut off by a machine shutdown; electrical, slack, IR and rtl had passed (`route_20_tile`) | placement, mutants, DRC, levels |
| `signoff_08_tile` | top | stopped after 76 minutes, before rtl, mutants and DRC (`route_19_tile`) | slew at five pins of the `test_mode` net; the IR row, met, still on the pending list |
| `signoff_07_tile` | top | SIGNOFF OPEN, 27 checks passed (`route_17_tile`) | IR drop on VSS 2.402%; check_placement (a `tool:` row) |
| `signoff_07_lane` | partition | **SIGNOFF PASS**, 27 checks, at the locked outline | none |
| `signoff_06_tile` | top | SIGNOFF OPEN, 27 checks passed, figures recorded (`route_15_tile`) | IR drop on VSS 2.402%; check_placement (a `tool:` row) |
| `signoff_05_tile` | top | SIGNOFF FAIL on the record check alone: 27 checks passed, placement and IR open | the record of figures in `runs/signoff.csv` still held the frozen RTL's; IR drop on VSS 2.402%; check_placement (a `tool:` row) |
| `signoff_04_tile` | top | SIGNOFF FAIL, the first routed tile of this RTL (`--only`, no bench, mutants or DRC) | taps moved by the ECO, a crossing entry that matched nothing, slew at 46 pins, IR drop, two stale pending rows |
| `signoff_03_tile` | top | SIGNOFF FAIL, on the frozen RTL at the 179.6 um outline | setup -180.7 ps, slew 0.388 ns, check_placement (a `tool:` row) |

Short excerpts of the reports are in the run records under `runs/`, and
`runs/signoff.csv` holds the figures that the runs recorded. The top's
come from `--record` runs of the figure checks on `route_22_tile`'s
layout, the release's, at 3554adb, and equal release 1.0's figures
(`runs/release_1_0.rst`).

## Changes since the RTL freeze

The RTL was frozen at commit 1f166fc. Each later change names its reason
and run:

* The lane's end record and its count of records that it could not queue
  (`rtl_03_lane_records`): the testbench had found a frame without a record
  of its CRC result, and records lost without a count.
* The capture output's two port registers, so that `cap_tready` reaches
  only flop D pins, and a copy of the time base at each partition
  (`rtl_02_output_and_time_base`): setup into the clock-gate enables and
  the Gray bus skew of `signoff_03_tile`.
* One word bus per half of the strip, with pair stages and joins
  (`rtl_04_read_path`): the read path's cut counts at the locked outline,
  with the plan's change reviewed in `doc/design_review.rst`.
* A shared settings offer bus and status return chain
  (`rtl_05_settings_bus`), and the writer's fill registers, kept adders,
  select flops for every 32 bits of the word path and time copies without
  reset (`rtl_06_placement_paths`): paths of the first placement at the
  locked outline.
* The writer's fill check starts at its first reset (`signoff_07_lane`),
  outside synthesis: the partition's gate-level runs.

## What is closed and what is open

Closed:

* The partition at its locked outline, signed off (`signoff_07_lane`, and
  again in `release_1_0`).
* The top's outline: the SRAMs lie turned in two rows, each standing on the
  M5 and M4 tracks, with a corridor of 5 um each side of the centre's
  region (at a density of 0.70), and at 51.09% the top places within its
  52% (`route_10_tile` to `route_22_tile`).
* The top's detailed route at that outline: the read path's joins stand
  under their SRAMs' read pins, and the route stage and the ECO make the
  router's closing calls themselves (`route_13_tile`).
* The top's IR drop: each SRAM rail's via stack to the M8 straps had a
  single V5 cut, and the floorplan now gives every stack six cuts on each
  via layer, which took VSS from 2.402% to 1.882% and VDD from 1.829% to
  1.369% (`route_19_tile`, `release_1_0`).
* The latency table: each SRAM tap now stands at the centre of its SRAMs'
  clock pins, the balance picks among three delay sizes, and the ECO's last
  round balances the SRAM taps once more on the table's own count, which
  took the table from 26 rows over 15 ps to none (`route_16_tile`,
  `route_17_tile`, `route_21_tile`).
* The top's hold cells: the ECO's last round now moves a write SRAM tap
  only when it is over 10 ps early, since a later write clock costs hold on
  its SRAMs' write inputs, which took the share from 10.16% to 9.998%
  (`route_22_tile`). The margin is 0.25 um2, about three hold cells.
* The top's timing in both modes at every corner, after an ECO in three
  rounds that balances the clock groups toward the partitions' measured
  register arrival, repairs slew (now on the test controls' nets too,
  `route_20_tile`), setup and hold, keeps every fixed cell in place and
  routes only what it changed; LVS, DRC, routing, slew, clocks,
  constraints and gate-level runs pass in `release_1_0`.
* Clock insertion and skew of the core and lane clocks, the Gray bus
  skew and flat timing across the hierarchy in both modes, on the routed
  tile.
* The shift-mode clocks: the APB clock mux stands beside the core clock mux,
  so that `scan_clk` reaches both trees from one point.
* The specification, integration notes and constraints by mode, with a
  written reason beside every clock, port budget and exception.
* Hand-off views of both levels (`make handoff-all LANE_RUN=signoff_07_lane
  TILE_RUN=route_22_tile`, built at 3554adb from a clean tree), the
  latency table and the size breakdown from the routed tile.
* The bench's time: its twelve runs take 15.7 to 17.2 s together on this
  machine, under the 30 s aimed at (`release_1_0`, `runs/bench_time.rst`).
* CI: a clean clone of 92d88f6, run as CI runs it (empty HOME,
  `.ci/run`), passed all eight steps in 19.8 minutes beside two sign-off
  runs of figure checks, within the 20 minutes aimed at (fce2a3a: 19.7
  minutes). The later commits touch only the documents, the run records
  and `runs/signoff.csv`.

Open (the first two stand in `signoff/pending` with their figures), and
known weaknesses:

* The top's synthesized cells, 36,164 against the ceiling of 36,000, after
  the select copies and fill registers that the first placement at the
  locked outline asked for.
* The sign-off command's own check_placement stops on the tile (a `tool:`
  row, tried again in `release_1_0` on `route_22_tile`'s layout); the
  flow's own check_placement after the ECO's last placement stands in.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it.
* A known weakness of the floorplan: the turned SRAM's 24 nm pins stand
  144 nm apart along M4, so each landing of M4's least area leaves little
  room. The route stage's own calls left 3 to 108 markers there in
  `route_16_tile` to `route_19_tile`, which only the first ECO round's calls
  closed, and a changed placement (`route_14_tile`) left 130.
* A weakness of the bench's time: it meets the 30 s on this machine
  (17.2 s in `release_1_0`), but the same sources took 38.6 to 45.1 s on
  the machine of the earlier sessions, after three attempts that took out
  7.6% and then 3.0% of their instructions (`runs/bench_time.rst`).
* A weakness of the hold-cell figure: it passes by 0.25 um2, so any change
  to the top's clocks or placement can take it over 10% again.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the partition's flow through global placement
(`make ci-flow`), the equivalence check of that netlist against the RTL
(`make equivalence`), the floorplan check and its failing case, and
`signoff run --early` at both levels, and ends with a line
`N passed, N failed`. A clean clone of commit 92d88f6, run as CI runs it
(empty HOME, `.ci/run`), passed all eight steps in 19.8 minutes on 15
cores, within the 20 minutes aimed at (0c3afe8 had taken 26.4 minutes on
the earlier machine). The tile's function run, most of it mutants, takes
most of the time, and the other steps run beside it.

The full rebuild and sign-off, outside CI:

    make signoff

It rebuilds both levels to GDS (a stage reruns only when its inputs'
content changes), checks the committed bump file against the tile's
floorplan, runs `signoff run` on the partition and then on the tile, and
runs the own checks of both levels. Each step's log is in
`build/signoff-logs/`, and the last line counts the steps that passed and
failed; its failures are the next work. From a clean checkout it took 64.4
minutes on this machine for release 1.0, with `SIGNOFF_JOBS=12` (the
sign-off's parallel checks; the layout stages run at eight threads).

Other targets:

| Command | What it does |
|---|---|
| `make finish LEVEL=hunter_lane` or `LEVEL=hunter_tile` | synthesis, floorplan, scan swap, placement, clock trees, routing, the ECO (three rounds at the tile), extraction and GDS of a level |
| `make views LEVEL=hunter_lane` | the partition's abstract and one timing view a corner |
| `make check-floorplan LEVEL=... STAGE=2_place` | floorplan and scan targets of a placed level |
| `make scan-shift LEVEL=... SCAN_STAGE=6_final`, `make xcheck LEVEL=...` | scan shift through every chain and the four-state reset check |
| `make own-area-checks LEVEL=...` | utilization, channels, hold-buffer area and SLVT share |
| `make own-timing-checks LEVEL=...` | flat timing, insertion, skew, the latency table and the Gray bus skew (about 27 minutes at the tile) |
| `make bench`, `make bench-latency-bad` | the bench with the capture latency monitor, and its failing case |
| `make bumps`, `make bumps-check` | the tile's supply bumps for its sign-off, from the floorplan |
| `make model` | the Murphi models (installs rumur) |
| `make picture LEVEL=hunter_tile PICTURE_STAGE=6_final` | the layout picture of the routed level (of the placed one without `PICTURE_STAGE`) |
| `make handoff LEVEL=... RUN=...`, `make handoff-all LANE_RUN=... TILE_RUN=...` | the hand-off views of a level's final database, with a MANIFEST naming run and commit |
| `make size-report LANE_RUN=... TILE_RUN=...` | `doc/size_breakdown.rst` from the synthesized netlists and final databases |

Each own check has a `-bad` target that passes only when the check fails
on a bad input for the right reason.

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.

## Tools

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS
signs the design off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` with their versions and the step each
runs, Verilator, OpenROAD (for pictures), KLayout (for the GDS merge), Python 3, GNU make and, for
`make model`, rumur from Debian's packages. The ASAP7 kit is taken from
the installed OpenROAD flow scripts' platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` package and wrappers, `lane/` the partition, `tile/` the top |
| `model/`, `tb/` | reference model and tile testbench |
| `models/` | Murphi models of the record protocol |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/` | layout stages, scan swap and stitch, SRAM clocks, bumps, GDS |
| `scripts/signoff/`, `mk/` | own sign-off checks and their make includes |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | own checks and test cases |
