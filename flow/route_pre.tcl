# ROUTING LAYERS
# Signals stay on M2 to M7, and clocks start on M4 above the local wiring.
set_routing_layers -signal M2-M7 -clock M4-M7

# CAPACITY
# M2 carries the cells' pins and is kept a little freer than the upper layers.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25

# MACRO PIN EDGES
# A level that sets RAST_PIN_EDGE_KEEPOUT keeps M5 free over that width (um)
# outside every macro's pin edge. Through-routes and their vias on the M5
# tracks beside the register files' pins (0.144 um apart on M4) left knots
# that no further router round cleared (r34), and the pins are meant to be
# reached along M4 from the channel.
if {[info exists ::env(RAST_PIN_EDGE_KEEPOUT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($::env(RAST_PIN_EDGE_KEEPOUT) * $dbu)}]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_west [$box xMax]
    set pins_east [$box xMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_west [expr {min($pins_west, [$pin xMin])}]
      set pins_east [expr {max($pins_east, [$pin xMax])}]
    }
    if {$pins_west - [$box xMin] <= [$box xMax] - $pins_east} {
      set x_low [expr {[$box xMin] - $width}]
      set x_high [$box xMin]
    } else {
      set x_low [$box xMax]
      set x_high [expr {[$box xMax] + $width}]
    }
    odb::dbObstruction_create $block $layer $x_low [$box yMin] $x_high [$box yMax]
    incr strips
  }
  puts "route_pre: M5 kept free [expr {double($width) / $dbu}] um beside the pin edges of $strips macros"
}
