# PLAN FIGURES
set target_utilization 54.0
set utilization_tolerance 2.0
set target_aspect 1.5
set aspect_tolerance 0.1
set max_slvt_pct 32.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_top_layer M9
set pin_sides {
  prim_* west
  tile_* east
  apb_* south
  clk south
  rst_n south
  scan_* south
}

# Setup queue west edges as fractions of the core width. The plan asks for
# 0.55 to 0.6, and a hundredth either side absorbs rounding to the site grid.
set setup_queue_span {0.54 0.61}
set edge_tolerance 1.0
set west_column_gap 5.0
set channel_width_max 30.0
set east_end_fraction 0.15
set macro_roles {
  input_queue  fakeregfile_128x64 5
  setup_queue  fakeram7_64x256    2
  output_queue fakeregfile_128x64 2
}

set failures 0

proc report_item {ok name detail} {
  if {$ok} {
    puts [format "  ok    %-28s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# LOADING
proc load_design {path} {
  if {![file exists $path]} {
    error "no design at $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef
    if {[info exists ::env(LEF_FILES)] && $::env(LEF_FILES) ne ""} {
      set lefs $::env(LEF_FILES)
    }
    if {[llength [[ord::get_db] getLibs]] == 0} {
      foreach lef $lefs {
        read_lef $lef
      }
    }
    read_def $path
  }
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    error "no block in $path"
  }
  set ::dbu [$::block getDbUnitsPerMicron]
  lassign [box_um [$::block getCoreArea]] ::core_x0 ::core_y0 ::core_x1 ::core_y1
  lassign [box_um [$::block getDieArea]] ::die_x0 ::die_y0 ::die_x1 ::die_y1
}

proc is_physical {master} {
  set type [$master getType]
  if {[string match CORE_* $type] && $type ne "CORE"} {
    return 1
  }
  if {[string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Reads one variable from a make file, ignoring conditionals.
proc make_setting {file name} {
  set value ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(.*?)\\s*(#.*)?$" $line -> found]} {
      set value $found
    }
  }
  close $channel
  return $value
}

# OUTLINE AND UTILIZATION
proc check_outline {} {
  set width [expr {$::die_x1 - $::die_x0}]
  set height [expr {$::die_y1 - $::die_y0}]
  set ratio [expr {$width / $height}]
  set ok [expr {abs($ratio - $::target_aspect) <= $::aspect_tolerance}]
  report_item $ok outline_ratio [format "%.1f x %.1f um, %.3f (%.1f +/- %.1f)" \
    $width $height $ratio $::target_aspect $::aspect_tolerance]
}

proc check_utilization {} {
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $master]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($::core_x1 - $::core_x0) * ($::core_y1 - $::core_y0)}]
  set pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set ok [expr {abs($pct - $::target_utilization) <= $::utilization_tolerance}]
  report_item $ok utilization [format "%.2f%% (cells %.0f + macros %.0f over core %.0f um2, taps %.0f um2 aside; %.0f +/- %.0f)" \
    $pct $cell_area $macro_area $core_area $tap_area $::target_utilization $::utilization_tolerance]
}

# PINS
proc edge_of_box {x0 y0 x1 y1} {
  set distances [list \
    west [expr {$x0 - $::die_x0}] \
    east [expr {$::die_x1 - $x1}] \
    south [expr {$y0 - $::die_y0}] \
    north [expr {$::die_y1 - $y1}]]
  set best ""
  set best_distance 1e30
  foreach {side distance} $distances {
    if {$distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc expected_side {name} {
  foreach {pattern side} $::pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

proc check_pins {} {
  set misplaced {}
  set unassigned {}
  set bad_layer {}
  set supply_layers {}
  set count 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
      continue
    }
    incr count
    if {[llength $bpins] == 0} {
      lappend misplaced "$name:unplaced"
      continue
    }
    set side [expected_side $name]
    if {$side eq ""} {
      lappend unassigned $name
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $::signal_layers} {
          lappend bad_layer "$name:$layer"
        }
        set found [edge_of_box {*}[box_um $box]]
        if {$side ne "" && $found ne $side} {
          lappend misplaced "$name:$found"
        }
      }
    }
  }
  report_item [expr {$count > 0 && [llength $misplaced] == 0}] pin_sides \
    "$count signal pins, [llength $misplaced] on a wrong side [lrange $misplaced 0 5]"
  report_item [expr {[llength $unassigned] == 0}] pin_names \
    "[llength $unassigned] pins with no planned side [lrange $unassigned 0 5]"
  report_item [expr {[llength $bad_layer] == 0}] pin_layers \
    "[llength $bad_layer] signal pins outside [lindex $::signal_layers 0]..[lindex $::signal_layers end] [lrange $bad_layer 0 5]"
  set layers [lsort [dict keys $supply_layers]]
  report_item [expr {$::supply_top_layer in $layers}] supply_pins \
    "supply pins on [expr {[llength $layers] ? $layers : {no layer}}]"
}

# MACROS
proc macro_pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set px0 1e30
  set py0 1e30
  set px1 -1e30
  set py1 -1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] a b c d
    set px0 [expr {min($px0, $a)}]
    set py0 [expr {min($py0, $b)}]
    set px1 [expr {max($px1, $c)}]
    set py1 [expr {max($py1, $d)}]
  }
  set tolerance 0.5
  if {$px1 - $px0 < ($x1 - $x0) / 4.0} {
    if {abs($px0 - $x0) < $tolerance} {
      return west
    }
    if {abs($px1 - $x1) < $tolerance} {
      return east
    }
  }
  if {$py1 - $py0 < ($y1 - $y0) / 4.0} {
    if {abs($py0 - $y0) < $tolerance} {
      return south
    }
    if {abs($py1 - $y1) < $tolerance} {
      return north
    }
  }
  return mixed
}

