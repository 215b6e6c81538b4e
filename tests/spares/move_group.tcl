# The group that alone serves the most control cells moves 40 um away from
# them, east or west, whichever stays in the core.
set control_distance [make_setting $::env(FLOW_CONFIG) RAST_SPARE_CONTROL_DISTANCE]
set patterns [make_setting $::env(FLOW_CONFIG) RAST_SPARE_CONTROL]
set control {}
set sum_x 0.0
foreach cell [logic_cells] {
  foreach pattern $patterns {
    if {[string match $pattern [lindex $cell 0]]} {
      lappend control $cell
      set sum_x [expr {$sum_x + [lindex $cell 1]}]
      break
    }
  }
}
set group [most_sole [sole_cover $control $control_distance]]
lassign [group_centre $group] x y
set step [expr {$x >= $sum_x / [llength $control] ? 40.0 : -40.0}]
if {$x + $step < $core_x0 + 3 || $x + $step > $core_x1 - 3} {
  set step [expr {-$step}]
}
set shift [expr {round($step * $dbu)}]
foreach inst [group_members $group] {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$left + $shift}] $bottom
  $inst setPlacementStatus $status
}
puts [format "fault: group %s moved %+.0f um from (%.1f, %.1f)" $group $step $x $y]
