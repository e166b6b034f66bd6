# Tile floorplan

set db [ord::get_db]
set lane_master_object [$db findMaster $lane_master]
set sram_master_object [$db findMaster $sram_master]
set lane_width [expr {double([$lane_master_object getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master_object getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master_object getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_object getHeight]) / $dbu}]

# Partitions by the PHY port that feeds them
set lane_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set net [[$inst findITerm {lane_rx_data[0]}] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^lane_rx_data_(\d+)\[0\]$} [$bterm getName] -> lane]} { dict set lane_insts $lane $inst }
  }
}
if {[dict size $lane_insts] != 8} { error "found [dict size $lane_insts] partitions fed by the PHY ports, 8 wanted" }

# SRAMs by the partition and record slice that write them
set sram_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set source [sram_writer $inst]
  if {$source eq "NULL" || ![regexp {^rec_data\[(\d+)\]$} [[$source getMTerm] getName] -> bit]} {
    error "[$inst getName]: its write data does not come from a partition's record port"
  }
  set lane [lsearch -exact [dict values $lane_insts] [$source getInst]]
  dict set sram_insts [lindex [dict keys $lane_insts] $lane] [expr {$bit / 64}] $inst
}

# Outline
# Eight partitions at the lane pitch set the width, and the row count the
# height. The area estimate below only reports the utilization it expects.
set margin [snap_up $core_margin $row_height]
set margin_x [snap_up $margin $site_width]
set core_width [snap_up [expr {8 * $lane_pitch}] $site_width]
set top_area [expr {($placed_area + $macro_area - 8 * $lane_width * $lane_height) / $utilization}]
set lane_row_top [expr {$port_strip + $lane_height + $lane_channel}]
set strip_height [expr {$top_area / $core_width - $port_strip - $lane_channel - ($core_width - 8 * $lane_width) * $lane_height / $core_width}]
puts [format "outline: the estimated area gives a north strip of %.1f um" $strip_height]
set core_height [expr {$core_rows * $row_height}]
if {$core_height - $lane_row_top < $min_strip_height} {
  error [format "outline: a north strip of %.1f um is too low for the SRAMs" [expr {$core_height - $lane_row_top}]]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um (%.2f:1), north strip %.1f um, top cells %.1f um2 with scan" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_height - $lane_row_top}] $cell_area]

# Partitions along the south edge, lane 0 at the west end
set lane_y [expr {$margin + [snap_up $port_strip $row_height]}]
dict for {lane inst} $lane_insts {
  set x [expr {$margin_x + $lane * $lane_pitch + ($lane_pitch - $lane_width) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
}

# Register groups
# Each lane's writer and read port belong to the lane's group, and so do its
# settings and status registers and its copy of the time base. The pair
# stages of the read path count with lanes 1 and 6, and the joins of lanes 2
# to 5 with their own. The merge, time base, output FIFO, core reset
# synchronizer and the rest of the read path form the centre's group, which
# takes only the logic that no lane's group claims. Only registers and the kit's
# cells that the RTL places by hand keep their module's name in the flat
# netlist.
proc group_of {name} {
  global centre_modules
  set name [string map {\\ {}} $name]
  if {[regexp {^gen_lane\[(\d)\]\.(u_record_writer|u_lane_registers|u_status_hold)\.} $name -> lane]} { return $lane }
  if {[regexp {^gen_time_copy\[(\d)\]\.} $name -> lane]} { return $lane }
  if {[regexp {^u_read_path\.gen_(port|join)\[(\d)\]\.} $name -> kind lane]} { return $lane }
  if {[regexp {^u_read_path\.u_pair_west\.} $name]} { return 1 }
  if {[regexp {^u_read_path\.u_pair_east\.} $name]} { return 6 }
  if {[regexp {^u_read_path\.} $name]} { return centre }
  foreach module $centre_modules {
    if {[string first "$module." $name] == 0} { return centre }
  }
  return ""
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The gates that feed only a group's registers (or its lane's SRAMs) join
# the group, since the placer would otherwise push them out of its region
# and stretch every path through them.
proc absorb_logic {members targets taken} {
  set inside [dict create]
  foreach inst [concat $members $targets] { dict set inside [$inst getName] 1 }
  set absorbed {}
  set queue $members
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set source "NULL"
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set source [$pin getInst] }
      }
      if {$source eq "NULL" || [dict exists $inside [$source getName]] || [dict exists $taken [$source getName]]} continue
      set master [$source getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE|TAP)} [$master getName]]} continue
      set local 1
      foreach out [$source getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[llength [[$out getNet] getBTerms]]} { set local 0 }
        foreach load [[$out getNet] getITerms] {
          if {![$load isOutputSignal] && ![dict exists $inside [[$load getInst] getName]]} { set local 0 }
        }
      }
      if {$local} {
        dict set inside [$source getName] 1
        lappend absorbed $source
        lappend queue $source
      }
    }
  }
  return $absorbed
}

