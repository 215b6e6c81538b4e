set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc data_order {a b} {
  set key_a [list $a 0]
  set key_b [list $b 0]
  regexp {^(.*)\[([0-9]+)\]$} $a -> base index
  if {[info exists base]} {
    set key_a [list $base $index]
  }
  unset -nocomplain base
  regexp {^(.*)\[([0-9]+)\]$} $b -> base index
  if {[info exists base]} {
    set key_b [list $base $index]
  }
  set order [string compare [lindex $key_a 0] [lindex $key_b 0]]
  if {$order != 0} {
    return $order
  }
  return [expr {[lindex $key_a 1] - [lindex $key_b 1]}]
}

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Pins are spread evenly from first to last in the given order, each on a
# track of its layer, so that the order along the edge is the data order.
proc place_row {names layer_name edge first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set offset [expr {double([$layer getOffset]) / $dbu}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set step [expr {max(2, floor($step / $pitch)) * $pitch}]
  set start [expr {($first + $last - $step * ($count - 1)) / 2}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# WEST EDGE
# The primitive bus crosses the first input queue column on M6, above the
# macros' M4 obstruction.
set west [concat [ports prim_valid prim_ready] [lsort -command data_order [ports prim_data*]]]
place_row $west M6 west [expr {$core_lly + 1}] [expr {$core_ury - 1}]

# EAST EDGE
set east [concat [ports tile_valid tile_ready] [lsort -command data_order [ports tile_data*]]]
place_row $east M4 east [expr {$core_lly + 1}] [expr {$core_ury - 1}]

# SOUTH EDGE
# APB, clock, reset and scan sit together west of the south setup queue
# macro, centred near x = 80 um.
set south [concat \
  [ports apb_clk apb_rst_n apb_psel apb_penable apb_pwrite] \
  [lsort -command data_order [ports apb_paddr* apb_pwdata*]] \
  [lsort -command data_order [ports apb_prdata*]] \
  [ports apb_pready apb_pslverr] \
  [ports clk rst_n scan_en] \
  [lsort -command data_order [ports scan_in* scan_out*]]]
set sq_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set sq_west [expr {min($sq_west, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set south_pitch [expr {6 * double([[$tech findLayer M5] getPitch]) / $dbu}]
set south_span [expr {$south_pitch * ([llength $south] - 1)}]
set south_centre [expr {min(80.0, $sq_west - 4 - $south_span / 2)}]
place_row $south M5 south [expr {$south_centre - $south_span / 2}] [expr {$south_centre + $south_span / 2}]

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 920 "ports without a pin: [lrange $unplaced 0 9]"
}
