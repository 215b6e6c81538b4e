set design $::env(DESIGN_FILE)
set output $::env(MAPS_OUT)
set bin_um [expr {[info exists ::env(MAPS_BIN_UM)] ? $::env(MAPS_BIN_UM) : 5.0}]
set signal_layers {M2 M3 M4 M5 M6 M7}

proc fail {message} {
  puts stderr "layout_maps: FAIL $message"
  exit 1
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set rank [expr {max(int(ceil($fraction * [llength $sorted])) - 1, 0)}]
  return [lindex $sorted $rank]
}

# Box area per bin
proc add_overlap {name x0 y0 x1 y1} {
  upvar #0 $name area
  set x0 [expr {max($x0, $::origin_x)}]
  set y0 [expr {max($y0, $::origin_y)}]
  set x1 [expr {min($x1, $::limit_x)}]
  set y1 [expr {min($y1, $::limit_y)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return
  }
  set first_column [expr {($x0 - $::origin_x) / $::bin}]
  set last_column [expr {($x1 - 1 - $::origin_x) / $::bin}]
  set first_row [expr {($y0 - $::origin_y) / $::bin}]
  set last_row [expr {($y1 - 1 - $::origin_y) / $::bin}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bottom [expr {max($y0, $::origin_y + $row * $::bin)}]
    set top [expr {min($y1, $::origin_y + ($row + 1) * $::bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {max($x0, $::origin_x + $column * $::bin)}]
      set right [expr {min($x1, $::origin_x + ($column + 1) * $::bin)}]
      set area($row,$column) [expr {$area($row,$column) + ($right - $left) * ($top - $bottom)}]
    }
  }
}

proc write_grid {path header rows columns values} {
  set file [open $path w]
  foreach {key value} $header {
    puts $file "# $key\t$value"
  }
  puts $file "# rows\t$rows"
  puts $file "# columns\t$columns"
  puts $file "# order\tnorth row first"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend line [dict get $values $row,$column]
    }
    puts $file [join $line \t]
  }
  close $file
}

# LOADING
if {![string is double -strict $bin_um] || $bin_um <= 0} {
  fail "MAPS_BIN_UM must be a positive number of microns, not '$bin_um'"
}
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# DENSITY GRID
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set limit_x [$core xMax]
set limit_y [$core yMax]
set bin [expr {max(1, round($bin_um * $dbu))}]
set columns [expr {($limit_x - $origin_x + $bin - 1) / $bin}]
set rows [expr {($limit_y - $origin_y + $bin - 1) / $bin}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_area($row,$column) 0
    set macro_area($row,$column) 0
    set bin_area($row,$column) 0
  }
}
add_overlap bin_area $origin_x $origin_y $limit_x $limit_y

# Taps, fill and decap are left out to show the density of the logic alone.
set cell_count 0
set left_out 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {$type eq "BLOCK"} {
    add_overlap macro_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr macro_count
  } elseif {![string match CORE* $type]} {
    incr left_out
  } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILL|TAP)} [$master getName]]} {
    incr left_out
  } else {
    add_overlap cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "$design holds no placed standard cells"
}
file mkdir $output

# DENSITY
# A bin with less than a tenth of its area free is left blank. Otherwise a
# macro that ends just inside a bin shows there as an empty bin.
set densities {}
set values {}
foreach key [array names bin_area] {
  set free [expr {$bin_area($key) - $macro_area($key)}]
  if {$free < 0.1 * $bin_area($key)} {
    dict set values $key -
    continue
  }
  set density [expr {double($cell_area($key)) / $free}]
  dict set values $key [format %.3f $density]
  lappend densities $density
}
set header [list \
  map density \
  design $design \
  value "standard-cell area over bin area less macro area, taps, fill and decap left out" \
  blank "under 10% free" \
  origin_um [format "%.3f\t%.3f" [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]] \
  bin_um [format "%.3f\t%.3f" [expr {double($bin) / $dbu}] [expr {double($bin) / $dbu}]]]
write_grid $output/density.tsv $header $rows $columns $values

# Density summary
set over_80 0
set over_100 0
foreach density $densities {
  if {$density > 0.8} {
    incr over_80
  }
  if {$density > 1.0} {
    incr over_100
  }
}
puts [format "density: %d cells, %d macros, %d taps, fill and decap left out, %d x %d bins of %.2f um" \
  $cell_count $macro_count $left_out $columns $rows [expr {double($bin) / $dbu}]]
puts [format "density: max %.3f, 99th percentile %.3f, %d bins over 0.8 and %d over 1.0 of %d with a tenth or more free" \
  [tcl::mathfunc::max {*}$densities] [percentile $densities 0.99] $over_80 $over_100 [llength $densities]]

