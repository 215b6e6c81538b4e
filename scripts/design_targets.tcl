source [file join [file dirname [info script]] layout_rules.tcl]

# THRESHOLD VOLTAGE MIX
proc check_vt_mix {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$total == 0} {
    report_item 0 slvt_share "no cells"
    return
  }
  set pct [expr {100.0 * $slvt / $total}]
  report_item [expr {$pct <= $::max_slvt_pct}] slvt_share \
    [format "%.1f%% (%d of %d cells, at most %.0f%%)" $pct $slvt $total $::max_slvt_pct]
}

# ROUTED LAYERS
# Wire length and patches are counted per layer. A path that starts on an M1
# pin and leaves at once by a via has no length there and is not counted.
proc check_signal_routing {} {
  set decoder [odb::dbWireDecoder]
  set lengths [dict create]
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths [[$decoder getLayer] getName] $length
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        dict incr lengths [[$decoder getLayer] getName] 0
      }
    }
  }
  set used {}
  set outside {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [format "%.0f" [um [dict get $lengths $layer]]]
    lappend used "$layer $length"
    if {$layer ni $::signal_layers} {
      lappend outside $layer
    }
  }
  report_item [expr {$routed > 0 && [llength $outside] == 0}] signal_routing \
    "$routed routed nets, um by layer: [join $used {, }]; outside [lindex $::signal_layers 0]..[lindex $::signal_layers end]: [expr {[llength $outside] ? $outside : {none}}]"
}

# MAIN
puts "design_targets: $::env(DESIGN_FILE)"
if {[catch {
  if {![info exists ::env(FLOORPLAN_FILE)]} {
    error "no floorplan design (FLOORPLAN_FILE) for the starting utilization"
  }
  load_design $::env(FLOORPLAN_FILE)
  check_utilization
  set start_core [list $core_x0 $core_y0 $core_x1 $core_y1]
  set start_die [list $die_x0 $die_y0 $die_x1 $die_y1]
  odb::dbChip_destroy [[ord::get_db] getChip]

  load_design $::env(DESIGN_FILE)
  check_outline
  set same [expr {$start_core eq [list $core_x0 $core_y0 $core_x1 $core_y1] \
    && $start_die eq [list $die_x0 $die_y0 $die_x1 $die_y1]}]
  report_item $same outline_kept "die $die_x0 $die_y0 $die_x1 $die_y1 against the floorplan's $start_die"
  check_vt_mix
  check_pins
  check_macros
  check_signal_routing
  check_supply_layers
} message]} {
  puts "design_targets: FAIL (cannot run: $message)"
  exit 2
}
if {$failures} {
  puts "design_targets: FAIL ($failures items)"
  exit 1
}
puts "design_targets: PASS"
exit 0