set group_members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set key [group_of [$inst getName]]
  if {$key ne ""} { dict lappend group_members $key $inst }
}
set taken [dict create]
set group_area [dict create]
foreach key [concat centre [dict keys $sram_insts]] {
  set targets [expr {$key eq "centre" ? {} : [dict values [dict get $sram_insts $key]]}]
  set members [dict get $group_members $key]
  set logic [absorb_logic $members $targets $taken]
  dict set group_members $key [concat $members $logic]
  set area 0.0
  foreach inst [dict get $group_members $key] {
    dict set taken [$inst getName] 1
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set group_area $key $area
  puts [format "group %s: %d registers, %d gates, %.0f um2" $key [llength $members] [llength $logic] $area]
}

# SRAM rows
# The SRAMs lie turned (R90), 33.6 um wide and 8.36 um high, with their pins
# on the lower edge. Upright, they filled the strip's height along most of
# its length, and only M6 could carry the nets along the strip over them
# (route_07_tile). Turned, they stand in two rows, one at the strip's top and
# one lower down, and the rows under each SRAM row stay open along the whole
# strip for its pin logic and for the buses on M2, M4 and M6. A lane's four
# slices stand two in each row, centred over its own partition where the
# centre gap leaves room. The groups next to the gap stand a corridor away
# from it, which takes the logic and repeaters of the nets that enter the
# centre's region from either side, and
# each group further out against its inner neighbour if its own partition's
# centre is nearer the gap than that.
set strip_y0 [expr {$margin + $lane_row_top}]
set strip_y1 [expr {$margin + $core_height}]
set sram_long $sram_height
set sram_short $sram_width
set upper_y [snap_down [expr {$strip_y1 - $sram_short}] $row_height]
set lower_y [snap_down [expr {$strip_y0 + $trunk_rows_height + $lower_channel}] $row_height]
if {$lower_y + $sram_short + $upper_channel_min > $upper_y} {
  error [format "SRAM rows: the upper channel is %.2f um, %.1f um wanted" [expr {$upper_y - $lower_y - $sram_short}] $upper_channel_min]
}
set centre_gap [expr {[dict get $group_area centre] * (1.0 + $placement_growth) / $centre_density / ($strip_y1 - $strip_y0)}]
set centre_gap [snap_up $centre_gap $site_width]
set group_width [expr {2 * ($sram_long + $sram_gap)}]
set centre_x0 [expr {$margin_x + ($core_width - $centre_gap) / 2}]
set centre_x1 [expr {$centre_x0 + $centre_gap}]
set group_x [dict create]
set limit [expr {$centre_x0 - $centre_corridor}]
foreach lane {3 2 1 0} {
  set centred [expr {$margin_x + ($lane + 0.5) * $lane_pitch - $group_width / 2}]
  set x0 [snap_down [expr {min($centred, $limit - $group_width)}] $site_width]
  dict set group_x $lane $x0
  set limit $x0
}
if {$limit < $margin_x + $end_zone} {
  error [format "a centre gap of %.1f um leaves lane 0's SRAM group at %.1f um, inside the %.1f um end zone" $centre_gap $limit $end_zone]
}
set limit [expr {$centre_x1 + $centre_corridor}]
foreach lane {4 5 6 7} {
  set centred [expr {$margin_x + ($lane + 0.5) * $lane_pitch - $group_width / 2}]
  set x0 [snap_up [expr {max($centred, $limit)}] $site_width]
  dict set group_x $lane $x0
  set limit [expr {$x0 + $group_width}]
}
if {$limit > $margin_x + $core_width - $end_zone} {
  error [format "a centre gap of %.1f um pushes lane 7's SRAM group to %.1f um, inside the end zone" $centre_gap $limit]
}

# The turned SRAM's pins are 24 nm squares on M4 at a pitch of 144 nm along
# its lower edge, which the router reaches from M5 above. Where their
# centres fell 18 nm off the M5 tracks, four SRAMs had no access point at
# all (DRT-0073), and where they fell 12 nm off the M4 tracks, every pin's
# landing broke M4's on-grid rule (6,714 markers), so each SRAM moves west
# and down until its pins' centres sit on both.
proc track_offset {layer_name centre direction} {
  global block
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  expr {($centre - [lindex $tracks 0]) % $pitch}
}

proc align_pins_to_tracks {inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  set shift_x [track_offset M5 [expr {([$box xMin] + [$box xMax]) / 2}] x]
  set shift_y [track_offset M4 [expr {([$box yMin] + [$box yMax]) / 2}] y]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
  $inst setPlacementStatus $status
}

# Slices 0 and 1 in the lower row, nearest the record port, and 2 and 3 in
# the upper one
dict for {lane slices} $sram_insts {
  set x0 [dict get $group_x $lane]
  dict for {slice inst} $slices {
    set x [expr {$x0 + $sram_gap / 2 + ($slice % 2) * ($sram_long + $sram_gap)}]
    set y [expr {$slice < 2 ? $lower_y : $upper_y}]
    place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $y] -orientation R90
    align_pins_to_tracks $inst {rdata_out[0]}
  }
}
puts [format "SRAM rows at y = %.2f and %.2f um: groups of %.2f um from x = %s, centre gap %.2f um" $lower_y $upper_y $group_width \
  [join [lmap lane {0 1 2 3 4 5 6 7} { format %.1f [dict get $group_x $lane] }] ", "] $centre_gap]

