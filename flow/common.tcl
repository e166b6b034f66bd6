# Shared by the stage scripts

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

proc cell_libraries {tag} {
  global platform_dir vt_list
  set files {}
  foreach vt $vt_list {
    lappend files [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
  }
  return $files
}

# The SRAM's abstract with its M4 rails held back from the pins, which
# scripts/sram_abstract.py writes beside the levels' results
proc sram_abstract {} {
  global sram_master
  set file [file dirname $::env(RESULTS_DIR)]/sram/$sram_master.lef
  if {![file exists $file]} { error "$file is missing: make sram-abstract" }
  return $file
}

# LEF and Liberty of both corners; the tile adds the SRAM and the lane views
proc read_libraries {} {
  global platform_dir vt_list level slow_tag fast_tag sram_master lane_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "hunter_tile"} {
    read_lef [sram_abstract]
    read_lef [file dirname $::env(RESULTS_DIR)]/$lane_master/views/$lane_master.lef
  }

  define_corners slow fast
  foreach {corner tag} [list slow $slow_tag fast $fast_tag] {
    foreach file [cell_libraries $tag] {
      read_liberty -corner $corner $file
    }
    if {$level eq "hunter_tile"} {
      # The SRAM has one typical view, which both corners take with the
      # derate that the constraints put on it.
      read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
      read_liberty -corner $corner [file dirname $::env(RESULTS_DIR)]/$lane_master/views/${lane_master}_$corner.lib
    }
  }
}

proc read_constraints {} {
  global level platform_dir
  read_sdc constraints/$level.func.sdc
  source $platform_dir/setRC.tcl
  if {[info exists ::signal_wire_rc]} {
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  }
  set_dont_use $::dont_use
}

proc load_stage {db_file} {
  read_libraries
  read_db $db_file
  read_constraints
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

# Worst and total slack per path group, setup at the slow corner and hold at
# the fast one, each with the constraints' derates and uncertainty
proc report_stage_timing {stage} {
  global reports_dir
  set out [open $reports_dir/${stage}_timing.txt w]
  puts $out [format "%-6s %-24s %-6s %12s %12s %8s" check group corner wns_ps tns_ps failing]
  foreach {side check corner} {max setup slow min hold fast} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
    }
    set group ""
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach line [split $text "\n"] {
      if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
        dict set worst $group 1e9
        dict set total $group 0.0
        dict set count $group 0
      } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {$slack < [dict get $worst $group]} { dict set worst $group $slack }
        if {$slack < 0} {
          dict set total $group [expr {[dict get $total $group] + $slack}]
          dict incr count $group
        }
      }
    }
    foreach group [lsort [dict keys $worst]] {
      puts $out [format "%-6s %-24s %-6s %12.1f %12.1f %8d" $check $group $corner \
        [dict get $worst $group] [dict get $total $group] [dict get $count $group]]
    }
  }
  close $out
  puts "timing report: $reports_dir/${stage}_timing.txt"
}

# The partition pin that writes an SRAM: the first write data bit that comes
# from a partition's record port through buffers alone, since the top
# rewrites some header fields on their way
proc sram_writer {inst} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set net [[$inst findITerm "wdata_in\[$bit\]"] getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} { return $driver }
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return "NULL"
}

proc report_stage_area {stage} {
  global reports_dir
  with_output_to_variable text { report_design_area }
  set out [open $reports_dir/${stage}_area.txt w]
  puts $out [string trim $text]
  close $out
}
