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

# The input of the last gate with more than one input on a path's data part,
# counted back from its end through buffers and inverters, or the end
# itself, with the cell whose place a new buffer takes
proc crossing_branch_pin {path_end} {
  set pins [[$path_end path] pins]
  set start_cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  set end [lindex $pins 0]
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $start_cell} break
    if {[get_property $pin direction] ne "input"} continue
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} { return [list $pin $cell] }
  }
  return [list $end [get_cells -of_objects [lindex $pins 1]]]
}

# Delays each crossing from the APB registers into the given data pins that
# has less hold slack at the fast corner than the target. The tree stage
# estimates the new wires; the ECO times them as wireless on its extraction.
proc delay_crossing_branches {apb_clock_pins data_pins slack_target buffer_cell {estimate 1} {prefix hold_crossing}} {
  set step 10.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set ends 0
  set path_ends [find_timing_paths -path_delay min -corner fast -from $apb_clock_pins -to $data_pins \
    -slack_max $slack_target -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set end [get_property $path_end endpoint]
    incr ends
    for {set round 0} {$round < 3} {incr round} {
      set path_end [lindex [find_timing_paths -path_delay min -corner fast -from $apb_clock_pins \
        -to $end] 0]
      if {$path_end eq ""} break
      set slack [get_property $path_end slack]
      if {$slack >= $slack_target} break
      lassign [crossing_branch_pin $path_end] pin cell
      set pin [get_full_name $pin]
      set box [[$block findInst [get_full_name $cell]] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      set count [expr {max(1, int(ceil(($slack_target - $slack) / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        set number [incr ::crossing_hold_buffers]
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
          -buffer_name ${prefix}_$number -net_name ${prefix}_${number}_net
      }
      incr added $count
      if {$estimate} { estimate_parasitics -placement }
    }
  }
  puts "crossing hold: $added buffers at $ends ends behind APB registers"
  return $added
}
set crossing_hold_buffers 0