# CONGESTION
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion: $design has no gcell grid, so no congestion map was written"
  exit 0
}
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set tech [ord::get_db_tech]
set layers {}
foreach name $signal_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "$design has no layer $name"
  }
  dict set layers $name $layer
  set capacity($name) 0.0
  set usage($name) 0.0
  set overflow($name) 0.0
  set layer_over($name) 0
}

# GCELLS
# A used layer without capacity counts as overflow, with an infinite ratio.
set summed_values {}
set maximum_values {}
set summed_ratios {}
set maximum_ratios {}
set gcells_over 0
for {set x 0} {$x < [llength $lines_x]} {incr x} {
  for {set y 0} {$y < [llength $lines_y]} {incr y} {
    set gcell_capacity 0.0
    set gcell_usage 0.0
    set maximum -1.0
    dict for {name layer} $layers {
      set layer_capacity [$grid getCapacity $layer $x $y]
      set layer_usage [$grid getUsage $layer $x $y]
      set gcell_capacity [expr {$gcell_capacity + $layer_capacity}]
      set gcell_usage [expr {$gcell_usage + $layer_usage}]
      set capacity($name) [expr {$capacity($name) + $layer_capacity}]
      set usage($name) [expr {$usage($name) + $layer_usage}]
      if {$layer_usage > $layer_capacity} {
        set overflow($name) [expr {$overflow($name) + $layer_usage - $layer_capacity}]
        incr layer_over($name)
      }
      if {$layer_capacity > 0} {
        set maximum [expr {max($maximum, $layer_usage / $layer_capacity)}]
      } elseif {$layer_usage > 0} {
        set maximum Inf
      }
    }
    if {$gcell_capacity > 0} {
      set ratio [expr {$gcell_usage / $gcell_capacity}]
      dict set summed_values $y,$x [format %.3f $ratio]
      lappend summed_ratios $ratio
    } else {
      dict set summed_values $y,$x -
    }
    if {$maximum < 0} {
      dict set maximum_values $y,$x -
    } else {
      dict set maximum_values $y,$x [format %.3f $maximum]
      lappend maximum_ratios $maximum
      if {$maximum > 1.0} {
        incr gcells_over
      }
    }
  }
}

# Placement only
set total_usage 0.0
foreach name $signal_layers {
  set total_usage [expr {$total_usage + $usage($name)}]
}
if {$total_usage == 0} {
  puts "congestion: $design has no global route, so no congestion map was written"
  exit 0
}

# CONGESTION MAPS
set pitch_x [expr {double([lindex $lines_x 1] - [lindex $lines_x 0]) / $dbu}]
set pitch_y [expr {double([lindex $lines_y 1] - [lindex $lines_y 0]) / $dbu}]
set origin [format "%.3f\t%.3f" [expr {double([lindex $lines_x 0]) / $dbu}] [expr {double([lindex $lines_y 0]) / $dbu}]]
set pitch [format "%.3f\t%.3f" $pitch_x $pitch_y]
set header [list \
  map congestion \
  design $design \
  value "usage over capacity summed over $signal_layers" \
  blank "no capacity" \
  origin_um $origin \
  bin_um $pitch]
write_grid $output/congestion.tsv $header [llength $lines_y] [llength $lines_x] $summed_values
set header [list \
  map "congestion, worst layer" \
  design $design \
  value "largest usage over capacity of $signal_layers" \
  blank "no capacity" \
  origin_um $origin \
  bin_um $pitch]
write_grid $output/congestion_max.tsv $header [llength $lines_y] [llength $lines_x] $maximum_values

# CONGESTION SUMMARY
set worst_overflow 0.0
foreach name $signal_layers {
  set worst_overflow [expr {max($worst_overflow, $overflow($name))}]
}
set worst_layers {}
foreach name $signal_layers {
  if {$worst_overflow > 0 && $overflow($name) == $worst_overflow} {
    lappend worst_layers $name
  }
}
puts [format "congestion: %d x %d gcells of %.2f x %.2f um, %d over 100%% on a layer" \
  [llength $lines_x] [llength $lines_y] $pitch_x $pitch_y $gcells_over]
puts [format "congestion: max %.3f summed over the layers, 99th percentile %.3f, max %.3f on one layer" \
  [tcl::mathfunc::max {*}$summed_ratios] [percentile $summed_ratios 0.99] [tcl::mathfunc::max {*}$maximum_ratios]]
foreach name $signal_layers {
  set share [expr {$capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : 0.0}]
  puts [format "congestion: %s usage %.1f%% of capacity, %d gcells over, overflow %g" \
    $name $share $layer_over($name) $overflow($name)]
}
if {[llength $worst_layers] == 0} {
  puts "congestion: no layer overflows"
} else {
  puts "congestion: most overflow on [join $worst_layers {, }]"
}
