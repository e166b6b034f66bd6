# Lane partition floorplan

# Outline
# The width follows the PHY's lane pitch less the channel to the next lane,
# and the height is the row count that gives the target utilization after
# placement.
set margin [snap_up $core_margin $row_height]
set margin_x [snap_up $margin $site_width]
set core_width [snap_down [expr {$lane_pitch - $lane_channel - 2 * $margin_x}] $site_width]
set core_height [expr {$core_rows * $row_height}]
puts [format "utilization at the estimated placed area: %.1f%%" [expr {100.0 * $placed_area / $core_width / $core_height}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 with scan" \
  $die_width $die_height $core_width $core_height $cell_area]

# Grid: rails on M1 and M2, straps and supply pins on M5
proc power_grid {} {
  global supply_pin_layer
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pin tracks of a layer between two x positions, clear of the supply straps
proc free_pin_tracks {layer_name x_from x_to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend blocked [list [expr {[$wire xMin] - 2 * [$layer getSpacing]}] [expr {[$wire xMax] + 2 * [$layer getSpacing]}]]
        }
      }
    }
  }
  set free {}
  foreach x [$grid getGridX] {
    if {$x < $x_from * $dbu || $x > $x_to * $dbu} continue
    set clear 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
  }
  return $free
}

# Pins of a bus in order along one edge, spread evenly over the free tracks
proc place_ordered_pins {pins edge x_from x_to} {
  global pin_layer_vertical die_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [free_pin_tracks $pin_layer_vertical $x_from $x_to]
  set count [llength $pins]
  if {[llength $tracks] < 2 * $count} {
    error "$count pins do not fit between $x_from and $x_to um on the $edge edge"
  }
  set y [expr {$edge eq "bottom" ? 0.0 : $die_height}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {[lindex $tracks [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
    place_pin -pin_name [lindex $pins $i] -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
  }
}

# Pins
# The PHY pins sit on the south edge in bit order with the lane clock in
# their middle. Everything towards the top enters from the north, the record
# port in bit order so that each slice lies under its SRAM.
proc place_level_pins {} {
  global die_width pin_layer_horizontal pin_layer_vertical
  set phy [concat [bus_bits lane_rx_data 0 19] lane_rclk lane_rst_n [bus_bits lane_rx_data 20 39] [bus_bits lane_rx_rate 0 1]]
  place_ordered_pins $phy bottom 1 [expr {$die_width - 1}]
  place_ordered_pins [bus_bits rec_data 0 255] top 1 [expr {$die_width - 1}]
  set north {}
  set time_base {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match time_gray* $name]} {
      lappend time_base $name
    } elseif {$name ni $phy && ![string match rec_data* $name]} {
      lappend north $name
    }
  }
  set_io_pin_constraint -region top:* -pin_names $north

  # The Gray time base comes from the tile's centre to every lane within
  # 400 ps, so its pins take the middle of the edge, which is as near the
  # centre for lane 0 as for lane 7.
  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -region top:[expr {$middle - 12}]-[expr {$middle + 12}] -pin_names $time_base
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1
}