# Centre region
# The placer keeps every other cell out of a region, so only the centre's
# logic and the joins below have one. The centre's keeps the merge and the
# output FIFO under the capture port. It leaves the rows above the partitions free for the clock trunk,
# the port buffers and the repeaters of the nets that cross the centre. The
# lanes' logic has no region: their SRAMs' pins and their partitions' pins
# hold it above its lane, while a region there kept the repeaters of the
# nets along the strip out of its channels.
set region_y0 [expr {$strip_y0 + $trunk_rows_height}]
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($centre_x0 * $dbu)}] [expr {int($region_y0 * $dbu)}] \
  [expr {int($centre_x1 * $dbu)}] [expr {int($strip_y1 * $dbu)}]
set group [odb::dbGroup_create $region centre]
foreach inst [dict get $group_members centre] { $group addInst $inst }

# Join regions
# The AO22 joins of lanes 2 to 5 put a slice's word on the passing bus, so
# that each half of the strip carries one 256-bit bus. Without a place of
# their own, the placer took every join to the centre region's edges (all
# four slices of lanes 4 and 5 at x = 450 to 460 um in route_12_tile), and
# the SRAMs' read words ran there instead, 512 nets past lane 4's SRAMs on
# the east side: the detailed route's violations gathered at those SRAMs'
# ends and over the partitions below. Each slice's joins and their select
# flops get a small region in the rows under that SRAM's read data pins,
# which lie on the last 9.2 um of its lower edge at its east end. With the
# denser centre, the check of routability on the placement went from 26,288
# violations of a first detailed route (3.1 a net) without these regions to
# none foreseen with them (route_13_tile).
foreach lane {2 3 4 5} {
  foreach slice {0 1 2 3} {
    set sram [dict get $sram_insts $lane $slice]
    if {[string map {\\ {}} [$sram getName]] ne "gen_lane\[$lane\].gen_slice\[$slice\].u_record_ram.u_macro"} {
      error "join region of lane $lane, slice $slice: the SRAM written by that slice is [$sram getName]"
    }
    set box [$sram getBBox]
    set x1 [snap_down [expr {double([$box xMax]) / $dbu}] $site_width]
    set x0 [snap_up [expr {$x1 - $join_region_width}] $site_width]
    set y1 [expr {$margin + [snap_down [expr {double([$box yMin]) / $dbu - $macro_halo - $margin}] $row_height]}]
    set y0 [expr {$y1 - $join_region_rows * $row_height}]
    set name "join_${lane}_$slice"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if {[string first "u_read_path.gen_join\[$lane\].gen_slice\[$slice\]." [string map {\\ {}} [$inst getName]]] == 0} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} { error "join region $name: no cells" }
    puts [format "join region %s: %d cells in %.2f %.2f %.2f %.2f" $name $count $x0 $y0 $x1 $y1]
  }
}

