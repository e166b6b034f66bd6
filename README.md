# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Routed tile, 770.2 x 133.1 um: eight partitions along the south edge, two rows of turned SRAMs above, the top's logic around them and at the centre](doc/images/tile_routed.png)

The picture is the routed tile of run `route_41_tile`, the layout of
release 1.3, at its locked outline, with the fillers hidden, drawn by
`scripts/layout_picture.tcl`; `doc/images/lane_routed.png` is the routed
partition, the same layout as in `signoff_17_lane`.

## Status

**Release 1.3 (commit 6c34eeb) is the latest release**: the repair of the
record of a frame with no data dword at 24G, laid out at both levels and
signed off. Its figures are from the layouts that the flow built at eight
threads from the commits named in the run records (the partition
`signoff_17_lane`, the top `route_41_tile` and its sign-off
`signoff_17_tile`); no `make signoff` from a clean checkout was run for
this release, while CI ran on a clean clone (below). Release 1.2
(174890a, `runs/release_1_2.rst`) and release 1.0 (1115367) stay in the
history, and release 1.1 was never cut.

* the partition: **SIGNOFF PASS**, 27 checks passed (`signoff_17_lane`);
* the top: **SIGNOFF PASS**, 29 checks passed (`signoff_17_tile`);
* the own checks: all pass at both levels, among them flat timing across
  the hierarchy in both modes (setup +8.9 ps, hold +6.1 ps), the latency
  table (93 of 93 rows within 15 ps) and the partition's utilization
  (59.43%).

One own target stands in `signoff/pending` with its figure: the top
synthesizes to 36,329 cells against the ceiling of 36,000 (the command's
own size check, whose bar is 54,000, passes).

| Target (specification) | Release 1.3 (`signoff_17_lane`, `signoff_17_tile`) | Release 1.2 (`signoff_14_lane`, `signoff_15_tile`) | Release 1.0 (`release_1_0`) |
|---|---|---|---|
| Partition outline at 58%, die area at most 8,720 um2 | die 94.986 x 91.800 um, 8,719.7 um2; utilization 59.43% | the same; 59.14% | the same |
| Tile die area at most 105,800 um2, utilization 52% after placement | 102,522 um2; 51.25% | 51.54% | 51.09% |
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +99.2 ps; top +28.4 ps, +249.1 ps in shift | +98.8 ps; +31.0 ps, +181.9 ps | +99.0 ps; +19.0 ps, +184.6 ps |
| Hold at SS and FF, both modes | partition +9.3 ps; top +2.5 ps in the functional mode, +3.5 ps in shift | +10.5 ps; +4.6 ps | +10.4 ps; +6.7 ps |
| Flat timing across the hierarchy, both modes | all 37 items: setup +8.9 ps, hold +6.1 ps | setup +11.5 ps, hold +6.1 ps | setup +10.3 ps, hold +6.9 ps |
| Hold buffers under 8% (partition) and 10% (top) of cell area | 2.82%; 6.89% | 2.83%; 7.11% | 2.85%; 9.998% |
| Routing with no violation, DRC and LVS clean | both levels pass | the same | the same |
| Core clock insertion 595 ps, skew 100 ps | 470.8 ps, skew 75.7 ps after the offsets (108.1 before) | 496.9 ps, 87.1 ps | 450.7 ps, 49.0 ps |
| Latency table within 15 ps of intent | all 93 rows, from -11.5 to +8.1 ps (`doc/latency_table.rst`) | all, -15.0 to +10.6 ps | all, -12.6 to +12.6 ps |
| Lane clock insertion 350 ps, skew 80 ps | 224.7 ps, 30.4 ps | 221.1 ps, 33.9 ps | 223.0 ps, 33.8 ps |
| Time-base Gray bus skew under 400 ps | 178.8 ps | 154.5 ps | 200.4 ps |
| IR drop 1% partition, 2% top | 0.16%; VDD 1.360%, VSS 1.887% | 0.18%; 1.530%, 1.887% | 0.15%; 1.369%, 1.882% |
| About 24,000 cells a lane (limit 48,000) | 27,849 synthesized, 31,577 placed | 27,706, 31,313 | 27,420, 31,079 |
| About 18,000 cells in the top (ceiling 36,000) | **36,329** synthesized | 36,329 | 36,164 |
| SLVT share | top 2.60% | 2.54% | 2.20% |
| Capture throughput (goal 99%) | 100% | 100% | 100% |
| At most eight core cycles from partition port to capture port | seven cycles for every held record, all twelve runs (`make bench`) | the same | the same |
| Coverage 90% of lines and branches | tile 99.59% and 98.79%, partition 99.57% and 98.34% | 99.38%, 98.47%; 99.28%, 97.84% | 99.37%, 98.31% |
| Mutants over their bars | tile 93.3% (control 75.0%), partition 90.0% (control 85.0%) | 93.3% (75.0%), 93.3% (85.0%) | 90.0% (75.0%), 93.3% (90.0%) |
| Bench runs under 30 s together (the sign-off allows 40 s) | 23.9 s at the tile, 20.0 s at the partition | 16.8 s, 17.9 s | 17.2 s |
| Power (workload, TT) | 326.6 mW | 326.6 mW | 326.4 mW |

