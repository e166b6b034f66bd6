# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Placed tile, 770.2 x 133.1 um: eight partitions along the south edge, two rows of turned SRAMs above](doc/images/tile_placed.png)

The picture is the placed tile of run `route_10_tile` at its locked
outline, drawn by `scripts/layout_picture.tcl`; `doc/images/lane_routed.png`
is the routed partition.

## Status

The design is **not signed off**. The partition passes its sign-off at its
locked outline (`signoff_07_lane`: **SIGNOFF PASS**, 27 checks). The top
now fits its locked outline: with the SRAMs turned in two rows it places
at 51.13% in a die of 770.2 x 133.11 um, and its global route after
repair has setup and hold met with 178 gcell edges a few tracks over their
adjusted capacity, all with free tracks (`route_10_tile`). Its detailed
route had not closed when these figures were taken (see Open), so the
top's clock, flat-timing, latency and sign-off figures of its final
layout are still to come, and every miss stands in `signoff/pending`.
Unless a row says otherwise, the figures below are from main at 65edc81:
the partition's layout and `signoff_07_lane` (run on 9681fba, whose
partition is unchanged since), and the top's runs `route_09_tile` and
`route_10_tile`.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition outline at 58%, die area at most 8,720 um2 | die 94.986 x 91.800 um, 8,719.7 um2 | `signoff_07_lane` |
| Tile die area at most 105,800 um2, utilization 52% at the top after placement with scan | die 770.202 x 133.110 um, 102,522 um2; **51.13%** (check within 2 points: pass) | `route_10_tile`, `check-utilization` |
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +99.0 ps; top +42.4 ps on the global route after repair | `signoff_07_lane`, `route_10_tile` |
| Hold at SS and FF, both modes | partition +10.4 ps; top +8.7 ps in the functional mode on the global route | `signoff_07_lane`, `route_10_tile` |
| Hold buffers under 8% (partition) and 10% (top) of cell area | partition 2.85%; top 8.60% after the clock tree (11.04% before the APB clock mux moved) | flow reports, `route_10_tile`, `route_09_tile` |
| Routing with no violation | partition 0; **top: detailed route not closed** | `signoff_07_lane`, `route_10_tile` |
| Core clock insertion 595 ps, skew 100 ps, latency table within 15 ps | partition 146.9 ps mean arrival, 51.8 ps skew; **top not measured on a routed layout of this RTL** | `signoff_07_lane` |
| Lane clock insertion 350 ps | partition 188.5 ps mean arrival; top not measured | `signoff_07_lane` |
| Time-base Gray bus skew under 400 ps | **not measured on a routed layout of this RTL** (420.7 ps on `route_06_tile`) | |
| IR drop 1% partition, 2% top | partition 0.15%; top not measured | `signoff_07_lane` |
| About 24,000 cells a lane (limit 48,000) | 27,420 synthesized, 31,079 placed | `signoff_07_lane` |
| About 18,000 cells in the top (ceiling 36,000) | **36,164** synthesized | synthesis of 65edc81 |
| Capture throughput (goal 99%) | 100% | CI on 65edc81 |
| At most eight core cycles from partition port to capture port | seven cycles for every held record, all twelve runs | `make bench` |
| Coverage 90% of lines and branches | tile 99.37% and 98.31%, partition 99.26% and 97.57% | CI on 65edc81 |
| Mutants over their bars | tile 90.0% (control 75.0%), partition 93.3% (control 90.0%) | CI on 65edc81 |
| Bench runs under 30 s together (the sign-off allows 40 s) | **28.6 to 44.7 s** for the same sources over one afternoon; 7.6% fewer instructions than before (`runs/bench_time.rst`) | `signoff run --only bench` |

### Sign-off runs

| Run | Level | Verdict | Failed or not run |
|---|---|---|---|
| `signoff_07_lane` | partition | **SIGNOFF PASS**, 27 checks, at the locked outline | none |
| `signoff_07_lane` (first run) | partition | SIGNOFF FAIL, 26 passed | gate-level runs, from the writer's fill check firing before any reset; mended in 9681fba |
| `signoff_03_tile` | top | SIGNOFF FAIL, on the frozen RTL at the 179.6 um outline | setup -180.7 ps, slew 0.388 ns, check_placement (a `tool:` row) |