# Grid: rails on M1 and M2, M5 straps over the top's own rows and SRAMs,
# and the M8 and M9 mesh to the bumps, which reaches the partitions' M5
# supply pins by via stacks
proc power_grid {} {
  global supply_pin_layer bump_pitch lane_master sram_master lane_pitch
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

  # M8 straps are at the layer's widest (2 um) with the 1 um gap that wide
  # M8 wants. The first VDD strap is centred on the core edge, so that the
  # port strip under the partitions is crossed by a strap of each net.
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.0 -starts_with POWER -allow_out_of_core

  # Bump groups
  # M9 is no wider than 2 um either, so each net has four straps under
  # each bump pad rather than one.
  foreach shift {-6.6 -2.2 2.2 6.6} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch -offset [expr {10.0 + $shift}]
  }

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # Stacked vias through M6 and M7 keep the cut pitch that V6 spacing wants.
  # A cap on the rows keeps the M6 landing under the 0.64 um that M6 allows
  # across its direction, and gives V6 and V7 the same rows. Over the top's
  # own cells four rows serve, which leaves more of M6 and M7 to the router.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # A pair of M5 straps down the middle of each channel between partitions
  # feeds the rails of the channel's rows (see level_rows), and meets the M8
  # straps over it
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_pitch \
    -offset [channel_strap_offset 0.312] -number_of_straps 14

  # The partitions' grid keeps the top's grid 0.5 um from their north and
  # south edges, where their pins are, but not from their east and west
  # edges, which have none, so that the channel rows get their rails
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $lane_master -halo {0.0 0.5 0.0 0.5}
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

  # SRAM rails
  # Turned, the SRAM's M4 rails run north to south under the M8 straps, so
  # each rail meets the mesh by a via stack at every strap of its net. Each
  # SRAM draws about 8 mW at sign-off.
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -orient R90 -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid srams -layers {M4 M8} -cut_pitch {0.078 0.098} -max_rows 6
}

