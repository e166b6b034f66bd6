# Scan stitch by location

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The net where a clock tree starts: behind buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return $net
    }
    set next [$input getNet]
    if {$next eq "NULL"} { return $net }
    set net $next
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc bus_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# Chain ends: scan inputs that nothing reads and scan outputs that a tie
# cell drives, directly or through a buffer. Lanes' own chains are skipped.
proc free_scan_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend found $bterm }
  }
  return [lsort -command {apply {{a b} {expr {[bus_index [$a getName]] - [bus_index [$b getName]]}}}} $found]
}

proc free_scan_outputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
      lappend found [list $bterm NULL]
      continue
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      lappend found [list $bterm $driver]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set source [[$inst findITerm A] getNet]
      set tie [expr {$source eq "NULL" ? "NULL" : [driver_of $source]}]
      if {$source eq "NULL" || ($tie ne "NULL" && [is_tie [$tie getInst]])} {
        lappend found [list $bterm [$inst findITerm A]]
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[bus_index [[lindex $a 0] getName]] - [bus_index [[lindex $b 0] getName]]}}}} $found]
}

proc connect_to {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The scan flops are ordered by clock tree and then in a serpentine over
# bands of rows, and cut into chains of equal length. A chain that passes
# from one tree to the next gets a lockup latch there.
proc stitch_scan_chains {block chain_count band_height} {
  set db [$block getDataBase]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]

  # Scan flops by clock tree
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $root [list $row $key $inst]
  }
  set order {}
  foreach root [lsort [dict keys $domains]] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] {
      lappend order [list $root [lindex $item 2]]
    }
  }

  set inputs [free_scan_inputs $block]
  set outputs [free_scan_outputs $block]
  if {[llength $inputs] != $chain_count || [llength $outputs] != $chain_count} {
    error "scan stitch: [llength $inputs] free scan inputs and [llength $outputs] free scan outputs, $chain_count chains wanted"
  }

  set total [llength $order]
  set report {}
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set in_bterm [lindex $inputs $chain]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_in"]
      $in_bterm connect $net
    }
    set previous_root ""
    set previous_clock "NULL"
    set previous_inst "NULL"
    for {set i $first} {$i <= $last} {incr i} {
      lassign [lindex $order $i] root inst
      if {$previous_root ne "" && $root ne $previous_root} {
        # Lockup latch on the launching tree, open while its clock is low
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${chain}_$lockups"]
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
      connect_to [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
      set previous_inst $inst
    }
    lassign [lindex $outputs $chain] out_bterm out_pin
    if {$out_pin eq "NULL"} {
      set old [$out_bterm getNet]
      if {$old ne "NULL"} { $out_bterm disconnect }
      $out_bterm connect $net
    } else {
      connect_to $out_pin $net
    }
    lappend report [list [$in_bterm getName] [$out_bterm getName] [expr {$last - $first + 1}]]
  }

  # Tie cells that no longer drive anything
  foreach inst [$block getInsts] {
    if {![is_tie $inst]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
  }

  puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches, [dict size $domains] clock trees"
  return $report
}