Figures under release 1.2's, each within its target, and their causes as
far as found:

* the partition's mutants, 90.0% against 93.3%: survivor 33, which sends
  a second header with no data word after an end record queued at once.
  The top ignores such a header, so the sign-off's bench, which sees only
  the capture port, cannot catch it; the project's bench does, at the
  record ports (`entry_monitor`, `runs/signoff_17_lane.rst`);
* the partition's hold at FF, +9.3 ps against +10.5 ps, the lane clock
  insertion, 224.7 ps against 221.1 ps, and the Gray bus skew, 178.8 ps
  against 154.5 ps: new placement and tree draws of the changed partition
  and of the top's tree stage;
* the SLVT share, 2.60% against 2.54%: the tile's new tree and ECO draw;
* the top's hold at FF, +2.5 ps against +4.6 ps: it now ends at the APB
  data input `apb_pwdata[9]`, a port path on which the flow kept its own
  hold margin (its worst APB hold is +6.1 ps) and the sign-off's extraction
  reads at least 3.6 ps less; not repaired further
  (`runs/signoff_17_tile.rst`);
* the top's setup at SS, +28.4 ps against +31.0 ps, on the read path word
  bit that the fifth ECO round repaired;
* the bench times, 23.9 s at the tile and 20.0 s at the partition against
  17.8 s and 17.9 s: the two new `lane_records` cases on lane 0, within
  the sign-off's 40 s.

### What changed since release 1.0, and why

The RTL repairs are listed under "Changes since the RTL freeze". In the
flow, for release 1.3:

* **The ECO aims at the repaired partition's register arrival.** The ECO
  balances the top's clock groups and SRAM taps to the partitions' pin
  arrival plus their own register latency, which it took as 140.0 ps from
  an older partition; the repaired partition's registers lie 134.6 ps
  behind their pins, so every group came out about 5 ps late and one SRAM
  read clock 16.2 ps past its intent (`route_37_tile`). The ECO now adds
  134.6 ps (`route_38_tile`).
* **No SRAM tap delayed past its target in the tree stage.** The ECO only
  adds delay, and a tree-stage delay buffer that overshot left lane 4's
  write tap 17 ps late and one SRAM write clock 15.9 ps past its intent
  (`route_39_tile`). The tree stage's SRAM balance now stops at its target
  (`route_40_tile`).
* **A fifth ECO round at the top.** The fourth round's setup repair timed
  its own slew buffers without wires, and one of them, routed 46 fF long,
  left two capture-port registers at -24.7 ps (`route_40_tile`). A fifth
  round repairs setup on the fourth's extracted wires (`route_41_tile`,
  +8.9 ps).
* **The partition's scan outputs in the crossings configuration** name any
  lane flop as a chain's last flop, since the chains are stitched in
  placement order and end on other flops in every layout.

For release 1.2:

* **The crossings' shift hold on their own branch.** In shift mode the
  APB tree clocks its registers about 90 ps before the core trunk, and
  hold repair put that delay on the core settings registers' data inputs,
  which the core reset shares: 13 buffers there took the reset path to
  -26.1 ps of setup (`route_34_tile`). The tree stage now delays each
  APB-to-core crossing ahead of the gate where it meets the core's own
  paths (`scripts/crossing_hold.tcl`, `route_35_tile`). Delaying the whole
  APB tree in shift mode instead saved 346 hold cells and cost 818.