# V5 cuts of the SRAM stacks
# The stack's M5 landing is only the V4 cut's 24 nm, too narrow for a V5
# array, so the grid generator puts one V5 cut in each stack, about 60% of
# the stack's resistance at 11.8 ohm a cut. Each of those single cuts over an
# SRAM becomes a column of six at the stack's 98 nm pitch, on an M5 landing
# of 0.12 um, a width that M5 allows.
proc power_grid_cuts {} {
  global sram_master
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block sram_stack_v5_6x1]
  # The M6 landing is the stack's own (54 x 522 nm), so the two make one
  # rectangle; the M5 landing encloses the cuts by 11 nm at their ends.
  odb::dbBox_create $via [$tech findLayer M5] -60 -272 60 272
  odb::dbBox_create $via [$tech findLayer M6] -27 -261 27 261
  foreach row {-245 -147 -49 49 147 245} {
    odb::dbBox_create $via [$tech findLayer V5] -12 [expr {$row - 16}] 12 [expr {$row + 16}]
  }

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getBBox] }
  }
  set replaced 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      set singles {}
      foreach box [$wire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {![string match via5_6_*_1_1_* [[$box getBlockVia] getName]]} continue
        lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
        foreach sram $srams {
          if {$x > [$sram xMin] && $x < [$sram xMax] && $y > [$sram yMin] && $y < [$sram yMax]} {
            lappend singles [list $box $x $y]
            break
          }
        }
      }
      foreach single $singles {
        lassign $single box x y
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $via $x $y STRIPE
        incr replaced
      }
    }
  }
  puts "SRAM stacks: $replaced single V5 cuts became columns of six"
  if {$replaced == 0} { error "no single V5 cut found over an SRAM" }
  trim_channel_straps
}

# The channel straps serve only the channel rows, and over the strips they
# would run through the clock trunk's buffers, which stand at the lane
# pitch's boundaries just above the partitions. Each channel pair, with its
# via stacks, is cut back to the channel rows' height: a stack that reaches
# more than 0.1 um beyond them goes, as does the M8 stack at the band's top,
# whose M6 and M7 landings would stand under the trunk.
proc trim_channel_straps {} {
  global lane_master
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    if {[string match channel_* [$row getName]]} { lappend rows [$row getBBox] }
  }
  if {![llength $rows]} { error "no channel rows to trim the channel straps to" }
  set y0 [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]
  # The channels' x ranges
  set channels {}
  foreach box $rows {
    dict set channels [$box xMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  set clipped 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      # The shapes of the channel pairs, and the centres of the stacks that
      # reach beyond the rows by more than 0.1 um
      set shapes {}
      set strips {}
      set beyond {}
      foreach box [$wire getWires] {
        set inside 0
        foreach span [dict values $channels] {
          if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} continue
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] - [$box xMin] == 120} {
          lappend strips $box
          continue
        }
        lappend shapes $box
        if {[$box yMin] < $y0 - 100 || [$box yMax] > $y1 + 100} {
          dict set beyond [expr {[$box xMin] + [$box xMax]}],[expr {[$box yMin] + [$box yMax]}] 1
        }
      }
      # Every shape of such a stack goes
      set kept_y {}
      foreach box $shapes {
        if {[dict exists $beyond [expr {[$box xMin] + [$box xMax]}],[expr {[$box yMin] + [$box yMax]}]]} {
          odb::dbSBox_destroy $box
          incr removed
        } else {
          lappend kept_y [$box yMin] [$box yMax]
        }
      }
      foreach box $strips {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 bottom x1 top
        odb::dbSBox_destroy $box
        if {$top < $y0 || $bottom > $y1} {
          incr removed
          continue
        }
        set bottom [expr {max($bottom, [tcl::mathfunc::min {*}$kept_y])}]
        set top [expr {min($top, [tcl::mathfunc::max {*}$kept_y])}]
        odb::dbSBox_create $wire $layer $x0 $bottom $x1 $top STRIPE
        incr clipped
      }
    }
  }
  puts "channel straps: $clipped cut back to the channel rows, $removed shapes above and below them removed"
  if {$clipped != 14} { error "channel straps: $clipped straps cut back, 14 wanted" }
}

