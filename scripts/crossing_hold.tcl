# Hold delay on the launching branch of the APB-to-core crossings

# In shift mode the APB tree clocks its registers about 90 ps before the
# core trunk's at the fast corner, so every path from an APB register into a
# core register needs that much delay. Hold repair puts it on the net at the
# capture register's data input. At the core settings registers that net also
# carries the core reset, the longest path into them, and 13 hold buffers
# there took it to -26.1 ps of setup (route_34_tile). Here the delay goes
# ahead of the last gate before the data input, on the input that the
# crossing enters, so the reset keeps its time. Ends with no such gate get
# their delay at the data input, as repair would give it.

# The input of the last gate with more than one input on a path, counted
# back from its end through buffers and inverters, or the end itself
proc crossing_branch_pin {path} {
  set pins [$path pins]
  set end [lindex $pins 0]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} { return $pin }
  }
  return $end
}

proc delay_crossing_branches {apb_clock_pins core_data_pins slack_target buffer_cell} {
  set step 10.0
  set block [ord::get_db_block]
  set added 0
  set ends 0
  set path_ends [find_timing_paths -path_delay min -corner fast -from $apb_clock_pins -to $core_data_pins \
    -slack_max $slack_target -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    incr ends
    for {set round 0} {$round < 3} {incr round} {
      set path_end [lindex [find_timing_paths -path_delay min -corner fast -from $apb_clock_pins \
        -to [get_pins $end]] 0]
      if {$path_end eq ""} break
      set slack [get_property $path_end slack]
      if {$slack >= $slack_target} break
      set pin [get_full_name [crossing_branch_pin [$path_end path]]]
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      set count [expr {max(1, int(ceil(($slack_target - $slack) / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        set number [incr ::crossing_hold_buffers]
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
          -buffer_name hold_crossing_$number -net_name hold_crossing_${number}_net
      }
      incr added $count
      estimate_parasitics -placement
    }
  }
  puts "crossing hold: $added buffers at $ends ends behind APB registers"
  return $added
}
set crossing_hold_buffers 0
