# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Routed tile, 770.2 x 179.6 um: eight partitions along the south edge, the SRAM strip above](doc/images/tile_routed.png)

The picture is the routed tile of run `route_06_tile` (commit 3d9e54d),
drawn by `scripts/layout_picture.tcl`; `doc/images/lane_routed.png` is the
routed partition.

## Status

The design is **not signed off**. Both levels have been taken from RTL to
GDS and through the full sign-off run and the project's own checks, and the
RTL is frozen at commit 1f166fc. The partition passes its own sign-off
(`signoff_06_lane`: SIGNOFF PASS); the top does not (`signoff_03_tile`).
Its core clock now runs on a trunk of our own (`cts_02_tile`), which cut
the hold cells from 18.9% to 10.9% of the top's cell area; the routed tree
still comes out later than the clock-tree stage balanced it, so insertion,
skew and the latency table are missed, and the capture output's clock-gate
enables miss setup. Every miss stands in `signoff/pending`. The figures
below come from the layouts of commit 3d9e54d, which the final commit
rebuilds byte for byte (partition: run `route_02_lane`, rebuilt with the
same result; top: run `route_06_tile`),
the sign-off runs `signoff_06_lane` and `signoff_03_tile` on them and the
own checks run on the same databases, unless a row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 941 ps, setup at SS with OCV and 28 ps uncertainty | partition +97.2 ps; **top -180.7 ps** at 71 ends, all from `cap_tready` into the capture output's clock gates (the flow's extraction: -184.5 ps at 73); flat **-176.0 ps** | `signoff_06_lane`, `signoff_03_tile`, `route_06_tile`, flat timing |
| Lane clocks 1,777 ps, 45 ps uncertainty | partition met; flat across the hierarchy **-223.0 ps** on the time base into lane 7 (lanes 0, 1, 5, 6, 7 miss) | flat timing |
| Hold at SS and FF, both modes | partition and top met in sign-off; flat **-243.6 ps** (SS) and **-155.8 ps** (FF) in shift mode, into the partitions' settings registers | `signoff_03_tile`, flat timing |
| Utilization 58% in partitions, 52% at the top, after placement with scan | partition 56.64%; **top 26.69%**, since at 52% the global route overflowed | `check-utilization`, `route_02_tile` |
| Channels between partitions at most 10 um | 1.014 um | `check-channels` |
| Core clock insertion 595 ps through the hierarchy | **780.1 ps** (partitions' registers 624 to 647 ps, SRAMs 744 ps, top registers 780 ps) | `check-insertion` |
| Lane clock insertion 350 ps | partition alone 339.5 ps; **367.5 ps** from the tile pin | `check-insertion` |
| Skew 100 ps core, 80 ps lane, outside scheduled offsets | partition 19.7 and 47.6 ps; **top core 213.5 ps**, lanes 47.1 ps | `check-skew` |
| Scheduled latency within 15 ps of intent, each macro and register group | **40 of 91 rows within 15 ps**: all eight partitions, the capture output and the core status; the SRAM clocks and the other groups are late, up to 106.6 ps (`doc/latency_table.rst`) | `check-latency` |
| Time-base Gray bus skew under 400 ps | **420.7 ps** | `check-gray-skew` |
| Hold buffers under 8% (partition) and 10% (top) of cell area | partition 6.59%; **top 10.79%** (12,228 cells) | `check-hold-area` |
| SLVT at most 32% of cells | 0.04% partition, 0.03% top | `check-slvt` |
| About 24,000 cells a lane (limit 48,000) | 27,324 cells after synthesis with the lane's record fix (26,948 at freeze), 33,130 placed after routing at freeze | `rtl_03_lane_records`, `check-utilization` |
| About 18,000 cells in the top (limit 36,000) | 33,600 cells after synthesis | synthesis |
| Capture throughput (goal at least 99%) | 100% (`bench_capture_words_pct`) | `signoff_03_tile` |
| At most eight core cycles from partition port to capture port | seven cycles for every record held to the bound, all twelve runs | `make bench` |
| Coverage 90% of lines and branches | tile 99.35% and 98.20%, partition 99.26% and 97.57% | sign-off coverage, `rtl_03_lane_records` |
| Static IR drop 1% partition, 2% top | partition 0.095%; top 1.74% on VDD and 1.76% on VSS | `signoff_06_lane`, `signoff_03_tile` |
| Routing, DRC, LVS | both levels routed with no router violation and pass sign-off's routing and LVS; the partition passes DRC, and so does the tile: 0 judged markers in 281 windows (165,247 markers in stock rules) | `signoff_06_lane`, `signoff_03_tile`, `signoff_02_tile` |

### Sign-off runs

| Run | Level | Verdict | Failed or not run |
|---|---|---|---|
| `signoff_06_lane` | partition | **SIGNOFF PASS**, all 26 checks (DRC, LVS, IR 0.095%, power 5.6 mW, gate-level runs, mutants, coverage, slack at every corner in both modes), on the partition's layout streamed without timestamps | none |
| `signoff_03_tile` | top | SIGNOFF FAIL, 22 checks passed, among them DRC (0 judged markers), LVS, routing, IR 1.74%, crossings, equivalence, bench, gate-level runs, mutants, coverage and power (324.9 mW); its FAILs of ir, drc, constrained and levels are the stale pending rows of run 1, since removed | setup at SS -180.7 ps (71 ends), slew 0.388 ns at 5 pins, check_placement (a `tool:` row) |
| `signoff_02_tile` | top | SIGNOFF PARTIAL (`--only drc` on the layout of `route_04_tile`, 76 minutes) | 480 markers of M6.W.2 at the SRAM grid's via stacks, since mended |
| `signoff_01_tile` | top | SIGNOFF FAIL, 22 checks passed, on `route_04_tile` | setup -217.7 ps, slew 0.587 ns, IR 10.26%, unbounded scan-input crossings, shift min_period -307 ps, levels, check_placement; DRC left to `signoff_02_tile` |

Every failed item, and every miss of the own checks, stands in
`signoff/pending` with its figure. Short excerpts of the reports are in
the run records under `runs/`, and `runs/signoff.csv` holds the figures
that the runs recorded. The own checks stand in where the sign-off
command cannot serve: the router's check_placement in the flow, which
passed, for the command's check_placement on the tile, which stops with an
index error on the tile's partial rows.

The IR limit counts each SRAM at 2.5 mW on top of its Liberty power, as
the sign-off's `macro_mw` adds to a macro's own power, so each SRAM draws
about 8.4 mW in the IR and power checks against the requirements' 2.5 mW.
The top's grid was sized for what the check measures.

## RTL freeze

The RTL is frozen at commit 1f166fc. The last changes before it came from
the first routed tile: the partitions' scan clock now comes from the core
clock tree (shift-mode hold into the SRAMs missed by 940.6 ps with it on
the tile pin, `cts_01_tile`) through a clock mux that holds it low outside
test mode (the partition's bench and power checks failed with it toggling,
`signoff_03_lane`). From now on an RTL change needs a reason from a report,
a review or a failing test.

The first such change is the lane's record fix (`rtl_03_lane_records`),
for two weaknesses that the testbench had found. A frame whose last piece
the 128-clock age or a 64-clock pause closed just before its end got no
record with its CRC result, and now gets an end record that carries it. A
lane that is sent distinct recorded primitives back to back lost some of
their records with no flag or count, and now counts every record that it
cannot queue in the header of its next record. The partition grew from
26,948 to 27,324 cells and from 7,397 to 7,406 flops in synthesis. Its
bench, design check, coverage and synthesis have been run, but not its
mutants, equivalence, layout or full sign-off, so the layout and sign-off
figures in this README are still those of the frozen RTL.

From the frozen design's layouts:

| Level | Cell area | Utilization (placed cells and SRAMs over the level's area) | Outline now | Outline at the target |
|---|---|---|---|---|
| partition | 4,940.2 um2 placed, 5,417.3 um2 routed | 56.64% after placement | die 94.986 x 93.960 um | 58%: core 92.799 x 91.785 um, or 93.906 x 90.703 um at the 96 um pitch's width (die 94.986 x 91.783 um) |
| top | 8,710.9 um2 of cells and 8,988.7 um2 of SRAMs placed, 11,200.4 um2 of cells routed | 27.30% after placement | die 770.202 x 179.550 um | 52%: die 770.202 x 139.440 um at the same width (core 768.042 x 137.280 um); this outline's strip does not route (`route_02_tile`) |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and the integration notes.
* Two Murphi models of the record protocol and of the writer and merge
  pipeline (`make model`, outside CI), whose findings are in the
  specification and the RTL.
* The full RTL of both levels, frozen, with the lane's record fix since;
  the reference model and the self-checking tile testbench (twelve runs,
  all passing); coverage above 90% at both levels; mutants over their bars
  at both levels before the record fix.
* Constraints by level and mode, synthesis, floorplans, power grids with
  the M8 and M9 mesh and bumps at the top, scan swap and stitching,
  placement, clock trees, routing, a hold ECO stage, extraction, GDS and
  the partition's views, and `make signoff`, which rebuilds all of it.
* Own checks, each with a bad case that it must fail: scan shift through
  every chain at both levels (4 and 36 chains), the four-state reset check
  on the RTL and on the routed netlists, the floorplan and scan target
  check, utilization, channels, hold-buffer area, SLVT share, flat timing
  across the hierarchy, insertion, skew, the latency table, the Gray bus
  skew, the capture latency bound and the bump file against the floorplan.
* At the top, since `signoff_01_tile`: static IR drop under 2% (grid over
  the SRAMs rebuilt), the scan inputs' crossings bounded, the `scan_clk`
  port buffered, shift min_period at the partitions' scan clock pins met
  (the partition's views now keep the scan clock apart from the functional
  clocks), the M6.W.2 markers of the SRAM grid removed, the core clock on a
  trunk of our own with clock-gate copies and balancing, and the levels
  check reading a partition run on the same GDS.

Open (each with its figure in `signoff/pending`):

* The top's core clock: the trunk reaches the partitions' pins as planned
  (about 380 ps), but the tree builder's nets below the taps came out up to
  about 100 ps later routed than the clock-tree stage had priced them, so
  the top's registers and SRAMs are late: 780.1 ps of insertion, 213.5 ps
  of skew, and 51 of 91 rows of the latency table out of tolerance. The
  balancing is to move to the routed database, as an ECO stage.
* Setup at the top, -180.7 ps: `cap_tready` into the capture output's clock
  gates, whose clocks come a gate and a buffer ahead of their registers.
  Registering `cap_tready` before it gates the rows would remove the path,
  an RTL change after freeze whose reason is this report.
* Slew of 0.388 ns at the APB clock mux's functional input and at one long
  wire's buffer (5 pins at SS).
* The top's utilization, 26.69% against 52%: at 52% the read and header
  buses that converge on the centre overflowed the strip
  (`route_02_tile`).
* The Gray time-base bus skew, 420.7 ps against 400 ps, and the flat setup
  misses of the same paths.
* Lane clock insertion from the tile pin, 367.5 ps against 350 ps.
* Flat shift-mode hold into the partitions' settings registers, -243.6 ps.
* The hold buffers at the top, 10.79% against 10%.
* The sign-off command's own check_placement stops on the tile (a `tool:`
  row); the router's check in the flow stands in. Rows under the
  partitions would give it the row index that it expects.
* The bench runs take 34 s of the 40 s that the sign-off allows, down
  from 40 s, at a load near 10 (`runs/bench_time.rst`), before the runs
  added since. The 30 s aimed at was not reached; the rest is the tile's own
  evaluation at each step.
* A known weakness of the specification: the lane's count of records that
  it could not queue travels in its next record, and is lost with that
  record when the top drops or filters it. The top's drop count or
  LANE_DROPS then shows that a record was lost, but not how many lane
  losses it carried.
* CI takes about 33 minutes, against the 20 aimed at; the tile's mutants
  are most of it. Their runs take about half as long on the bench of
  `runs/bench_time.rst`, which no CI has run yet.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the partition's flow through global placement
(`make ci-flow`), the equivalence check of that netlist against the RTL
(`make equivalence`), the floorplan check and its failing case, and
`signoff run --early` at both levels, and ends with a line
`N passed, N failed`. A clean clone of commit d3f6caf passed all eight
steps in about 34 minutes on 15 cores, 31 of them in the tile's function
run, which is over the 20 minutes aimed at. The later commits move the
trunk's layer command into a hook under `tools/` and touch the layout
stages, which CI does not run, and the run records; a rebuild of the tile
from them gave the DEF, netlist and GDS of `route_06_tile` byte for byte.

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
