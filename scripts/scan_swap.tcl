# Scan flop swap

# The SDFH flop of the same strength and threshold voltage. It has only QN,
# like the flops that it replaces, so the chains invert at every flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> strength vt]} {
    return SDFHx${strength}_ASAP7_75t_$vt
  }
  return ""
}

# A synchronizer's first stage stays a plain flop so that no chain starts,
# passes or ends on it.
proc scan_excluded {inst_name} {
  return [string match {*first_stage*} $inst_name]
}

proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
      lappend found [list $inst $twin]
    }
  }
  return $found
}

# Area that the swap will add, for sizing the floorplan ahead of it
proc scan_area_growth {block} {
  set db [$block getDataBase]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set growth 0.0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin
    set old [$inst getMaster]
    set new [$db findMaster $twin]
    set growth [expr {$growth + ([$new getWidth] * [$new getHeight] - [$old getWidth] * [$old getHeight]) / $dbu / $dbu}]
  }
  return $growth
}

proc swap_scan_flops {block} {
  set db [$block getDataBase]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr count
  }
  puts "scan swap: $count flops"
  return $count
}
