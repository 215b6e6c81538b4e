source $::env(RAST_FLOW_DIR)/eco_common.tcl

eco_load $::env(ECO_PREVIOUS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set release [read_release_cells $::env(ECO_RELEASE_CELLS)]
set added [added_cells $release]

# Pin positions of a cell's neighbours on its nets, placed cells only
proc neighbour_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lappend points [dict get $placed $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}

# FIRST PLACES
# Each new cell starts at the centre of the pins it connects to. Cells that see
# only other new cells follow in later rounds, ten rounds in all.
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set round 0} {$round < 10} {incr round} {
  set moves [dict create]
  foreach inst $added {
    set points [neighbour_points $inst $placed]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set moves $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  dict for {inst point} $moves {
    dict set placed $inst $point
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} {
    utl::error FLW 960 "new cell [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# TAP BUFFERS
# A release register whose output now also runs to distant new cells gets a
# buffer beside it for them, so that the long new wire does not load the
# register's own paths.
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set tap_distance [expr {15.0 * [$block getDbUnitsPerMicron]}]
set taps 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [eco_driven $net $release]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "SDFH*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] source_x source_y
    set far {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[dict exists $release [$load_inst getName]] || $load eq $driver} {
        continue
      }
      lassign [$load_inst getLocation] x y
      if {abs($x - $source_x) + abs($y - $source_y) > $tap_distance} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set name "eco1_tap_[incr taps]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $tap_net
    foreach load $far {
      reconnect $load $tap_net
    }
    $buffer setLocation $source_x $source_y
    $buffer setPlacementStatus PLACED
  }
}
global_connect

# LEGAL PLACES
lock_release_cells $release
detailed_placement
unlock_release_cells

# REPEATERS
# The release's nets and cells are held, so that the repair buffers only the
# new wires.
estimate_parasitics -placement
hold_release_logic $release
repair_design -max_wire_length 60
free_release_logic
global_connect
lock_release_cells $release
detailed_placement
unlock_release_cells
check_placement

set added [added_cells $release]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      drop_wire $net
    }
  }
}
puts "ECO place: [llength $added] cells added in all, $taps tap buffers"
write_db $::env(ECO_STAGE_ODB)
