source $::env(RAST_FLOW_DIR)/eco_common.tcl

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set check [dict get {SS max FF min} $corner]
set output [open $::env(ECO_TIMING_OUT).part w]

proc emit {args} {
  puts $::output [join $args \t]
}

proc ps {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return untimed
  }
  return [format %.1f $value]
}

# LAYOUT
# One corner a session, as sign-off times it, with the mode's SDC behind the
# built tree.
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_FINAL_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/rast_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ECO_SPEF)
emit block $mode $corner $check [ps [expr {[sta::worst_slack_cmd $check] * 1e12}]] -

# The release layout is timed for the block's worst slack alone.
if {[info exists ::env(ECO_BLOCK_ONLY)]} {
  emit end ok
  close $output
  file rename -force $::env(ECO_TIMING_OUT).part $::env(ECO_TIMING_OUT)
  exit 0
}

source $::env(ECO_CONES)

# PATH CLASSES
# The ECO's endpoints: the drained register, the synchronizer stages, the APB
# registers and the prim_ready register at D, and the scan links into the new
# flops and into the flop after each.
proc path_class {name} {
  if {[string match "u_config_sync.drained*" $name]} {
    return drained_terms
  }
  if {[string match "*_sync.*_stage*" $name]} {
    return synchronizers
  }
  if {[string match "u_input_queue.ready*" $name]} {
    return prim_ready
  }
  return apb_read
}

set block [ord::get_db_block]
set register_cells [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_cells [string map {\\ {}} [get_full_name $cell]] $cell
}

proc sta_pin {iterm} {
  set cell [dict get $::register_cells [string map {\\ {}} [[$iterm getInst] getName]]]
  return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}

set endpoints {}
foreach entry $eco_registers {
  lassign $entry name status
  set inst [$block findInst $name]
  lappend endpoints [list [path_class $name] [$inst findITerm D]]
  if {$status eq "new"} {
    lappend endpoints [list scan_links [$inst findITerm SI]]
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend endpoints [list scan_links $load]
      }
    }
  }
}

set classes [dict create]
foreach entry $endpoints {
  lassign $entry class iterm
  set pin [sta_pin $iterm]
  set slack [get_property $pin slack_$check]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  emit endpoint $mode $corner $check $class [ps $slack] $name
  if {![dict exists $classes $class] || ([ps $slack] ne "untimed"
      && ([lindex [dict get $classes $class] 0] eq "untimed" || $slack < [lindex [dict get $classes $class] 0]))} {
    dict set classes $class [list [ps $slack] $name]
  }
}
dict for {class entry} $classes {
  emit class $mode $corner $check $class {*}$entry
}

# CHANGES AND CLOCKS
# Counted once, in the functional session at SS.
if {$mode eq "func" && $corner eq "SS"} {
  set release [read_release_cells $::env(ECO_RELEASE_CELLS)]
  set kept [dict create]
  set counts [dict create added 0 removed 0 resized 0 moved 0 physical 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $release $name]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts physical
      } else {
        dict incr counts added
      }
      continue
    }
    dict set kept $name 1
    lassign [dict get $release $name] old_master x y orient
    if {$master ne $old_master} {
      dict incr counts resized
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      dict incr counts moved
    }
  }
  dict set counts removed [expr {[dict size $release] - [dict size $kept]}]
  dict for {figure count} $counts {
    emit cells $figure $count
  }
  set failures [clock_report $::env(ECO_CLOCK_REPORT)]
  emit clock_failures $failures
}

emit end ok
close $output
file rename -force $::env(ECO_TIMING_OUT).part $::env(ECO_TIMING_OUT)
