read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# COPIES AND THEIR LOADS
# A copy's lanes are the cells that its registers drive.
set copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_walker\.copies\\?\[([0-9]+)\\?\]} [$inst getName] -> copy]} {
    dict lappend copies $copy $inst
  }
}
if {[dict size $copies] == 0} {
  puts "broadcast_place: FAIL no broadcast copy registers"
  exit 1
}
puts "copy\tregisters\tregister_x\tregister_y\tloads\tload_x\tload_y\tdistance_um"
foreach copy [lsort -integer [dict keys $copies]] {
  set registers [dict get $copies $copy]
  set loads [dict create]
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set loads [$load getInst] 1
        }
      }
    }
  }
  lassign [centre $registers] register_x register_y
  lassign [centre [dict keys $loads]] load_x load_y
  puts [format "%d\t%d\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $copy [llength $registers] $register_x $register_y \
    [dict size $loads] $load_x $load_y [expr {hypot($register_x - $load_x, $register_y - $load_y)}]]
}
