source $::env(RAST_FLOW_DIR)/scan_map.tcl
source $::env(RAST_FLOW_DIR)/scan_common.tcl

# LOADING
# Both corners are read, so that setup is repaired at SS and hold at FF in
# one session, as the release flow did.
proc eco_load {database} {
  define_corners slow fast
  foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
  }
  read_db $database
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(RAST_FLOW_DIR)/route_pre.tcl
}

# RELEASE CELLS
# The patch step lists every cell of the release database with its master and
# place. Later steps and the report tell the cells that the ECO added from it.
proc write_release_cells {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
  }
  close $out
}

proc read_release_cells {path} {
  set cells [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  return $cells
}

proc added_cells {release} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $release [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# LOCKS
# Every release cell is locked while the detailed placer runs, so that only the
# ECO's cells move, and gets its own status back afterwards.
proc lock_release_cells {release} {
  set ::held_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set ::held_status $inst 1
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release_cells {} {
  foreach inst [dict keys $::held_status] {
    $inst setPlacementStatus PLACED
  }
}

# Repairs may size or buffer only what the ECO added, and the release nets
# that now reach a new pin, so that hold repair can pad a new scan link that
# starts on a release net.
proc hold_release_logic {release} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $release [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![eco_net $net $release]} {
      $net setDoNotTouch 1
    }
  }
}

proc free_release_logic {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

# A net is driven by the ECO when an added cell drives it.
proc eco_driven {net release} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && ![dict exists $release [[$driver getInst] getName]]}]
}

# A net belongs to the ECO when an added cell drives it or loads it.
proc eco_net {net release} {
  foreach iterm [$net getITerms] {
    if {![dict exists $release [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# WIRES
# A net whose pins change loses its wire and guides here, and the routing
# step routes every net left without wire.
proc drop_wire {net} {
  if {$net eq "NULL"} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    drop_wire $old
    $iterm disconnect
  }
  drop_wire $net
  $iterm connect $net
}

# CLOCK PATHS
# Cells from a flop's clock pin back to the port, nearest first
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return $path
}

proc gated {path} {
  foreach inst $path {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# NEW FLOPS
proc new_registers {} {
  set names {}
  foreach entry $::eco_registers {
    lassign $entry name status master data_net output_net clock
    if {$status eq "new"} {
      dict set names $name $clock
    }
  }
  return $names
}

# CLOCK REPORT
# For each new flop: the cells from its clock pin to the root, its insertion
# delay at the slow corner, and where it falls among the arrivals of its
# domain's other flops.
proc clock_report {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set failures 0
  dict for {name clock} [new_registers] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set cells [clock_path $iterm]
    set root [clock_root [$iterm getNet]]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set ok [expr {$root eq $clock && ![gated $cells]}]
    if {!$ok} {
      incr failures
    }
    puts $out "flop $name"
    puts $out "  clock     $clock, root [expr {$root eq {} ? {none} : $root}], [expr {[gated $cells] ? {GATED} : {no clock gate}}]"
    puts $out "  path      [join [lmap cell $cells {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] { <- }]"
    puts $out [format "  arrival   %.1f ps, domain's other flops %.1f to %.1f ps (skew %.1f, with this flop %.1f)" \
      $arrival $earliest $latest [expr {$latest - $earliest}] \
      [expr {max($latest, $arrival) - min($earliest, $arrival)}]]
  }
  close $out
  return $failures
}
