# SRAM clock pins on taps of their own
#
# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs well before the registers that feed and read them. Their clock pins
# therefore leave the clock net before the tree is built. Each lane's SRAMs
# then take two taps of the core trunk's leaf over their partition, one for
# the read clocks and one for the write clocks, which are delayed to their
# schedule. An SRAM clock hung on a register tree instead loaded that tree,
# and its registers came out up to 130 ps late after the tree was balanced.

proc sram_clock_pins {} {
  global sram_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach name {rclk wclk} {
      lappend pins [$inst findITerm $name]
    }
  }
  return $pins
}

proc detach_sram_clocks {} {
  global sram_clock_root
  set sram_clock_root ""
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net" }
    if {$sram_clock_root eq ""} {
      set sram_clock_root [$net getName]
    } elseif {[$net getName] ne $sram_clock_root} {
      error "SRAM clock pins on two nets: $sram_clock_root and [$net getName]"
    }
    $iterm disconnect
  }
  puts "SRAM clock pins detached from $sram_clock_root"
}

# Driver instance of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return "NULL"
}

# Joins each SRAM's read and write clock pins to its lane's two taps, then
# delays each tap until its pins' mean arrival meets the schedule: the
# registers' reference, less the lead for the write clocks.
proc connect_sram_taps {write_lead} {
  global sram_tap_nets sram_master
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {gen_lane\\?\[([0-9])\\?\]} [$inst getName] -> lane]} {
      error "SRAM [$inst getName] has no lane in its name"
    }
    foreach pin {rclk wclk} kind {read write} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect [dict get $sram_tap_nets $lane $kind]
    }
  }
  estimate_parasitics -placement
  # The ECO can delay a tap but not advance it, so the tree stage, which
  # balances early, never delays a tap past its target: one delay buffer
  # that ended 11.5 ps past it left lane 4's write tap 17 ps late after
  # routing, and one SRAM 15.9 ps past its intent (route_39_tile).
  balance_sram_taps 3_cts_trunk.txt $write_lead 0.0 0.0
}

# Delays each SRAM tap until its pins' mean arrival meets the schedule. A
# write tap whose pins lie no more than write_early ps early is left as it
# is: each ps that it comes later costs hold on its four SRAMs' write
# inputs, while a later read tap costs none. With late_limit, no tap is
# delayed more than that past its target.
proc balance_sram_taps {report write_lead {write_early 0.0} {late_limit ""}} {
  global sram_tap_nets trunk_reference reports_dir
  set out [open $reports_dir/$report a]
  puts $out [format "\n%-44s %9s %9s %9s %6s" "SRAM clock tap" target_ps before_ps after_ps delays]
  dict for {lane kinds} $sram_tap_nets {
    dict for {kind net} $kinds {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      if {[llength $pins] != 4} { error "[$net getName] drives [llength $pins] SRAM clock pins, not 4" }
      set target [expr {$trunk_reference - ($kind eq "write" ? $write_lead : 0.0)}]
      set tap [net_driver $net]
      set before [mean_arrival $pins]
      if {$kind eq "write" && $before ne "" && $target - $before <= $write_early} {
        puts $out [format "%-44s %9.1f %9.1f %9.1f %6d" [$tap getName] $target $before $before 0]
        continue
      }
      set limit [expr {$late_limit eq "" ? "" : $target + $late_limit}]
      lassign [delay_to $tap A $pins $target $limit] added after
      puts $out [format "%-44s %9.1f %9.1f %9.1f %6d" [$tap getName] $target $before $after $added]
    }
  }
  close $out
}