* **Shift hold margin at the partitions' settings inputs.** The ECO gave
  the APB-to-core crossings 15 ps more hold margin, but not the
  partitions' `cfg_data`, `cfg_toggle` and `status_ack` pins, where the
  sign-off read -1.2 ps on `route_35_tile` (`signoff_14_tile`). Its last
  two rounds now delay those pins to 21 ps of shift hold slack
  (`route_36_tile`).
* **The core trunk routed first.** In the crowded band over the
  partitions the routers took the trunk's east half round the band, 48 ps
  later than its west half, which left 619 hold misses for the ECO. The
  trunk's nets now go first and keep to within 20% of their pins' span
  (`route_31_tile`, `route_32_tile`).
* **The route stage's hold on the placement estimate.** The global route
  gives up the wide rule of the clock nets in that band, and its estimate
  put the trunk's east half 110 ps late at FF: hold repaired on it took
  the top to 10.89% of hold cells and hung chains of hold buffers on 26
  capture ports, which cost the flat timing check its setup at
  `cap_tdata[162]` on `route_29_tile`. The top's hold is now repaired on
  the placement estimate with the tree stage's clock wires, then on
  extracted wires in the ECO (`route_31_tile`, `route_32_tile`).
* **A first global route that may end a few edges short.** Its overflow is
  judged after repair by the stage's own gate (`route_30_tile`).
* **The crossings' extra shift hold margin from the third ECO round on**,
  so that the last round's setup repair sees its buffers
  (`route_33_tile`).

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
| `signoff_17_tile` | top | **SIGNOFF PASS**, 29 checks, `--record`, on `route_41_tile` | none |
| `signoff_16_tile` | top | stopped, on `route_41_tile`: design failed on the bench's hierarchical names of 468a277 | the rest |
| `signoff_18_lane` | partition | SIGNOFF FAIL, 25 passed, `--out build/lane_so18` (not the record) | design (the bench reached inside the design), gatesim (that check fired before reset) |
| `signoff_17_lane` | partition | **SIGNOFF PASS**, 27 checks, `--record`, release 1.3's partition | none |
| `signoff_16_lane` | partition | **SIGNOFF PASS**, 27 checks, `--record`, the deferred end record | none (one new survivor) |
| `signoff_15_lane` | partition | **SIGNOFF PASS**, 27 checks, `--record`, the four-word queue (superseded: utilization 61.12%) | none |
| `release_1_2` | both | **SIGNOFF PASS** at both levels (28 and 30 checks), `make signoff` at 174890a, 16 of 16 steps | none |
| `signoff_15_tile` | top | **SIGNOFF PASS**, 29 checks, `--record`, on `route_36_tile` | none |
| `signoff_14_tile` | top | SIGNOFF FAIL, 27 checks passed, `--record`, on `route_35_tile` | slack (shift hold -1.2 ps into `u_lane2/cfg_data[2]`), levels (read a stale partition run) |
| `signoff_14_lane` | partition | **SIGNOFF PASS**, 27 checks, `--record`, with the new `stall` case | none |
| `signoff_13_tile` | top | SIGNOFF FAIL, 27 checks passed, `--record`, on `route_33_tile` (the repaired RTL) | rtl (96 registers of the APB settings path), exceptions (a false path that matches no path, removed at 635df86) |
| `signoff_13_lane` | partition | **SIGNOFF PASS**, 27 checks, `--record`, the repaired RTL | none |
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
`runs/signoff.csv` holds the figures that the runs recorded, now those of
`signoff_17_lane` and `signoff_17_tile` on release 1.3's layouts.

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

Eight repairs after release 1.0, each with a bench case that failed before
it and passes after it (the cases run inside the existing runs `stall`,
`lane_records` and `reset_edges`, since the sign-off allows twelve runs);
the eighth is release 1.3's:

