# Layout settings of both levels

set level $::env(DESIGN_NAME)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set vt_list {R L SL}
set slow_tag SS
set fast_tag FF
set typical_tag TT
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_master hunter_lane
set sram_master fakeregfile_128x64
# Repairs take neither the sub-x1 cells, which crowd the pins, nor SLVT,
# whose share of cells is bounded. The scan flops may be resized, since a
# register that drives a wide select is otherwise left as an SDFHx1 (237 ps
# into 24 fF at the slow corner).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDFL* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Floorplan
# The PHY's lane pitch, an eighth of the tile's width at 5.5:1 for the
# measured areas
set lane_pitch 96.0
set lane_channel 1.0
# Rows keep this far from a macro, the SRAMs' keep-out for their pin access
set macro_halo 1.0
# M1 carries the rails and the cell pins, so signals start on M2.
set min_routing_layer M2
set pin_layer_vertical M5
set pin_layer_horizontal M4
if {$level eq "hunter_lane"} {
  set utilization 0.58
  # Port buffers, repair and the scan_en tree add to the area after the
  # floorplan, 5% on the lane's first placements.
  set placement_growth 0.05
  # The outline is fixed at the specification's 58% of the frozen design's
  # placed cells (4,940.2 um2 in route_02_lane), which on the 93.906 um core
  # width is 90.70 um, or 336 rows. A die of 94.986 x 91.800 um.
  set core_rows 336
  set core_margin 0.54
  set max_routing_layer M5
  set supply_pin_layer M5
} else {
  set utilization 0.52
  # The specification's 52% of the frozen design's placed top cells and
  # SRAMs (8,711 and 8,989 um2) over the tile less the partitions gives a
  # die of at most 770.2 x 137.37 um, a core of 500 rows. With the SRAMs
  # turned and the repair's noise cures off, the top places 6,681 um2 of
  # cells there, 46.19%, and 485 rows bring that to about 51%.
  set core_rows 485
  # Timing-driven placement and repair buffer the long wires along the strip,
  # which added 50 to 60% to the top's cells on its first placements.
  set placement_growth 0.55
  set core_margin 1.08
  set max_routing_layer M7
  set supply_pin_layer M9
  # Wire resistance and capacitance per um for the placement's estimates,
  # weighted by each layer's share of the first global route at this
  # floorplan (M2 to M7: 14, 12, 17, 13, 26 and 18%). The platform's figure
  # is that of M2 and M3, which put a repeater every 25 um on the top's long
  # nets where they run on M6 and M7.
  set signal_wire_rc {0.0223 0.171}
  set port_strip 3.0
  set min_strip_height 34.5
  # Rows above the partitions kept free of regions for the clock trunk's
  # spine and taps, the channel from there to the lower SRAM row, and the
  # least channel under the upper row
  set trunk_rows_height 5.5
  set lower_channel 6.4
  set upper_channel_min 6.0
  set sram_gap 1.0
  # Free zone at each end (APB and scan at the west end)
  set end_zone 12.0
  # The centre gap holds these and the logic that only they read, at the
  # density below. Each partition's 256 record data pins spread over its
  # whole north edge and run to its own SRAMs' write pins, so the SRAM groups
  # that the centre gap pushes sideways (lanes 2 to 5) carry their write
  # buses along the partitions' north edges; the check of routability on the
  # placement found those edges at lanes 3 to 5 the tightest of the die. A
  # denser centre (0.70 against 0.55, 113.9 um against 145.0) and narrower
  # corridors (5 um against 15) move lanes 3 and 4's groups 25 um nearer
  # their partitions; at 0.80 and 2 um the centre itself grew crowded.
  set centre_modules {u_merge u_time_base u_capture_output u_core_reset_sync}
  set centre_density 0.70
  # Free rows between the centre's region and the SRAM groups of lanes 3
  # and 4, for the logic and repeaters of the nets that enter the centre
  set centre_corridor 5.0
  # Region of each slice's joins under its SRAM's read data pins: 64 AO22
  # cells and four flops, about 8 um2, in 11 um by eight rows (23.8 um2)
  set join_region_width 11.0
  set join_region_rows 8
  set bump_pitch 50.0
}

