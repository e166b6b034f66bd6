# Hunter-CAP

Hunter-CAP is one capture tile of a storage protocol analyzer ASIC. It taps
the eight lanes of a SAS wide port (four in each direction), decodes each
lane at 6, 12 or 24 Gb/s, cuts the traffic into time-stamped records and
merges the records of all lanes, oldest first, onto one 256-bit AXI4-Stream
capture port. It is built in ASAP7 at a core clock of 1.0625 GHz as eight
hardened lane partitions (`hunter_lane`) under one top (`hunter_tile`) with
32 record SRAMs.

![Placed tile, 770 x 140 um: eight partitions along the south edge, the SRAM strip above](doc/images/tile_placed.png)

The picture is the placed tile of run `place_04_top_paths` (commit
491bc8e), drawn by `make picture LEVEL=hunter_tile`.

## Status

The design is **not signed off**. It is placed at both levels on the
designed floorplans. The partition has also been taken through clock
trees, routing and GDS and through a first sign-off run of its logic,
timing and layout groups (`route_01_lane`, `signoff_01_lane`); the top's
clock tree, routing, GDS and `make signoff` are not done yet, so several
targets below are not measured. The figures in this file come from commit
491bc8e (RTL and placement flow) unless a row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0625 GHz (941 ps), setup at SS with OCV and 28 ps uncertainty | tile +19.5 ps, partition +251.0 ps WNS after placement | `place_04_top_paths` |
| Lane clocks 1,777 ps, 45 ps uncertainty | partition +176.2 ps WNS after placement | `place_04_top_paths` |
| APB 5 ns, 150 ps uncertainty | tile +1,234.5 ps WNS after placement | `place_04_top_paths` |
| Time-base Gray bus skew under 400 ps | **miss**: the 400 ps bound is exceeded by 51.8 ps into lanes 0 and 7 after placement | `place_04_top_paths` |
| Hold at FF, 8 ps uncertainty | tile +4.2 ps, partition +16.2 ps before hold repair and without clock trees | `place_04_top_paths` |
| Utilization 58% in partitions, 52% at the top | 57.3% and 51.9% after placement with scan | `place_04_top_paths` |
| Outline about 5.5:1, channels at most 10 um | 770.2 x 140.7 um (5.48:1), partitions 95.0 x 94.0 um at a 96 um pitch, channels 1.01 um | `place_04_top_paths` |
| About 24,000 cells a lane (limit 48,000) | 26,948 cells, 7,397 flops, RS_SYMBOLS_PER_CLOCK = 4 | `lane_sizing`, synthesis of dde3c26 |
| About 18,000 cells in the top (limit 36,000) | 33,600 cells, 9,952 flops | synthesis of 491bc8e |
| SLVT at most 32% of cells | 0.9% partition, 1.5% top, after synthesis | synthesis of 491bc8e |
| Capture throughput (goal at least 99%) | 100% (`bench_capture_words_pct`) | `signoff --only bench`, tile |
| At most eight core cycles from partition port to capture port | seven cycles; an assertion holds the bound | tile bench |
| Core clock insertion 595 ps through the hierarchy (250 ps in a partition), lane 350 ps | partition only: core 230 ps, lane 340 ps after routing; the top has no tree yet | `route_01_lane` (07a327b) |
| Skew 100 ps core and 80 ps lane, scheduled offsets and the latency table | partition only: 29 ps core, 49 ps lane; offsets and table not built | `route_01_lane` |
| Hold buffers under 8% of cell area in partitions, 10% at the top | partition 5.5% (3,794 cells, 296 um2); top not measured | `route_01_lane` |
| Static IR drop 1% partition, 2% top | partition 0.10%; top not measured | `signoff_01_lane` |
| Routing, DRC, LVS | partition routed with no overflow and no router violation, sign-off routing check passes; DRC and LVS not run; top not routed | `route_01_lane`, `signoff_01_lane` |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table (`doc/design_review.rst`) and the integration notes.
* Two Murphi models of the record protocol and of the writer and merge
  pipeline (`make model`, outside CI), whose findings are in the
  specification and the RTL.
* The full RTL of both levels, the reference model and the self-checking
  tile testbench (eleven runs, all passing). Mutants pass their bars at
  both levels: the lane catches 28 of 30 and 18 of 20, the tile 27 of 30
  and 16 of 20 (sign-off runs on the bench of commit 7638ecd); the test
  plan gives the reason for each survivor left.
* Constraints by level and mode, synthesis, the floorplan, power grid,
  scan swap and stitching, and placement with repair at both levels.
* Own checks: scan shift through every chain, the four-state reset check,
  and the floorplan and scan target check, each with a case that must fail.

Open:

* The top's clock tree with the scheduled offsets, its routing and GDS,
  `make signoff` and the targets marked "not measured" above. The
  partition's first sign-off run failed structure, crossings, shift-mode
  slack on the time base and the scan port delays; the fixes are in
  commit 04c0375 and the run is not repeated yet. DRC and LVS have not
  run at either level.
* Own scripts still to write: flat timing across the hierarchy, the
  latency table, Gray bus skew, skew outside scheduled offsets, hold-buffer
  area and SLVT share as scripts.
* The Gray time-base bus misses its 400 ps bound at placement by 51.8 ps;
  it is to be routed on M6 and M7.
* The eleven bench runs take about 37 s together, close to the 40 s that
  the sign-off allows.
* Coverage is not yet measured.
* Known weaknesses of the specification, found by the testbench: a frame
  whose last piece is closed by the 128-clock age or a 64-clock pause just
  before its end gets no record with its CRC result; a 24G lane that is sent
  distinct recorded primitives back to back drops some primitive records
  inside the lane without a drop flag or count.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition's flow through global placement (`make ci-flow`), the
equivalence check of that netlist against the RTL (`make equivalence`), the
floorplan check and its failing case, and `signoff run --early` at both
levels, and ends with a line `N passed, N failed`. On commit cc94569 it
passed all eight steps in about 38 minutes on 15 cores, 31 of them in the
two mutant runs; that is over the 20 minutes aimed at, and shortening it is
open.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=hunter_lane` or `LEVEL=hunter_tile` | synthesis, floorplan, scan swap, global placement, stitching and placement; a stage reruns only when its inputs' content changes |
| `make check-floorplan LEVEL=... STAGE=2_place` | floorplan and scan targets of a placed level |
| `make scan-shift LEVEL=...`, `make xcheck LEVEL=...` | scan shift simulation and the four-state reset check |
| `make model` | the Murphi models (installs rumur) |
| `make picture LEVEL=hunter_tile` | the layout picture |

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.

## Tools

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS
signs the design off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` with their versions and the step each
runs, Verilator, OpenROAD (for pictures), Python 3, GNU make and, for
`make model`, rumur from Debian's packages. The ASAP7 kit is taken from
the installed OpenROAD flow scripts' platform folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` package and wrappers, `lane/` the partition, `tile/` the top |
| `model/`, `tb/` | reference model and tile testbench |
| `models/` | Murphi models of the record protocol |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/` | layout stages, scan swap and stitch, checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | own checks and test cases |