| Repair | Commit | Case that failed before |
|---|---|---|
| Frames descrambled with the SAS and SATA scrambler (first dword 32'hC2D2768D), in the RTL, the model and the interface specification | b1bf0a2 | `stall`: an empty SAS frame read back as 52228972h with a CRC error |
| Frames started by SATA_SOF checked with SATA's CRC (seed 32'h52325032, the register itself) | d5dc76d | `stall`: SATA's example frame flagged with a CRC error, rejected with FILTER[3] |
| A run cut by the age limit continues in a further run record, whose count may be 1 | f2f4551 | `lane_records`: 130 IDLE left as one run of 129 and a lost or primitive record |
| At 24G a frame cut by the next start delimiter keeps its last dword | d0df234 | `lane_records`: 4 of 24 and 4 of 32 last pieces missing |
| A frame with no data dword leaves one record in the end record's form | 9c0aea4 | `lane_records`: no record for SOF then EOF |
| `cap_tvalid`, `apb_pready` and `apb_pslverr` low from the fall of their reset pin | 3615904 | `reset_edges`: each still high at the first edge |
| An APB reset reaches the core and the lanes only with the reload after it | 69cf0a0 | `reset_edges`: a lost count on lanes with an odd number of transfers, and frames lost after one FILTER write |
| At 24G a frame with no data dword right after a frame cut by its SOF keeps its record wherever its SOF and EOF fall in a codeword; an end record is lost only when fewer than two queue entries are free after its clock's words | 4d074cf, then b47ce6e | `lane_records` on lane 0: eight rounds sweep the codeword positions; before, rounds 1, 3, 5 and 7 had no record of the empty frame and the next records carried a lane loss count of 1 |

The eighth repair first let the word queue take four words a clock
(4d074cf), which cost 1,215 cells and took the partition's utilization to
61.12%; b47ce6e instead holds such an end record for one clock in the
piece registers, as a deferred header is held (`runs/signoff_15_lane.rst`,
`runs/signoff_16_lane.rst`). A second case on lane 0 checks that an end
record with no room is still lost and counted (2f259a6), and the bound
`entry_monitor` checks every partition's record port for a header with no
data word ahead of it (ae3aacf).

`reset_edges` took the place of `reset_apb` and keeps every check that it
made. The interface specification, the integration notes and the plan
state the repaired behaviour, and eleven further places of the documents
now say what the design does (6622333).

## What is closed and what is open

Closed:

* Release 1.3 (6c34eeb): the record of a frame with no data dword at 24G
  after a frame cut by its SOF is kept at every codeword position
  (b47ce6e), with the `lane_records` case that failed before it, the
  interface specification's loss rule (an end record is lost only when
  fewer than two entries are free after its clock's words) and the
  integration notes' change list.
* The partition: SIGNOFF PASS (`signoff_17_lane`), its utilization back
  inside 58% +/- 2 points (59.43%).
* The top: SIGNOFF PASS (`signoff_17_tile` on `route_41_tile`), after the
  latency table's two misses (`route_37_tile`, `route_39_tile`) and the
  last round's setup miss (`route_40_tile`) were cured at their causes in
  the flow.
* Flat timing across the hierarchy in both modes and the latency table,
  all 93 rows within 15 ps (`route_41_tile`).
* The eight RTL repairs after release 1.0, each with a bench case that
  failed before it (table above).
* The sign-off's placement check on the tile, with a row at every row
  position (`signoff_12_tile` onwards).
* The top's outline: the SRAMs lie turned in two rows, each standing on the
  M5 and M4 tracks, with a corridor of 5 um each side of the centre's
  region, and the top places within its 52% (`route_10_tile` onwards).
* The top's detailed route: every SRAM pin gets its minimum-area patch
  before the router starts, with routing blockages beside the patches
  while it runs (`route_28_tile`).
* The top's hold cells: 6.89% of its cell area, against 10% allowed.
* Clock insertion and skew of the core and lane clocks and the Gray bus
  skew, within their targets.