# Scan
set scan_chains 4
# Chains are cut from a serpentine over bands of ten rows.
set scan_band 2.7

# Placement
set place_density_margin 0.08

# Clock tree
# The platform prices clock wires at 51 ohm/um, but the trunks run on M5,
# which has 19.
set clock_wire_layer M5
set min_clock_routing_layer M4
# Clock buffers are SLVT, the fastest flavour. At the slow corner a BUFx16f
# into 20 fF takes 27.5 ps in SLVT against 43.3 ps in RVT, and a BUFx12
# 34.3 against 52.8, so each level of a tree costs about half. The trees
# are about 2% of the cells, well inside the specification's SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# Below the lane clock's 80 ps, which leaves room for the routed wires
set clock_max_skew 60
# Core clock trunk of the tile. A segment of the spine longer than the
# repeater distance gets a repeater halfway. The partitions' registers see
# their core_clk pin 163 ps late on average at the slow corner (the
# partition's clock report, 150.2 to 177.1 ps), and the taps are delayed
# until the top's registers match them.
set trunk_buffer_cell BUFx16f_ASAP7_75t_SL
set tap_buffer_cell BUFx12f_ASAP7_75t_SL
# An SRAM clock pin takes 25 fF, so the four of a lane's SRAMs need the
# strongest buffer: a BUFx12f took 133 ps to reach them.
set sram_tap_buffer_cell BUFx24_ASAP7_75t_SL
set delay_buffer_cell BUFx4_ASAP7_75t_R
set trunk_repeat_distance 100.0
set partition_clock_latency 163.0
set trunk_balance_tolerance 10.0
# Routed wires below the taps came out 10 to 50 ps later than the tree
# stage's estimate (route_06_tile), so that stage balances this much early
# and the ECO stage delays each group on the extracted wires.
set trunk_eco_headroom 25.0
# The SRAM write clocks lead the registers, which gives the write inputs the
# hold that the SRAM asks at every corner (the clock schedule).
set sram_write_lead 40.0
# The RTL's clock gate is the kit's smallest in RVT, which takes 120 ps into
# 15 fF at the slow corner. The flow swaps it for this one (37 ps) before
# the trees are built.
set rtl_clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_cell ICGx4_ASAP7_75t_SL
# A clock gate drives at most this many registers, with copies for the rest
set gate_max_loads 64
# Hold is repaired at the fast corner to this slack, because flat timing
# across a hierarchy can read hold inside a partition 4 to 6 ps worse than
# the partition alone does.
set hold_margin 6
# The repair also pads ends that already meet that margin. At the top, whose
# hold cells are bounded at 10% of its cell area, it pads none: in
# route_22_tile every SRAM write data pin behind a hold buffer still had 30
# to 60 ps of hold slack at the fast corner in both modes, and on that run's
# tree database the global route stage's repair added 2,933 hold cells
# (236 um2) with padding and 290 (24 um2) without, both leaving every path
# group at 6.1 ps or more. The partition keeps the padding it was signed off
# with.
set hold_repair_args [expr {$level eq "hunter_tile" ? "-hold_missed_only" : ""}]
# Shift hold of the APB-to-core crossings at the tile, put ahead of the gate
# where each meets the core's own paths. The slack covers the margin, the
# ECO's 23 ps of extra uncertainty on those ends and 11 ps for the routed
# clocks.
set crossing_hold_slack 40.0
set crossing_hold_cell BUFx2_ASAP7_75t_R

# Routing
# The low layers carry the pin access, so global routing leaves them more
# room, which shortens detailed routing. M2 at 0.5 and 0.6 left edges over
# capacity beside the via stacks of the straps.
set layer_adjustments {M2 0.4 M3 0.4 M4 0.2 M5 0.15}
# The top's buses run long on M4 to M7, and its cells are sparse, so its low
# layers keep less in reserve.
if {$level eq "hunter_tile"} {
  set layer_adjustments {M2 0.2 M3 0.2 M4 0.15 M5 0.1}
}
set congestion_iterations 50
set detail_route_iterations 64

# Fill
# Each threshold voltage needs its own fillers, so that every gap matches the
# implant of the cells beside it.
set filler_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
