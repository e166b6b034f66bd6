# Bad floorplan for the floorplan check of the tile: one buffer moved into
# the channel between the first two partitions, beside their east and west
# edges, where only the channel rows' end taps may stand.
set block [ord::get_db_block]
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "hunter_lane" ? $inst : [continue]} }]]
set gap_x [expr {([[[lindex $lanes 0] getBBox] xMax] + [[[lindex $lanes 1] getBBox] xMin]) / 2 - 108}]
set gap_y [expr {([[[lindex $lanes 0] getBBox] yMin] + [[[lindex $lanes 0] getBBox] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $gap_x [expr {$gap_y - $gap_y % 270}]
    break
  }
}
