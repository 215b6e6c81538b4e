set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# CHANNELS
# Rows are cut RAST_MACRO_HALO_X beside every macro at the tap stage, which
# also leaves the router room to escape the dense M4 pins. A row piece needs
# 14 um to get a tap, so each channel keeps at least 15 um of rows.
set halo_x $::env(RAST_MACRO_HALO_X)
set row_piece 15.12
set port_channel [expr {2 * $halo_x + $row_piece}]
set east_channel [expr {$halo_x + $row_piece}]

# MACRO GROUPS
set input_queue {}
set output_queue {}
set setup_queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256"} {
    lappend setup_queue $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match "*input_queue*" $name]} {
    lappend input_queue $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend output_queue $inst
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}
set input_queue [by_name $input_queue]
set output_queue [by_name $output_queue]
set setup_queue [by_name $setup_queue]
if {[llength $input_queue] != 5 || [llength $output_queue] != 2 || [llength $setup_queue] != 2} {
  utl::error FLW 910 "expected 5 input queue, 2 setup queue and 2 output queue macros, found\
    [llength $input_queue], [llength $setup_queue] and [llength $output_queue]"
}

# Macros sit on the placement grid, and then move up (or down) to the next
# spot where their M4 pins lie on M4 tracks, or the router finds no access.
# They also move east until the pins lie halfway between M5 tracks. A pin
# right under an M5 track draws a via from above, and a column of such pins
# 48 nm apart left hundreds of spacing faults; between tracks each pin is
# reached along M4 from the channel.
proc place_fixed {inst x y orient {direction up}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set core_llx [expr {double([$core xMin]) / $dbu}]
  set x [expr {$core_llx + ceil(($x - $core_llx) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_offset count y_pitch
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_offset count x_pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      break
    }
  }
  set shift [expr {($y_offset - $pin_y) % $y_pitch}]
  if {$direction eq "down" && $shift > 0} {
    set shift [expr {$shift - $y_pitch}]
  }
  set y [expr {$y + double($shift) / $dbu}]
  set x [expr {$x + double(($x_offset + $x_pitch / 2 - $pin_x) % $x_pitch) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] yMax]) / $dbu}]
}

set regfile [[lindex $input_queue 0] getMaster]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set sram [[lindex $setup_queue 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# INPUT QUEUE
# The first column is mirrored so that its pins face east, into the channel
# that it shares with the second column and the port register.
set column_height [expr {3 * $regfile_height}]
set y [expr {$core_lly + ($core_height - $column_height) / 2}]
foreach inst [lrange $input_queue 0 2] {
  set y [place_fixed $inst $core_llx $y MY]
}
set column_x [expr {$core_llx + $regfile_width + $port_channel}]
set column_height [expr {2 * $regfile_height}]
set y [expr {$core_lly + ($core_height - $column_height) / 2}]
foreach inst [lrange $input_queue 3 4] {
  set y [place_fixed $inst $column_x $y R0]
}
set front_west [expr {$column_x + $regfile_width}]

# OUTPUT QUEUE
set oq_x [expr {$core_urx - $east_channel - $regfile_width}]
set y [expr {$core_lly + ($core_height - $column_height) / 2}]
foreach inst $output_queue {
  set y [place_fixed $inst $oq_x $y R0]
}

# SETUP QUEUE BY CUMULATIVE CELL AREA
# The front end (everything but the setup queue, the walker, the coverage
# array and the output queue) fills the free area from the input queue
# eastward, and the setup queue's west edge goes where that area runs out.
# Synthesis keeps unit names on registers and macros only, so every other
# cell takes the unit of the first register or macro that it feeds.
set back_patterns {*setup_queue* *tile_walker* *coverage* *output_queue*}
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    set back 0
    foreach pattern $back_patterns {
      if {[string match $pattern [$inst getName]]} {
        set back 1
      }
    }
    dict set unit $inst $back
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $unit $source]} {
          dict set unit $source [dict get $unit $inst]
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

set front_area 0.0
set back_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $unit $inst] && [dict get $unit $inst]} {
    set back_area [expr {$back_area + $area}]
  } else {
    set front_area [expr {$front_area + $area}]
  }
}
set front_share [expr {$front_area / ($front_area + $back_area)}]
set free_west [expr {($front_west - $core_llx) * $core_height - 5 * $regfile_width * $regfile_height}]
set free_total [expr {$core_width * $core_height - 7 * $regfile_width * $regfile_height \
  - 2 * $sram_width * $sram_height}]
set area_x [expr {$front_west + ($front_share * $free_total - $free_west) / $core_height}]

# A level that sets RAST_WEST_BAND_DENSITY gives the front end and the input
# queue a west band filled to that density instead, so that the band keeps the
# area in which the front end has met timing however large the back end grows.
if {[info exists ::env(RAST_WEST_BAND_DENSITY)]} {
  set west_area [expr {$front_area + [llength $input_queue] * $regfile_width * $regfile_height}]
  set area_x [expr {$core_llx + $west_area / $::env(RAST_WEST_BAND_DENSITY) / $core_height}]
}

# The walker and the coverage array need a full channel between the setup
# queue and the output queue, which caps the setup queue's west edge.
set channel_x [expr {$oq_x - $port_channel - $sram_width}]
set sq_x [expr {min($area_x, $channel_x)}]

# A level that sets RAST_SETUP_QUEUE_X keeps the setup queue's west edge there
# whatever the netlist's area, so that its macros stay where a released layout
# has them.
if {[info exists ::env(RAST_SETUP_QUEUE_X)]} {
  set sq_x $::env(RAST_SETUP_QUEUE_X)
  puts [format "Setup queue: west edge set to %.3f um by the level (%.1f um by area)" $sq_x $area_x]
}
set sq_fraction [expr {($sq_x - $core_llx) / $core_width}]
puts [format "Setup queue: front end %.0f um2, back end %.0f um2, by area at %.1f um, channel limit %.1f um, placed at %.2f of the width" \
  $front_area $back_area $area_x $channel_x $sq_fraction]
if {$sq_fraction < 0.5 || $sq_fraction > 0.65} {
  utl::warn FLW 911 [format "setup queue at %.2f of the width, outside 0.50 to 0.65" $sq_fraction]
}
place_fixed [lindex $setup_queue 0] $sq_x $core_lly R0
place_fixed [lindex $setup_queue 1] $sq_x [expr {$core_ury - $sram_height}] MX down
