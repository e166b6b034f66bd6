# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Routed tile, 770.2 x 133.1 um: eight partitions along the south edge, two rows of turned SRAMs above, the top's logic around them and at the centre](doc/images/tile_routed.png)

The picture is the routed tile of run `route_29_tile`, release 1.1's
layout, at its locked outline, with the fillers hidden, drawn by
`scripts/layout_picture.tcl`;
`doc/images/lane_routed.png` is the routed partition.

## Status

**Release 1.0 (commit 1115367) stays the latest release; release 1.1 is
not cut.** Its candidate, one `make signoff` from a clean checkout of
commit 16d87d9 (`runs/signoff_12_tile.rst`, 78.9 minutes), rebuilt both
levels to GDS and gave:

* the partition: **SIGNOFF PASS**, 28 checks passed;
* the top: **SIGNOFF PASS**, 30 checks passed, the placement check among
  them, which judges the tile now that it has a placement row at every row
  position;
* the own checks: 14 of 16 steps pass. Both timing steps fail on the one
  flat timing check, which misses setup at SS on eight capture outputs by
  up to 4.8 ps (`cap_tdata[162]`), where the sign-off's own output setup
  check reads +45.5 ps; the cause of the difference is not yet found.

So the sign-off command signs off both levels of the candidate, but a
release also needs every own check to pass, and one misses. One own target
stays open as well: the top synthesizes to 36,164 cells against the
ceiling of 36,000, which stands in `signoff/pending` with its figure (the
command's own size check, whose bar is 54,000, passes). The candidate's
partition comes from the same sources as `signoff_07_lane`'s, with the
same figures, and its top is byte for byte the layout of `route_29_tile`.
The figures below are from the candidate's run unless a row names another;
release 1.0's are beside them.

| Target (specification) | Release 1.1 candidate (`signoff_12_tile`) | Release 1.0 (`release_1_0`) |
|---|---|---|
| Partition outline at 58%, die area at most 8,720 um2 | die 94.986 x 91.800 um, 8,719.7 um2 | the same |
| Tile die area at most 105,800 um2, utilization 52% at the top after placement with scan | die 770.202 x 133.110 um, 102,522 um2; 51.47% (check within 2 points: pass) | the same die; 51.09% |
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +99.0 ps; top +8.0 ps in the functional mode, +145.8 ps in shift | partition +99.0 ps; top +19.0 ps, +184.6 ps in shift |
| Hold at SS and FF, both modes | partition +10.4 ps; top +4.7 ps at FF | +10.4 ps; +6.7 ps |
| Flat timing across the hierarchy, both modes | **36 of 37 items pass**: setup -4.8 ps (a miss, at eight capture outputs) and hold +6.1 ps on the core clock | setup +10.3 ps, hold +6.9 ps |
| Hold buffers under 8% (partition) and 10% (top) of cell area | partition 2.85%; top 7.65% | 2.85%; 9.998% |
| Routing with no violation, DRC and LVS clean | partition and top: routing, DRC and LVS pass | the same |
| Placement check of the sign-off | partition and top pass (the top 4 of 4, on the placed and the routed tile) | the top stopped in the command (a `tool:` row) |
| Core clock insertion 595 ps, skew 100 ps | top 454.6 ps, skew 54.7 ps after the scheduled offsets | 450.7 ps, 49.0 ps |
| Latency table within 15 ps of intent | all rows, from -12.2 to +12.3 ps (`doc/latency_table.rst`) | -12.6 to +12.6 ps |
| Lane clock insertion 350 ps, skew 80 ps | 223.0 ps from the tile pin, skew 33.8 ps | the same |
| Time-base Gray bus skew under 400 ps | 177.8 ps | 200.4 ps |
| IR drop 1% partition, 2% top | partition 0.15%; top VDD 1.412%, VSS 1.887%, with each SRAM at 8.35 mW | VDD 1.369%, VSS 1.882% |
| About 24,000 cells a lane (limit 48,000) | 27,420 synthesized, 31,079 placed | the same |
| About 18,000 cells in the top (ceiling 36,000) | **36,164** synthesized | the same |
| SLVT share | top 2.32% of cells | 2.20% |
| Capture throughput (goal 99%) | 100% | 100% |
| At most eight core cycles from partition port to capture port | seven cycles for every held record, all twelve runs (`make bench`) | the same |
| Coverage 90% of lines and branches | tile 99.37% and 98.31%, partition 99.26% and 97.57% | 99.37% and 98.31% |
| Mutants over their bars | tile 90.0% (control 75.0%), partition 93.3% (control 90.0%) | 90.0% (75.0%) |
| Bench runs under 30 s together (the sign-off allows 40 s) | 12.2 s (`rtl_simulation_s`) | 17.2 s |

Besides the flat timing miss, five figures are under release 1.0's, each
within its target: the top's
setup slack at SS (the capture port's `cap_tready` input to
`u_capture_output`, whose slack the new placement set, and which the
flow's last setup repair could not take to its 10 ps margin), its hold
slack at FF (a scan path inside `u_capture_output`, left at the repair's
6 ps margin in the flow's view), the utilization (the placement stage's
new draw put 6,874 um2 of cells where release 1.0 had 6,755), the core
clock insertion and the IR drop (VDD 1.412% and VSS 1.887% against 1.369%
and 1.882%). The placement stage's repair is chaotic in its input: the
channel rows alone gave it a new draw (`runs/route_24_tile.rst`), so no
floorplan with rows in the channels could keep release 1.0's layout. They
are listed under the weaknesses below.

The sign-off counts each SRAM at 8.35 mW in the IR analysis: its power
setting adds the specification's 2.5 mW to the 5.85 mW that the SRAM's
Liberty view gives at the workload, where the requirements assume 2.5 mW an
SRAM. The top meets its 2% at that higher power.

### What changed since release 1.0, and why (on main, not released)

* **Rows at every row position.** The sign-off command's placement check
  stopped on the tile's row table, whose 348 row positions across the
  partitions' band had no row. The floorplan stage now makes row pieces in
  the seven channels between partitions, with end taps, a hard placement
  blockage between them and M5 strap pairs cut back to their height; the
  check then judges the tile and passes (`route_23_tile`, `route_24_tile`,
  the plan's section "Rows across the partitions' band").
* **Hold repair without padding.** The top's hold repairs pad no end that
  already meets the margin, which took the hold-cell share from 10.45% on
  the new draw to 7.6% (`hold_01_padding`, `route_26_tile`).
* **Patches on the SRAM pins.** The router chose the side of each SRAM
  pin's minimum-area patch on its own and left up to 116 faults; the route
  and ECO stages now draw every pin's patch before detailed routing, and
  hold M4 routing blockages beside them while the router runs, since the
  router does not check its rules against wiring that a script drew
  (`route_26_tile` to `route_28_tile`, `signoff_11_tile`).
* **A wider last closing call.** The router's last call takes up every net
  within 3 um of a marker, which closed six shorts at the crowded mouth of
  the centre's west corridor (`route_27_tile`).
* **A fourth ECO round at the top.** It repairs slew on the third round's
  wires, and in shift mode gives the core registers behind APB registers
  15 ps more hold margin, since the sign-off's extraction read that
  crossing 12.2 ps tighter than the flow (`route_28_tile`,
  `route_29_tile`).

### Sign-off runs

| Run | Level | Verdict | Failed or not run |
|---|---|---|---|
| `signoff_12_tile` | partition | **SIGNOFF PASS**, 28 checks, `make signoff` at 16d87d9 | none (own flat timing check missed) |
| `signoff_12_tile` | top | **SIGNOFF PASS**, 30 checks, `make signoff` at 16d87d9 (`route_29_tile`) | none (own flat timing check missed) |
| `signoff_11_tile` | top | SIGNOFF FAIL, 28 checks passed (`route_27_tile`, `make signoff` at d8d26b6) | routing (12 faults beside the SRAM pin patches), electrical (slew at two pins) |
| `release_1_0` | partition | **SIGNOFF PASS**, 28 checks, `make signoff` at 1115367 | none |
| `release_1_0` | top | SIGNOFF OPEN: 29 checks passed, `make signoff` at 1115367 | check_placement (then a `tool:` row) |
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
come from `--record` runs on release 1.0's layout (`runs/release_1_0.rst`);
the candidate's record check compared its figures with them and passed.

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

* Both levels signed off by the sign-off command in one `make signoff`
  from a clean checkout (`signoff_12_tile`); not a release, since the own
  flat timing check misses (below).
* The sign-off's placement check on the tile: with a row at every row
  position it judges the placed and the routed tile and passes (4 of 4,
  `make place-signoff` on the placed database and `signoff_12_tile`); the
  `tool:` row is gone from `signoff/pending`.
* The partition at its locked outline (`signoff_07_lane`, again in
  `release_1_0` and `signoff_12_tile`).
* The top's outline: the SRAMs lie turned in two rows, each standing on the
  M5 and M4 tracks, with a corridor of 5 um each side of the centre's
  region, and the top places within its 52% (`route_10_tile` onwards).
* The top's detailed route: every SRAM pin gets its minimum-area patch
  before the router starts, with routing blockages beside the patches
  while it runs, and the route stage and every ECO round end with no
  router violation (`route_28_tile`, `signoff_12_tile`).
* The top's IR drop: six cuts on each via layer of every SRAM rail's stack
  to the M8 straps (`route_19_tile`).
* The latency table: each SRAM tap at the centre of its SRAMs' clock pins,
  and the ECO's third round balancing the SRAM taps on the table's own
  count (`route_16_tile` to `route_21_tile`).
* The top's hold cells: 7.7% of its cell area, against 10% allowed, since
  hold repair pads no end that already meets its margin
  (`hold_01_padding`).
* The top's timing in both modes at every corner, after an ECO in four
  rounds that balances the clock groups toward the partitions' measured
  register arrival, repairs slew, setup and hold, keeps every fixed cell in
  place and routes only what it changed.
* Clock insertion and skew of the core and lane clocks, the Gray bus skew
  and flat timing across the hierarchy in both modes, on the routed tile.
* The shift-mode clocks: the APB clock mux stands beside the core clock mux,
  so that `scan_clk` reaches both trees from one point.
* The specification, integration notes and constraints by mode, with a
  written reason beside every clock, port budget and exception.
* Hand-off views of both levels from release 1.0's layouts (`make
  handoff-all LANE_RUN=signoff_07_lane TILE_RUN=route_22_tile` at 3554adb);
  the latency table, the size breakdown and the layout picture from
  `route_29_tile`.
* CI: a clean clone of cc60b8b, run as CI runs it (empty HOME, `.ci/run`),
  passed all eight steps in 16.1 minutes, within the 20 minutes aimed at.
  The later commits touch only the documents and the run records.

Open (the first stands in `signoff/pending` with its figure), and known
weaknesses:

* **Release 1.1 is not cut**: the own flat timing check misses setup at SS
  on eight capture outputs of `route_29_tile`, by up to 4.8 ps
  (`cap_tdata[162]`, TNS -22.0 ps), while the sign-off's output setup check
  reads +45.5 ps on the same ports and `route_27_tile`'s flat check had
  passed. In the check's own session the path ends in a chain of five
  hold buffers (BUFx2) on the port net, the last of which takes 113.8 ps
  to drive the wire to the port (`runs/signoff_12_tile.rst`); why the
  sign-off reads that wire so differently is the next work. The check
  stays as it is, a listed miss.

* The top's synthesized cells, 36,164 against the ceiling of 36,000, after
  the select copies and fill registers that the first placement at the
  locked outline asked for.
* Figures under release 1.0's, each within its target: the top's setup
  slack at the sign-off (+8.0 ps against +19.0 ps, on the capture port's
  `cap_tready` input), its hold slack (+4.7 ps against +6.7 ps), the
  utilization (51.47% against 51.09%) and the core clock insertion
  (454.6 ps against 450.7 ps). The new placement draw set them; no fix at
  their cause was made in this release.
* The global route of the top has 108 gcell edges over capacity, up to 4
  tracks, at the mouths of the corridors beside the centre region
  (x = 300 to 330 um and 450 to 470 um). Detailed routing closes them, with
  a wider last closing call, but wires there take detours: the slew of two
  repair buffers' nets went over the limit in `route_27_tile`, which a
  fourth ECO round now repairs on extracted wires.
* The flow's extraction and the sign-off's differ by about 3% on the core
  trunk, which only crossings between the APB and the core trees in shift
  mode feel in full; the ECO gives those 22 registers 15 ps more hold
  margin (`route_29_tile`). Other crossings between trees that part high
  up would need the same.
* The placement stage's repair is chaotic in its input, so any floorplan
  change gives a new draw whose figures move by several picoseconds.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it.
* The trunk was balanced on the clock-tree stage's estimates; after routing
  the tree builder's nets below the taps come out later than priced, which
  the ECO's first round makes up by delaying groups. The balancing should
  move to the routed database.
* A weakness of the bench's time: it meets the 30 s on this machine, but
  the same sources took 38.6 to 45.1 s on the machine of the earlier
  sessions (`runs/bench_time.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the partition's flow through global placement
(`make ci-flow`), the equivalence check of that netlist against the RTL
(`make equivalence`), the floorplan check and its failing case, and
`signoff run --early` at both levels, and ends with a line
`N passed, N failed`. A clean clone of commit cc60b8b, run as CI runs it
(empty HOME, `.ci/run`), passed all eight steps in 16.1 minutes on 15
cores, within the 20 minutes aimed at (92d88f6 had taken 19.8 minutes). The tile's function run, most of it mutants, takes
most of the time, and the other steps run beside it.

The full rebuild and sign-off, outside CI:

    make signoff

It rebuilds both levels to GDS (a stage reruns only when its inputs'
content changes), checks the committed bump file against the tile's
floorplan, runs `signoff run` on the partition and then on the tile, and
runs the own checks of both levels. Each step's log is in
`build/signoff-logs/`, and the last line counts the steps that passed and
failed; its failures are the next work. From a clean checkout it took 64.4
minutes on this machine for release 1.0 and 78.9 minutes for the release
1.1 candidate at 16d87d9 (four ECO rounds, and a CI run beside its last
minutes), with `SIGNOFF_JOBS=12` (the sign-off's parallel checks; the
layout stages run at eight threads).

Other targets:

| Command | What it does |
|---|---|
| `make finish LEVEL=hunter_lane` or `LEVEL=hunter_tile` | synthesis, floorplan, scan swap, placement, clock trees, routing, the ECO (four rounds at the tile), extraction and GDS of a level |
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
