# HOLD AND LEAKAGE RECOVERY
# Runs on the routed database before fill. Hold buffers whose path keeps the
# hold margin without them are removed, SLVT cells go back to LVT where setup
# keeps its margin, and repair cells that no path needs are sized down. The
# rounds alternate until none finds a candidate. Times are in ps.
set hold_margin $::env(RAST_RECOVER_HOLD_MARGIN)
set setup_margin $::env(RAST_RECOVER_SETUP_MARGIN)
set rounds $::env(RAST_RECOVER_ROUNDS)
set recover_percent $::env(RAST_RECOVER_POWER_PERCENT)
set power_margin [expr {[info exists ::env(RAST_RECOVER_POWER_MARGIN)] ? $::env(RAST_RECOVER_POWER_MARGIN) : $setup_margin}]
set hold_options $::env(RAST_HOLD_REPAIR_OPTIONS)
set recover_options $::env(RAST_RECOVER_POWER_OPTIONS)
set ::block [ord::get_db_block]
set_propagated_clock [all_clocks]

# HELD CELLS
# The tree, the clock gates and the port buffers keep their cells, so that
# insertion delay, skew and port timing stay as built.
set held [get_cells -quiet {clkbuf* clkload* input* output* scan_in_buffer* scan_out_buffer*}]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend held $cell
}
set_dont_touch $held
puts "recover: [llength $held] clock-tree, clock-gate and port cells held"

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_recover.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc reroute {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_recover_drc.rpt -verbose 0
  repair_route_markers $::env(REPORTS_DIR)/5_2_recover_drc.rpt 1
  extract_routed
  global_route -start_incremental
}

proc held {inst} {
  return [dict exists $::held_names [get_full_name $inst]]
}
set ::held_names [dict create]
foreach cell $held {
  dict set ::held_names [get_full_name $cell] 1
}

proc pin_of {inst name} {
  return [get_pins -of_objects $inst -filter "name == $name"]
}

proc hold_buffer {inst} {
  return [expr {$inst ne "" && [string match hold* [get_full_name $inst]]}]
}

proc driver_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# HOLD BUFFER CHAINS
# A chain starts at a hold buffer driven by another cell. Chains behind input
# ports are judged like the others, since the port's early input delay and
# driver are part of the constraints. The chain is walked from its head, and a buffer goes when the early slack behind it, less its own
# delay and that of the buffers already taken out ahead of it, keeps the
# margin. The slack and delay are the worst and least of both corners.
proc chain_heads {} {
  set heads {}
  foreach cell [get_cells -quiet hold*] {
    set driver [driver_of [pin_of $cell A]]
    if {$driver eq "" || [get_property $driver is_port] || ![hold_buffer [get_property $driver instance]]} {
      lappend heads $cell
    }
  }
  return $heads
}

proc port_chain {head} {
  set driver [driver_of [pin_of $head A]]
  return [expr {$driver eq "" || [get_property $driver is_port] || [string match input* [get_full_name [get_property $driver instance]]]}]
}

proc chain_loads {cell} {
  return [get_pins -quiet -of_objects [get_nets -of_objects [pin_of $cell Y]] -filter "direction == input"]
}

proc removable_hold_buffers {margin} {
  set chosen {}
  foreach head [chain_heads] {
    set waiting [list [list $head 0.0]]
    while {[llength $waiting]} {
      lassign [lindex $waiting 0] cell removed
      set waiting [lrange $waiting 1 end]
      set output [pin_of $cell Y]
      set slack [get_property $output slack_min]
      set delay [expr {[get_property $output arrival_min] - [get_property [pin_of $cell A] arrival_min]}]
      if {[finite $slack] && [finite $delay] && $slack - $removed - $delay >= $margin} {
        lappend chosen $cell
        set removed [expr {$removed + $delay}]
      }
      foreach load [chain_loads $cell] {
        if {![get_property $load is_port] && [hold_buffer [get_property $load instance]]} {
          lappend waiting [list [get_property $load instance] $removed]
        }
      }
    }
  }
  return $chosen
}

# A buffer serves a scan link when every load at the end of its chain is an
# SI pin or a scan output buffer.
proc hold_census {label} {
  set count [dict create scan 0 function 0 port 0]
  foreach head [chain_heads] {
    set cells {}
    set ends {}
    set waiting [list $head]
    while {[llength $waiting]} {
      set cell [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      lappend cells $cell
      foreach load [chain_loads $cell] {
        if {![get_property $load is_port] && [hold_buffer [get_property $load instance]]} {
          lappend waiting [get_property $load instance]
        } else {
          lappend ends $load
        }
      }
    }
    set place scan
    foreach load $ends {
      if {[get_property $load is_port] || ([get_property $load name] ne "SI" && ![string match scan_out_buffer* [get_full_name [get_property $load instance]]])} {
        set place function
      }
    }
    if {[port_chain $head]} {
      set place port
    }
    dict incr count $place [llength $cells]
  }
  puts [format "recover: %s hold buffers on scan links %d, functional paths %d, behind input ports %d" \
    $label [dict get $count scan] [dict get $count function] [dict get $count port]]
}

# THRESHOLD SWAPS
# An SLVT cell goes back to LVT when the late slack through it keeps the setup
# margin after its delay grows by half. Each path that falls under the margin
# then takes back its slowest swapped cell, pass by pass, and a cell taken
# back is not tried again.
proc lvt_cell {master} {
  set name [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$master getName]]
  return [get_lib_cells -quiet */$name]
}