* Hand-off views of both levels from release 1.3's layouts (`make
  handoff-all LANE_RUN=signoff_17_lane TILE_RUN=route_41_tile`, in the
  build of those runs). The latency table, the size breakdown, the layout
  pictures and the figures above are from the same layouts.
* CI: a clean clone of 6c34eeb, run as CI runs it (empty HOME, `.ci/run`),
  passed all eight steps in 18.8 minutes. The later commits touch only
  the README and the interface specification's paragraph on a lane's
  enable, which now says what the lane records of primitives and of a run
  that spans the enable; no figure depends on them.
* No script or patch of an ECO or metal change lies outside the flow: every
  layout stage of release 1.3, the ECO's five rounds included, runs from
  `make finish`, so none stands apart from the build.

Open, and known weaknesses:

* The top's synthesized cells, 36,329 against the ceiling of 36,000, after
  the select copies and fill registers that the first placement at the
  locked outline asked for and the reset repairs.
* Figures under release 1.2's, listed with their causes under Status.
* Mutants that survived (`runs/signoff_17_tile.rst`,
  `runs/signoff_17_lane.rst`): in the partition, survivor 33 (a second
  header after an end record), which the sign-off's bench cannot see and
  the project's bench kills at the record ports, and five with no new
  case, among them the reload request of the lane's settings; at the top,
  the same seven as in release 1.2, none with a new case: the continued run's flag in lane 7 (the `lane_records` case that kills it runs on lane 2), three clock-gate enables, a record writer's marker flag, a time stamp term and a lane status flag.
* The ECO's partition latency, 134.6 ps, is a figure measured on one
  partition layout (`route_37_tile`) and written into the flow; a new
  partition layout needs it measured again (`route_39_tile` found it
  within 0.4 ps).
* An end record that follows a deferred header of a full piece cut by its
  SOF finds at most one free entry, so at 24G the empty frame after a frame
  of 128k+1 dwords cut by its SOF is lost and counted at most codeword
  positions (6 of 8 in `lane_records`), as the loss rule says.
* The global route of the top has 14 gcell edges over capacity after
  repair, up to 2 tracks (`route_40_tile`).
* The flow's extraction and the sign-off's differ by about 8 ps on the
  crossings between the APB tree and the core trunk, which part at the
  clock muxes; the flow gives those crossings 15 ps more hold margin.
* The shift-mode crossings from the APB tree cost about 1,400 hold cells,
  1,173 of them on the partitions' settings inputs at the tree stage of
  `route_35_tile`, because the partitions' capture registers clock about
  140 ps after the APB registers in that mode. Delaying the APB tree's
  scan clock saved fewer cells than it cost on the paths back.
* The placement stage's repair is chaotic in its input, so any netlist or
  floorplan change gives a new draw whose figures move by several
  picoseconds.
* A gap in the specification's words: its row for `core_rst_n` says that
  each lane "restarts at the next frame start" and leaves unsaid what the
  lane records of primitives after the reset, as the enable paragraph did
  before; that row is unchanged.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it.
* The trunk was balanced on the clock-tree stage's estimates; after routing
  the tree builder's nets below the taps come out later than priced, which
  the ECO's first round makes up by delaying groups. The balancing should
  move to the routed database. Each ECO round's slew buffers are timed
  without wires by its own setup repair, which the fifth round now catches
  on the tile.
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
`N passed, N failed`. A clean clone of commit 6c34eeb, run as CI runs it
(empty HOME, `.ci/run`), passed all eight steps in 18.8 minutes on 15
cores (174890a had taken 18 minutes beside the release 1.2 run). The tile's function run, most of it mutants, takes most of the
time, and the other steps run beside it.

The full rebuild and sign-off, outside CI:

    make signoff

It rebuilds both levels to GDS (a stage reruns only when its inputs'
content changes), checks the committed bump file against the tile's
floorplan, runs `signoff run` on the partition and then on the tile, and
runs the own checks of both levels. Each step's log is in
`build/signoff-logs/`, and the last line counts the steps that passed and
failed; its failures are the next work. From a clean checkout it took 64.4
minutes on this machine for release 1.0, 71.4 minutes for release 1.2
(beside a CI run) and 78.9 minutes for the release 1.1 candidate at
16d87d9 (four ECO rounds, and a CI run beside its last minutes), with `SIGNOFF_JOBS=12` (the sign-off's parallel checks; the
layout stages run at eight threads). Release 1.3's layouts and checks ran
stage by stage in one build folder, and `make signoff` was not run from a
clean checkout for it.

Other targets:

| Command | What it does |
|---|---|
| `make finish LEVEL=hunter_lane` or `LEVEL=hunter_tile` | synthesis, floorplan, scan swap, placement, clock trees, routing, the ECO (five rounds at the tile), extraction and GDS of a level |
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
