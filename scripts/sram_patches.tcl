# Minimum-area patches on the SRAMs' signal pins, drawn before detailed
# routing
#
# Each turned SRAM has its 210 signal pins along its south edge as 24 nm
# squares on M4, 144 nm apart. The router reaches a pin from M5, and the
# pin's M4 shape then needs a patch to the layer's minimum area (0.002 um2,
# 84 nm at the 24 nm width), with 40 nm of end-to-end space to the next
# pin's shape. The router chose each patch's side on its own, so a pin
# between two neighbours whose patches reached towards it found 155 nm
# where it needed 164, and no later call could undo that: the release 1.1
# rebuild left 95 minimum-area markers on M4 at SRAM pins after three calls
# and 80 after the first ECO round. Here every pin of every SRAM gets a
# patch before the router starts, laid west to east, each one as far west
# as its pin and the previous patch allow, so every pin has one and every
# gap is at least the end-of-line space. A patch is special wiring of the
# pin's own net, which the router keeps and routes to, and which the DEF and
# GDS carry. On that rebuild's global route, detailed routing then ended
# with no violation after eight iterations.

proc sram_pin_patches {block master_name layer_name end_space} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  # The layer's minimum area, in database units squared
  set min_area [$layer getArea]
  set width [$layer getWidth]
  set length [expr {int(ceil(double($min_area) / $width / 4.0)) * 4}]
  if {$length <= $width || $length >= 10 * $width} {
    error "sram patches: a length of $length from a minimum area of $min_area and a width of $width"
  }
  set space [expr {round($end_space * $dbu)}]
  set made 0
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr srams
    set edge [[$inst getBBox] yMin]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      if {[$box yMin] != $edge || [$box dy] != $width} {
        error "sram patches: [$inst getName]/[[$iterm getMTerm] getName] is no $width wide pin on the south edge"
      }
      lappend pins [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $net]
    }
    set last ""
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x0 x1 y0 y1 net
      set start [expr {$x1 - $length}]
      if {$last ne "" && $last + $space > $start} { set start [expr {$last + $space}] }
      if {$start > $x0} {
        error "sram patches: [$inst getName]: no room for a patch on the pin at x = [expr {double($x0) / $dbu}] um"
      }
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $layer $start $y0 [expr {$start + $length}] $y1 NONE
      set last [expr {$start + $length}]
      incr made
    }
  }
  if {$srams == 0 || $made == 0} {
    error "sram patches: no pin of $master_name found"
  }
  puts "sram patches: $made pins of $srams SRAMs, [expr {double($length) / $dbu}] um long on $layer_name"
}

# Takes up the patches that sram_pin_patches drew, so that they can be drawn
# again on the pins' present nets: a repair that buffers an SRAM's input
# moves the pin to a new net, and the old net's patch would then short it.
# A patch is known by its form: one box on the layer, of the layer's width,
# lying on an SRAM's south edge.
proc sram_pin_patches_clear {block master_name layer_name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set edges [[$inst getBBox] yMin] 1
    }
  }
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      set boxes [$wire getWires]
      if {[llength $boxes] != 1} continue
      set box [lindex $boxes 0]
      if {[$box getTechLayer] ne $layer || [$box getDY] != $width
          || ![dict exists $edges [$box yMin]]} continue
      odb::dbSWire_destroy $wire
      incr taken
    }
  }
  if {$taken == 0} {
    error "sram patches: no patch found to take up"
  }
  puts "sram patches: $taken taken up"
}

# Keep-outs for other nets' M4 beside the patches, held only while the
# router runs
#
# The router does not check its rules against wiring that a script drew,
# so it laid other nets' wire ends and corners on M4 closer to the patches
# than the layer's end-of-line keep-out, end-of-line spacing and corner
# spacing allow: the sign-off's routing check found 12 such faults at six
# patches of route_27_tile, where the router had reported none. Two kinds
# of them: a wire of another net on the pins' own track, in a gap between
# pin groups, whose via ended 20 nm short of a patch; and a wire on the
# track just south of the SRAM's edge that ended diagonally next to a
# patch's corner. While the router runs, routing blockages on M4 therefore
# cover, for each SRAM, the pins' track wherever it lies more than 70 nm
# from a patch (end-of-line space and keep-out, 40 and 25 nm, with room for
# the pin's own via to overhang its patch by 40 nm and keep 24 nm to the
# blockage), and the track south of the edge along the whole row of
# patches, 100 nm beyond its ends. No other net's M4 can then end near a
# patch; wires in the blockages' reach run on the other tracks. The
# blockages are taken out again before the database is written.
proc sram_pin_keepouts_add {block master_name layer_name} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  set margin [expr {round(0.070 * $dbu)}]
  set reach [expr {round(0.100 * $dbu)}]
  # The patches by SRAM edge: each SRAM's box and its patches' x ranges
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set patches [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      set boxes [$wire getWires]
      if {[llength $boxes] != 1} continue
      set box [lindex $boxes 0]
      if {[$box getTechLayer] ne $layer || [$box getDY] != $width} continue
      foreach sram $srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {[$box yMin] == $sy0 && [$box xMin] >= $sx0 && [$box xMax] <= $sx1} {
          dict lappend patches $sram [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[dict size $patches] != [llength $srams] || [llength $srams] == 0} {
    error "sram keep-outs: patches found on [dict size $patches] of [llength $srams] SRAMs"
  }
  set made {}
  dict for {sram list} $patches {
    lassign $sram sx0 sy0 sx1 sy1
    set list [lsort -integer -index 0 $list]
    # The pins' own track, between the patches
    set from $sx0
    foreach patch $list {
      lassign $patch px0 px1
      set x0 $from
      set x1 [expr {$px0 - $margin}]
      if {$x1 - $x0 >= $width} {
        lappend made [odb::dbObstruction_create $block $layer $x0 $sy0 $x1 [expr {$sy0 + $width}]]
      }
      set from [expr {$px1 + $margin}]
    }
    if {$sx1 - $from >= $width} {
      lappend made [odb::dbObstruction_create $block $layer $from $sy0 $sx1 [expr {$sy0 + $width}]]
    }
    # The track south of the edge
    set first [lindex $list 0 0]
    set last [lindex $list end 1]
    lappend made [odb::dbObstruction_create $block $layer [expr {$first - $reach}] [expr {$sy0 - $pitch}] \
      [expr {$last + $reach}] [expr {$sy0 - $pitch + $width}]]
  }
  puts "sram keep-outs: [llength $made] routing blockages on $layer_name at [dict size $patches] SRAMs"
  return $made
}

proc sram_pin_keepouts_remove {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "sram keep-outs: [llength $obstructions] routing blockages taken out"
}
