source [file join [file dirname [info script]] layout_rules.tcl]

set insertion_max {clk 350.0}
set skew_max {clk 80.0 apb_clk 80.0}
set periods {clk 1000 apb_clk 10000}
set macro_clock clk
set library_corner {slow SS fast FF}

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
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend unknown $name
      continue
    }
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
