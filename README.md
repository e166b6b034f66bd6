# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Routed tile, 770.2 x 133.1 um: eight partitions along the south edge, two rows of turned SRAMs above, the top's logic around them and at the centre](doc/images/tile_routed.png)

The picture is the routed tile of run `route_15_tile` at its locked
outline, with the fillers hidden, drawn by `scripts/layout_picture.tcl`;
`doc/images/lane_routed.png` is the routed partition.

## Status

The design is **not signed off**. The partition passes its sign-off at its
locked outline (`signoff_07_lane`: **SIGNOFF PASS**, 27 checks). The top
is routed at its locked outline with no router violation, and its sign-off
(`signoff_06_tile`: **SIGNOFF OPEN**, 27 checks passed) meets timing in
both modes at every corner, DRC, LVS, routing, slew and the clock checks;
it stays open on the top's IR drop on VSS (2.402% against 2%) and on the
`tool:` row of the command's own check_placement, both on the pending
list. Two own checks of the top miss: the hold-cell share and 26 SRAM
rows of the latency table. Every miss stands in `signoff/pending` with its
figure. Unless a row says otherwise, the figures below are from the
partition's layout and `signoff_07_lane` (run on 9681fba, whose partition
is unchanged since) and from the top's layout `route_15_tile` (flow of
b9ba7e9), its sign-off runs `signoff_05_tile` (commit f225329) and `signoff_06_tile` (b1fef38, the same figures) and the own checks on it.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition outline at 58%, die area at most 8,720 um2 | die 94.986 x 91.800 um, 8,719.7 um2 | `signoff_07_lane` |
| Tile die area at most 105,800 um2, utilization 52% at the top after placement with scan | die 770.202 x 133.110 um, 102,522 um2; 51.12% (check within 2 points: pass) | `route_15_tile`, `check-utilization` |
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +99.0 ps; top +27.6 ps (functional mode), +275.0 ps (shift) | `signoff_07_lane`, `signoff_05_tile` |
| Hold at SS and FF, both modes | partition +10.4 ps; top +3.9 ps (functional mode at FF), +10.8 ps (shift) | `signoff_07_lane`, `signoff_05_tile` |
| Flat timing across the hierarchy, both modes | all 37 items pass: setup +10.4 ps, hold +11.0 ps in both modes | `check-flat-timing` on `route_15_tile` |
| Hold buffers under 8% (partition) and 10% (top) of cell area | partition 2.85%; **top 11.41%** | flow reports, `check-hold-area` on `route_15_tile` |
| Routing with no violation, DRC and LVS clean | partition and top: routing, DRC and LVS pass | `signoff_07_lane`, `signoff_05_tile` |
| Core clock insertion 595 ps, skew 100 ps | top 476.6 ps, skew 81.5 ps after the scheduled offsets | `check-insertion`, `check-skew` on `route_15_tile` |
| Latency table within 15 ps of intent | **67 of 93 rows**; the 26 others are SRAM clock pins (`doc/latency_table.rst`) | `check-latency` on `route_15_tile` |
| Lane clock insertion 350 ps, skew 80 ps | 223.0 ps from the tile pin, skew 33.8 ps | `check-insertion`, `check-skew` on `route_15_tile` |
| Time-base Gray bus skew under 400 ps | 185.4 ps | `check-gray-skew` on `route_15_tile` |
| IR drop 1% partition, 2% top | partition 0.15%; top VDD 1.829%, **VSS 2.402%** | `signoff_07_lane`, `signoff_05_tile` |
| About 24,000 cells a lane (limit 48,000) | 27,420 synthesized, 31,079 placed | `signoff_07_lane` |
| About 18,000 cells in the top (ceiling 36,000) | **36,164** synthesized | synthesis of 65edc81 |
| SLVT share | top 2.10% of cells | `check-slvt` on `route_15_tile` |
| Capture throughput (goal 99%) | 100% | `signoff_05_tile` |
| At most eight core cycles from partition port to capture port | seven cycles for every held record, all twelve runs | `make bench` |
| Coverage 90% of lines and branches | tile 99.37% and 98.31%, partition 99.26% and 97.57% | `signoff_05_tile`, `signoff_07_lane` |
| Mutants over their bars | tile 90.0% (control 75.0%), partition 93.3% (control 90.0%) | `signoff_05_tile`, `signoff_07_lane` |
| Bench runs under 30 s together (the sign-off allows 40 s) | **36.2 s** in `signoff_05_tile`; 38.6 to 45.1 s for the sources of e91df20 under load, after three attempts (`runs/bench_time.rst`) | `signoff_05_tile`, `signoff run --only bench` |

### Sign-off runs