# Pins
# Each PHY pin stands on the south edge straight below the partition pin that
# it feeds. The capture port, the core clock and reset and the scan clock,
# which reaches the partitions through the core clock mux, take the north
# edge over the centre gap, and APB, scan data and test take the west edge.
proc place_level_pins {} {
  global block dbu die_width die_height centre_gap core_width margin_x pin_layer_horizontal pin_layer_vertical
  set south {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(rx_data|rx_rate|rclk|rst_n)_\d+} [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        lappend south [$bterm getName]
      }
    }
  }
  set centre_from [expr {$margin_x + ($core_width - $centre_gap) / 2}]
  set centre_to [expr {$centre_from + $centre_gap}]
  set north {}
  set west {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $south} continue
    if {[regexp {^(cap_|core_|scan_clk$)} $name]} {
      lappend north $name
    } else {
      lappend west $name
    }
  }
  set_io_pin_constraint -region top:$centre_from-$centre_to -pin_names $north
  set_io_pin_constraint -region left:* -pin_names $west
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

# Channel rows
# The tap insertion cuts the rows within the macro halo, which left no row at
# any row position across the partitions' band: 348 of the core's 485. Each
# channel between two partitions, 1.014 um wide, gets a row piece at each of
# those positions, one site clear of either partition, so that every row
# position of the core holds a row. The partitions' pins are all on their
# north and south edges, so no logic of the top belongs beside their east
# and west edges, and a cell in a channel would reach its pins only through
# the channel's few M2 and M3 tracks: a hard placement blockage between the
# end taps keeps each channel's logic and fill out. The tap insertion puts
# its end taps into each piece, and the rails of the pieces are fed by a pair
# of M5 straps down the middle of each channel (power_grid).
proc level_rows {} {
  global block dbu site_object lane_master tap_cell
  set site_step [$site_object getWidth]
  set row_step [$site_object getHeight]
  set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
  set core [$block getCoreArea]
  set orient [dict create]
  foreach row [$block getRows] {
    dict set orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  # Rows alternate in orientation from the core's bottom edge
  set known [lindex [dict keys $orient] 0]
  set known_index [expr {($known - [$core yMin]) / $row_step}]
  set known_orient [dict get $orient $known]
  set flipped [expr {$known_orient eq "R0" ? "MX" : "R0"}]

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes [$inst getBBox] }
  }
  set lanes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $lanes]

  set pieces 0
  set channel_y [dict create]
  for {set y [$core yMin]} {$y + $row_step <= [$core yMax]} {incr y $row_step} {
    if {[dict exists $orient $y]} continue
    set index [expr {($y - [$core yMin]) / $row_step}]
    set row_orient [expr {($index - $known_index) % 2 ? $flipped : $known_orient}]
    for {set i 0} {$i < [llength $lanes] - 1} {incr i} {
      set first [expr {int(ceil(double([[lindex $lanes $i] xMax] - [$core xMin]) / $site_step)) + 1}]
      set end [expr {int(floor(double([[lindex $lanes [expr {$i + 1}]] xMin] - [$core xMin]) / $site_step)) - 1}]
      set x [expr {[$core xMin] + $first * $site_step}]
      odb::dbRow_create $block channel_${i}_$index $site_object $x $y $row_orient HORIZONTAL [expr {$end - $first}] $site_step
      dict lappend channel_y $i [list $x [expr {[$core xMin] + $end * $site_step}] $y]
      incr pieces
    }
  }
  foreach i [dict keys $channel_y] {
    set spans [dict get $channel_y $i]
    lassign [lindex $spans 0] x0 x1
    set ys [lmap span $spans { lindex $span 2 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $row_step}]
    create_blockage -region [list [expr {double($x0 + $tap_width) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1 - $tap_width) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  puts [format "channel rows: %d pieces in %d channels" $pieces [dict size $channel_y]]
}

# Offset from the core's west edge of the channel straps, a set of the given
# width centred in the first channel
proc channel_strap_offset {set_width} {
  global block lane_master dbu
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes [$inst getBBox] }
  }
  set lanes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $lanes]
  set centre [expr {([[lindex $lanes 0] xMax] + [[lindex $lanes 1] xMin]) / 2.0}]
  expr {($centre - [[$block getCoreArea] xMin]) / $dbu - $set_width / 2.0}
}