The top has no sign-off run of this RTL. Every miss of the last runs, and
of the own checks, stands in `signoff/pending` with its figure. Short
excerpts of the reports are in the run records under `runs/`, and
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
* The top's outline: the SRAMs lie turned in two rows, the lanes' logic has
  no region, a corridor of 15 um lies each side of the centre's region, and
  each SRAM stands on the M5 tracks; the global route went from 357,975
  tracks over (`route_07_tile`) to 39 at placement and 178 edges after
  repair, at 51.13% (`route_09_tile`, `route_10_tile`).
* The shift-mode clocks: the APB clock mux stands beside the core clock mux,
  so that `scan_clk` reaches both trees from one point; the hold cells after
  the clock tree fell from 11.04% to 6.46% of the top's cell area.
* The router's repair no longer buffers nets into and over the partitions
  against noise that no limit asks for (13,642 buffers, `route_09_tile`).
* The specification, integration notes and constraints by mode, with a
  written reason beside every clock, port budget and exception.
* CI: `make ci` passes, 8 of 8 steps, in 25.6 minutes on 3b6e514.

Open (each with its figure in `signoff/pending`):

* The top's detailed route: on `route_10_tile` the router's violations,
  mostly shorts and spacing on M6 and M7 and V6 cut spacing, fell from
  34,224 to 746 in ten iterations, and the router stopped at 7,592, 6,714
  of them one at each SRAM pin, whose centres lay 12 nm off the M4 tracks.
  A strap grid over the SRAMs did worse (`route_11_tile`), and cutting the
  global route's M6 and M7 over the SRAMs to what their supply stacks leave
  overflowed it (`route_12_tile`). Each SRAM now also stands on the M4
  tracks, and `route_12_tile`'s last run, with setup +39.4 ps and hold
  +9.1 ps after repair on the global route and 236 edges a few tracks over,
  was still in detailed routing at 8,378 violations after seven
  iterations, again mostly on M6 and M7 over the SRAM rows next to the
  centre.
* Everything measured on the top's final layout: insertion, skew and the
  latency table of the core clock (595 ps, 100 ps, 15 ps), lane clock
  insertion from the tile pin (350 ps), the Gray bus skew (400 ps), flat
  timing across the hierarchy in both modes, slew, IR drop, DRC, LVS and
  the top's sign-off.
* The top's synthesized cells, 36,164 against the ceiling of 36,000, after
  the select copies and fill registers that the first placement at the
  locked outline asked for.
* The bench's time: 28.6 to 44.7 s for the same sources on this machine
  over one afternoon, against the 30 s aimed at, after two attempts
  (`runs/bench_time.rst`); about 84% of a run is the tile's own
  evaluation.
* CI takes 25.6 minutes against the 20 aimed at; the tile's mutants are
  most of it.
* The sign-off command's own check_placement stops on the tile (a `tool:`
  row); the router's check in the flow stands in.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the partition's flow through global placement
(`make ci-flow`), the equivalence check of that netlist against the RTL
(`make equivalence`), the floorplan check and its failing case, and
`signoff run --early` at both levels, and ends with a line
`N passed, N failed`. A clean clone of commit 3b6e514, run as CI runs it
(empty HOME, `.ci/run`), passed all eight steps in 25.6 minutes on 15
cores beside the tile's detailed route (65edc81: 24.5 minutes), against
the 20 minutes aimed at. The tile's function run, most of it mutants,
takes the whole time, and the other steps run beside it. The later
commits touch only the documents and run records.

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
| `make finish LEVEL=hunter_lane` or `LEVEL=hunter_tile` | synthesis, floorplan, scan swap, placement, clock trees, routing, the hold ECO, extraction and GDS of a level |
| `make views LEVEL=hunter_lane` | the partition's abstract and one timing view a corner |
| `make check-floorplan LEVEL=... STAGE=2_place` | floorplan and scan targets of a placed level |
| `make scan-shift LEVEL=... SCAN_STAGE=6_final`, `make xcheck LEVEL=...` | scan shift through every chain and the four-state reset check |
| `make own-area-checks LEVEL=...` | utilization, channels, hold-buffer area and SLVT share |
| `make own-timing-checks LEVEL=...` | flat timing, insertion, skew, the latency table and the Gray bus skew (about 27 minutes at the tile) |
| `make bench`, `make bench-latency-bad` | the bench with the capture latency monitor, and its failing case |
| `make bumps`, `make bumps-check` | the tile's supply bumps for its sign-off, from the floorplan |
| `make model` | the Murphi models (installs rumur) |
| `make picture LEVEL=hunter_tile` | the layout picture |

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