proc swappable_cells {margin} {
  set chosen {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [held $cell] || [dict exists $::kept_slvt [$inst getName]] || [lvt_cell $master] eq ""} {
      continue
    }
    set worst 1e9
    set delay 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[finite $slack] && $slack < $worst} {
        set worst $slack
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set through [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
        if {[finite $through] && $through > $delay} {
          set delay $through
        }
      }
    }
    if {$worst - 0.5 * $delay >= $margin} {
      lappend chosen $cell
    }
  }
  return $chosen
}

proc swap_to {cells flavour} {
  foreach cell $cells {
    set inst [$::block findInst [get_full_name $cell]]
    set name [[$inst getMaster] getName]
    if {$flavour eq "L"} {
      set name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]
    } else {
      set name [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]
    }
    replace_cell $cell [get_lib_cells */$name]
  }
}

proc take_back_swaps {margin swapped} {
  set back 0
  for {set pass 0} {$pass < 80} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_count 1]
    if {![llength $paths]} {
      break
    }
    set undo {}
    foreach path_end $paths {
      set slowest ""
      set slowest_delay -1e9
      set previous ""
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [get_property $pin instance]]
        if {$previous ne "" && [dict exists $swapped $name] && [get_property $pin direction] eq "output"} {
          set delay [expr {[get_property $pin arrival_max] - [get_property $previous arrival_max]}]
          if {$delay > $slowest_delay} {
            set slowest $name
            set slowest_delay $delay
          }
        }
        set previous $pin
      }
      if {$slowest ne "" && [lsearch -exact $undo $slowest] < 0} {
        lappend undo $slowest
        dict unset swapped $slowest
        dict set ::kept_slvt $slowest 1
      }
    }
    if {![llength $undo]} {
      break
    }
    swap_to [get_cells $undo] SL
    incr back [llength $undo]
  }
  return $back
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [format "%d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc slack_report {label} {
  puts [format "recover: %s worst setup %.1f ps, worst hold %.1f ps, SLVT %s, cell area %.1f um2" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [slvt_share] \
    [expr {[rsz::design_area] * 1e12}]]
}

# START
# The route stage's knots are cleared first, since a short stops extraction.
source $::env(RAST_FLOW_DIR)/route_repair.tcl
set ::kept_slvt [dict create]
repair_route_markers $::env(REPORTS_DIR)/5_route_drc.rpt 2
extract_routed
slack_report "routed:"
hold_census "routed:"
global_route -start_incremental

# ROUNDS
for {set round 1} {$round <= $rounds} {incr round} {
  set hold_before [llength [get_cells -quiet hold*]]
  set removed [removable_hold_buffers $hold_margin]
  if {[llength $removed]} {
    remove_buffers $removed
    reroute
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    reroute
  }

  set area_before [rsz::design_area]
  repair_timing -recover_power $recover_percent -setup_margin $power_margin -skip_vt_swap {*}$recover_options
  set resized [expr {abs([rsz::design_area] - $area_before) > 1e-15}]
  if {$resized} {
    reroute
  }

  set swapped [dict create]
  set candidates [swappable_cells $setup_margin]
  foreach cell $candidates {
    dict set swapped [get_full_name $cell] 1
  }
  swap_to $candidates L
  set back [take_back_swaps $setup_margin $swapped]
  reroute
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  reroute

  puts "recover: round $round removed [llength $removed] hold buffers, swapped [expr {[llength $candidates] - $back}] cells to LVT ($back taken back), sizes changed $resized"
  slack_report "round $round:"
  # A round whose removals the hold repair put back ends the rounds too.
  set fewer [expr {[llength [get_cells -quiet hold*]] < $hold_before}]
  if {!$fewer && [llength $candidates] == $back && !$resized} {
    break
  }
}

# SETUP RESTORED
# The last hold repair can leave a path under the setup margin, which the
# repair takes back to it.
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  reroute
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  reroute
}
global_route -end_incremental

# FINAL TIMING
slack_report "recovered:"
hold_census "recovered:"
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -format end -group_path_count 1
  report_checks -path_delay min -scene $corner -format end -group_path_count 1
}
unset_dont_touch $held
orfs_write_db $::env(RESULTS_DIR)/5_2_recover.odb
