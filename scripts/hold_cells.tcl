# Hold cells against the budget of 8% of cell area

# Hold repair names every cell that it adds hold*, and the count covers the
# cells of all repairs so far. Taps, fillers and decaps are not cell area.
proc report_hold_cells {stage} {
  global reports_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $reports_dir/${stage}_hold_cells.txt w]
  puts $out [format "hold cells %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $out
}