proc find_macros {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc macro_line {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [format "%s %s at (%.2f, %.2f) pins %s" [$inst getName] [$inst getOrient] $x0 $y0 [macro_pin_side $inst]]
}

proc check_macros {} {
  set macros [find_macros]
  set groups [dict create]
  set strays {}
  foreach inst $macros {
    set role ""
    foreach {name master count} $::macro_roles {
      if {[string match *${name}* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
        set role $name
      }
    }
    if {$role eq ""} {
      lappend strays [$inst getName]
    } else {
      dict lappend groups $role $inst
    }
  }
  report_item [expr {[llength $strays] == 0}] macro_roles \
    "[llength $macros] macros, [llength $strays] outside the planned queues [lrange $strays 0 3]"
  foreach {name master count} $::macro_roles {
    set found [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}]
    report_item [expr {[llength $found] == $count}] ${name}_count "[llength $found] of $count $master"
  }
  set width [expr {$::core_x1 - $::core_x0}]
  set tolerance $::edge_tolerance

  # Input queue
  set iq [expr {[dict exists $groups input_queue] ? [dict get $groups input_queue] : {}}]
  set west {}
  set east {}
  foreach inst $iq {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 - $::core_x0 <= $::west_column_gap} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set ok [expr {[llength $west] == 3 && [llength $east] == 2}]
  set detail "[llength $west] against the west edge, [llength $east] east of them"
  set west_x1 -1e30
  foreach inst $west {
    set west_x1 [expr {max($west_x1, [um [[$inst getBBox] xMax]])}]
    if {[macro_pin_side $inst] ne "east"} {
      set ok 0
      append detail "; [macro_line $inst] should face east"
    }
  }
  foreach inst $east {
    set x0 [um [[$inst getBBox] xMin]]
    if {$x0 < $west_x1 || $x0 - $west_x1 > $::channel_width_max} {
      set ok 0
      append detail [format "; [macro_line $inst] not within %.0f um east of the west column" $::channel_width_max]
    }
    if {[macro_pin_side $inst] ne "west"} {
      set ok 0
      append detail "; [macro_line $inst] should face west"
    }
  }
  report_item $ok input_queue_place $detail

  # Setup queue
  set sq [expr {[dict exists $groups setup_queue] ? [dict get $groups setup_queue] : {}}]
  set ok [expr {[llength $sq] == 2}]
  set detail ""
  set north 0
  set south 0
  foreach inst $sq {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set fraction [expr {($x0 - $::core_x0) / $width}]
    append detail [format "%s west edge at %.3f of the width" [$inst getName] $fraction]
    if {$fraction < [lindex $::setup_queue_span 0] || $fraction > [lindex $::setup_queue_span 1]} {
      set ok 0
      append detail " (outside $::setup_queue_span)"
    }
    if {abs($::core_y1 - $y1) <= $tolerance} {
      incr north
    } elseif {abs($y0 - $::core_y0) <= $tolerance} {
      incr south
    } else {
      set ok 0
      append detail " (flush with neither north nor south edge)"
    }
    if {[macro_pin_side $inst] ne "west"} {
      set ok 0
      append detail " (pins [macro_pin_side $inst], not west)"
    }
    append detail "; "
  }
  if {$north != 1 || $south != 1} {
    set ok 0
    append detail "$north flush north, $south flush south"
  }
  report_item $ok setup_queue_place [string trimright $detail "; "]

  # Output queue
  set oq [expr {[dict exists $groups output_queue] ? [dict get $groups output_queue] : {}}]
  set ok [expr {[llength $oq] == 2}]
  set detail ""
  foreach inst $oq {
    set x1 [um [[$inst getBBox] xMax]]
    if {$::core_x1 - $x1 > $::east_end_fraction * $width} {
      set ok 0
      append detail [format "[macro_line $inst] %.2f um from the east edge; " [expr {$::core_x1 - $x1}]]
    }
    if {[macro_pin_side $inst] ne "west"} {
      set ok 0
      append detail "[macro_line $inst] should face west; "
    }
  }
  if {$ok} {
    set gap [expr {$::core_x1 - [um [[[lindex $oq 0] getBBox] xMax]]}]
    set detail [format "%.2f um from the east edge (at most %.0f%% of the width), pins facing west" $gap [expr {100 * $::east_end_fraction}]]
  }
  report_item $ok output_queue_place [string trimright $detail "; "]
}

# SUPPLY LAYERS
proc check_supply_layers {} {
  set layers [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set found [lsort [dict keys $layers]]
  set above {}
  set top_number [string range $::supply_top_layer 1 end]
  foreach layer $found {
    if {[regexp {^M(\d+)$} $layer -> number] && $number > $top_number} {
      lappend above $layer
    } elseif {![regexp {^M\d+$} $layer]} {
      lappend above $layer
    }
  }
  set ok [expr {$::supply_top_layer in $found && [llength $above] == 0}]
  report_item $ok supply_layers "supply wires on [expr {[llength $found] ? $found : {no layer}}]"
}
