set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Smallest LVT size of each function, in the order placed along the row.
set group_cells {
  tie    TIELOx1_ASAP7_75t_L
  nand2_0 NAND2xp33_ASAP7_75t_L
  nand2_1 NAND2xp33_ASAP7_75t_L
  nor2_0 NOR2xp33_ASAP7_75t_L
  nor2_1 NOR2xp33_ASAP7_75t_L
  inv_0  INVxp33_ASAP7_75t_L
  inv_1  INVxp33_ASAP7_75t_L
  aoi22  AOI22xp33_ASAP7_75t_L
  oai22  OAI22xp33_ASAP7_75t_L
  xor2   XOR2xp5_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
}
set group_width 0
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "no master $master_name for the spare $role"
  }
  incr group_width [$master getWidth]
}

# FREE ROW SPANS
# Rows stand only outside the macros' keep-outs. Taps and row ends are the
# only cells placed so far, and each group's span is taken as it is placed.
set rows [$block getRows]
foreach row $rows {
  set taken($row) {}
}
proc row_of {rows box} {
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
      return $row
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_of $rows $box]
  if {$row ne ""} {
    lappend taken($row) [list [$box xMin] [$box xMax]]
  }
}

# Nearest free start in a row to a wanted start, on the site grid, or "".
proc free_start {row wanted width spans} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {[$box xMax] - $width}]
  if {$last < $first} {
    return ""
  }
  set wanted [expr {$first + round(double(max($first, min($last, $wanted)) - $first) / $site) * $site}]
  for {set step 0} {$wanted - $step * $site >= $first || $wanted + $step * $site <= $last} {incr step} {
    foreach x [list [expr {$wanted - $step * $site}] [expr {$wanted + $step * $site}]] {
      if {$x < $first || $x > $last} {
        continue
      }
      set clear 1
      foreach span $spans {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# PLACES AND CLOCKS
# One group per line of the table: its centre in um and the clock of its
# flop.
set table [open $::env(RAST_SPARE_TABLE)]
set groups {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] number x y domain
  if {![string is double -strict $x] || ![string is double -strict $y] || $domain ni {clk apb_clk}} {
    utl::error FLW 951 "spare table line not understood: $line"
  }
  lappend groups [list $number [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $domain]
}
close $table

set moved_most 0
foreach group $groups {
  lassign $group number centre_x centre_y domain
  set wanted [expr {$centre_x - $group_width / 2}]
  set best ""
  set best_cost 1e18
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set x [free_start $row $wanted $group_width $taken($row)]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$dy + abs($x - $wanted)}]
    if {$cost < $best_cost} {
      set best [list $row $x]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no free row span for spare group $number"
  }
  set moved_most [expr {max($moved_most, $best_cost)}]
  lassign $best row x
  lappend taken($row) [list $x [expr {$x + $group_width}]]

  # Cells side by side, each input held by the group's tie
  set low [odb::dbNet_create $block "spare_${number}_low"]
  set y [[$row getBBox] yMin]
  foreach {role master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${number}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $low
        }
      } elseif {$role eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [[$block findBTerm $domain] getNet]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    # The tree builder stops on a flop that may not be touched.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}

global_connect
puts [format "Spare groups: %d placed, farthest %.2f um from the table's place" [llength $groups] [expr {double($moved_most) / $dbu}]]