| Run | Level | Verdict | Failed or not run |
|---|---|---|---|
| `signoff_07_lane` | partition | **SIGNOFF PASS**, 27 checks, at the locked outline | none |
| `signoff_06_tile` | top | **SIGNOFF OPEN**: 27 checks passed, figures recorded (`--record`) | IR drop on VSS 2.402% and check_placement (a `tool:` row), both on the pending list |
| `signoff_05_tile` | top | SIGNOFF FAIL on the record check alone: 27 checks passed, placement and IR open | the record of figures in `runs/signoff.csv` still held the frozen RTL's; IR drop on VSS 2.402%; check_placement (a `tool:` row) |
| `signoff_04_tile` | top | SIGNOFF FAIL, the first routed tile of this RTL (`--only`, no bench, mutants or DRC) | taps moved by the ECO, a crossing entry that matched nothing, slew at 46 pins, IR drop, two stale pending rows |
| `signoff_03_tile` | top | SIGNOFF FAIL, on the frozen RTL at the 179.6 um outline | setup -180.7 ps, slew 0.388 ns, check_placement (a `tool:` row) |

Short excerpts of the reports are in the run records under `runs/`, and
`runs/signoff.csv` holds the figures that the runs recorded.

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

* The partition at its locked outline, signed off (`signoff_07_lane`).
* The top's outline: the SRAMs lie turned in two rows, each standing on the
  M5 and M4 tracks, with a corridor of 5 um each side of the centre's
  region (at a density of 0.70), and at 51.12% the top places within its
  52% (`route_10_tile` to `route_15_tile`).
* The top's detailed route at that outline: the read path's joins now
  stand under their SRAMs' read pins, and the SRAM groups of lanes 3 and 4
  25 um nearer their partitions, which took the router from 8,378
  violations left (`route_12_tile`) to none after three calls
  (`route_13_tile`). The route stage and the ECO now make those calls
  themselves.
* The top's timing in both modes at every corner, after an ECO in three
  rounds that balances the clock groups toward the partitions' measured
  register arrival, repairs slew, setup and hold, keeps every fixed cell in
  place and routes only what it changed (`route_15_tile`); LVS, routing,
  slew, clocks, constraints and gate-level runs pass in `signoff_05_tile`.
* Clock insertion and skew of the core and lane clocks, the Gray bus
  skew and flat timing across the hierarchy in both modes, on the routed
  tile. The flat check now counts the ports' budgets from the top's own
  registers, as the sign-off does; counted from every register, the
  partitions' too, it had missed hold at 47 output ports in shift mode.
* The shift-mode clocks: the APB clock mux stands beside the core clock mux,
  so that `scan_clk` reaches both trees from one point.
* The router's repair no longer buffers nets into and over the partitions
  against noise that no limit asks for.
* The specification, integration notes and constraints by mode, with a
  written reason beside every clock, port budget and exception.
* Hand-off views of both levels (`make handoff`), the latency table and
  the size breakdown from the routed tile.
* CI: `make ci` passes, 8 of 8 steps, in 26.4 minutes on a clean clone of 0c3afe8, beside the tile's sign-off run.

Open (each with its figure in `signoff/pending`):

* The top's IR drop on VSS, 2.402% against 2% (`signoff_05_tile`); VDD
  meets it at 1.829%. The bump rows now stand with the highest between the
  two SRAM rows (VSS was 2.923% with the rows centred on the die). The
  worst SRAMs stand midway between two VSS bump columns.
* The top's hold cells, 11.41% of its cell area against 10%, after three
  attempts. Most are the PHY inputs' delay, which the partition's budget
  leaves to the top, the scan chains, the partitions' settings inputs in
  shift mode and the SRAM write pins.
* 26 of the latency table's 93 rows, all SRAM clock pins: a lane's four
  SRAMs share one tap, and their pins lie 21.6 to 33.4 ps apart.
* The top's synthesized cells, 36,164 against the ceiling of 36,000, after
  the select copies and fill registers that the first placement at the
  locked outline asked for.
* The bench's time: 38.6 to 45.1 s in the sign-off for the same sources on
  this machine, against the 30 s aimed at, after three attempts
  (`runs/bench_time.rst`). CI takes about 25 minutes against the 20 aimed
  at; the tile's mutants are most of it.
* The sign-off command's own check_placement stops on the tile (a `tool:`
  row, tried again with signoff 1.6d); the router's check in the flow
  stands in.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it.
* A known weakness of the floorplan: the turned SRAM's 24 nm pins stand
  144 nm apart along M4, so each landing of M4's least area leaves little
  room, and a changed placement (`route_14_tile`) left 130 minimum-area
  markers at those pins.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the partition's flow through global placement
(`make ci-flow`), the equivalence check of that netlist against the RTL
(`make equivalence`), the floorplan check and its failing case, and
`signoff run --early` at both levels, and ends with a line
`N passed, N failed`. A clean clone of commit 0c3afe8, run as CI runs it
(empty HOME, `.ci/run`), passed all eight steps in 26.4 minutes on 15
cores beside the tile's sign-off run (3b6e514: 25.6 minutes), against the
20 minutes aimed at. The tile's function run, most of it mutants, takes
the whole time, and the other steps run beside it. The later commits touch
only the documents, the pending list and run records.

The full rebuild and sign-off, outside CI:

    make signoff

It rebuilds both levels to GDS (a stage reruns only when its inputs'
content changes), checks the committed bump file against the tile's
floorplan, runs `signoff run` on the partition and then on the tile, and
runs the own checks of both levels. Each step's log is in
`build/signoff-logs/`, and the last line counts the steps that passed and
failed; its failures are the next work.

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
