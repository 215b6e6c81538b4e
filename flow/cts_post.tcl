# MACRO CLOCK PINS
# Each pin that was held back goes to the nearest net that the tree drives
# into registers.
set block [ord::get_db_block]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set leaf_nets [[$inst findITerm CLK] getNet] 1
  }
}
set leaf_nets [dict keys $leaf_nets]

foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaf_nets {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $leaf
      }
    }
  }
  $iterm connect $nearest
}

source $::env(RAST_FLOW_DIR)/scan_restitch.tcl

# TIMING WITH THE BUILT TREE
set ::clock_tree_built 1
source $::env(RAST_SDC)
estimate_parasitics -placement
report_clock_skew

# Hold is repaired once, on global-route parasitics, so that the padding
# follows wires that the route keeps.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
