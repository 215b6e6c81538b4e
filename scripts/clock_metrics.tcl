source [file join [file dirname [info script]] layout_rules.tcl]

set insertion_max {clk 350.0}
set skew_max {clk 80.0 apb_clk 80.0}
set periods [list clk $::env(RAST_CORE_PERIOD) apb_clk 10000]
set macro_clock clk
set library_corner {slow SS fast FF}

# Flops of revision 1. Each must hang on an ungated leaf, because a closed
# clock gate would stop its clock, and scan shift opens every gate and so
# would not show it.
set ungated_flops {
  u_apb_regs.drain
  u_apb_regs.drained_low_seen
  u_apb_regs.u_drained_sync.first_stage
  u_apb_regs.u_drained_sync.second_stage
  u_config_sync.drained
  u_config_sync.u_drain_sync.first_stage
  u_config_sync.u_drain_sync.second_stage
}

# LIBRARIES
proc read_corner_libraries {corner} {
  set tag [dict get $::library_corner $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $tag library, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  lappend files $folder/fakeregfile_128x64.lib $folder/fakeram7_64x256.lib
  foreach file $files {
    read_liberty $file
  }
}

# SINKS
proc macro_masters {} {
  set masters {}
  foreach inst [find_macros] {
    set name [[$inst getMaster] getName]
    if {$name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

# Register clock pins, and the clock pins of the macros, which have no
# sequential cell model and so are not among the registers.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach master [macro_masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          continue
        }
        foreach found [get_property $pin clocks] {
          if {[get_name $found] eq $clock} {
            dict set sinks [get_full_name $pin] $pin
          }
        }
      }
    }
  }
  return $sinks
}

proc measure_clock {clock} {
  set sinks [clock_sinks $clock]
  if {[dict size $sinks] == 0} {
    report_item 0 ${clock}_sinks "no clock pins reached"
    return
  }
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  set macros 0
  set masters [macro_masters]
  set unknown {}
  set arrivals [dict create]
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend unknown $name
      continue
    }
    dict set arrivals $name $arrival
    if {[get_property [get_cells -of_objects $pin] ref_name] in $masters} {
      incr macros
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  set ::sink_arrivals($clock) $arrivals
  set ok [expr {[llength $unknown] == 0}]
  if {$clock eq $::macro_clock && [llength [find_macros]] && $macros == 0} {
    set ok 0
  }
  report_item $ok ${clock}_sinks \
    "[dict size $sinks] clock pins, $macros on macros, [llength $unknown] without an arrival [lrange $unknown 0 3]"
  set skew [expr {$latest - $earliest}]
  if {[dict exists $::insertion_max $clock]} {
    set limit [dict get $::insertion_max $clock]
    report_item [expr {$latest <= $limit}] ${clock}_insertion \
      [format "%.1f ps at %s (at most %.0f)" $latest $latest_pin $limit]
  } else {
    report_item 1 ${clock}_insertion [format "%.1f ps at %s" $latest $latest_pin]
  }
  set limit [dict get $::skew_max $clock]
  report_item [expr {$skew <= $limit}] ${clock}_skew \
    [format "%.1f ps, earliest %.1f ps at %s (at most %.0f)" $skew $earliest $earliest_pin $limit]
}

# UNGATED FLOPS
# Cells from the clock port to a clock pin, found by walking back from the pin
# through the one input of each driver that carries a clock. Returns the cells
# in order from the port and the port, which is empty where the walk stops.
proc clock_path {pin} {
  set cells {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        return [list [lreverse $cells] [get_name $port]]
      }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    lappend cells $cell
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin [lindex $inputs 0]
  }
  return [list [lreverse $cells] ""]
}

proc check_ungated_flop {name} {
  # Register by its RTL name, with or without the synthesis suffix
  set cells {}
  foreach pattern [list $name "${name}\$*"] {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_full_name $cell] ni [lmap found $cells {get_full_name $found}]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] != 1} {
    report_item 0 ${name}_found "[llength $cells] cells match"
    return
  }
  set cell [lindex $cells 0]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  set clocks [expr {[llength $clock_pins] == 1 ? [get_property $clock_pins clocks] : {}}]
  if {[llength $clocks] != 1} {
    report_item 0 ${name}_found "[get_full_name $cell] has [llength $clock_pins] clock pins and [llength $clocks] clocks"
    return
  }
  set clock [get_name $clocks]
  set pin_name [get_full_name $clock_pins]

  # Path from the port, with every cell that is not a buffer or an inverter
  lassign [clock_path $clock_pins] path root
  set steps {}
  set gates {}
  foreach step $path {
    set master [get_lib_cells -of_objects $step]
    set kind [get_name $master]
    if {[get_property $master is_clock_gate]} {
      lappend gates "clock gate [get_full_name $step]"
    } elseif {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      lappend gates "logic [get_full_name $step] ($kind)"
    }
    lappend steps "[get_full_name $step] ($kind)"
  }
  set text [join [list [expr {$root eq {} ? {no port} : $root}] {*}$steps $pin_name] " -> "]
  set ok [expr {$root eq [get_name [get_property [get_clocks $clock] sources]] && [llength $gates] == 0}]
  report_item $ok ${name}_path "$clock, [expr {$ok ? {ungated} : [join $gates {, }]}]: $text"

  # Insertion delay and skew against the clock's other sinks
  set others [dict remove $::sink_arrivals($clock) $pin_name]
  set arrival [get_property $clock_pins arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || [dict size $others] == 0} {
    report_item 0 ${name}_timing "no arrival at $pin_name or no other sinks"
    return
  }
  set values [lsort -real [dict values $others]]
  set skew [expr {max($arrival - [lindex $values 0], [lindex $values end] - $arrival)}]
  set limit [dict get $::skew_max $clock]
  set ok [expr {$skew <= $limit}]
  if {[dict exists $::insertion_max $clock]} {
    set ok [expr {$ok && $arrival <= [dict get $::insertion_max $clock]}]
  }
  report_item $ok ${name}_timing [format "insertion %.1f ps, skew %.1f ps against %d other sinks (%.1f to %.1f ps)" \
    $arrival $skew [dict size $others] [lindex $values 0] [lindex $values end]]
}

# MAIN
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
puts "clock_metrics: $::env(DESIGN_FILE) at the $corner corner"
if {[catch {
  if {![dict exists $library_corner $corner]} {
    error "unknown corner $corner"
  }
  if {![info exists ::env(SPEF_FILE)] || ![file exists $::env(SPEF_FILE)]} {
    error "no parasitics (SPEF_FILE)"
  }
  read_corner_libraries $corner
  load_design $::env(DESIGN_FILE)
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  dict for {clock period} $periods {
    measure_clock $clock
  }
  foreach name $ungated_flops {
    check_ungated_flop $name
  }
} message]} {
  puts "clock_metrics: FAIL (cannot run: $message)"
  exit 2
}
if {$failures} {
  puts "clock_metrics: FAIL at $corner ($failures items)"
  exit 1
}
puts "clock_metrics: PASS at $corner"
exit 0
