source [file join [file dirname [info script]] .. .. scripts layout_rules.tcl]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# SPARE LOOK-UP
proc spare {group role} {
  set inst [$::block findInst spare_${group}_$role]
  if {$inst eq "NULL"} {
    error "no spare_${group}_$role"
  }
  return $inst
}

proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
      lappend groups $group
    }
  }
  if {[llength $groups] == 0} {
    error "no spare groups in $::env(DESIGN_FILE)"
  }
  return [lsort $groups]
}

proc group_members {group} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

proc group_centre {group} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach inst [group_members $group] {
    lassign [box_um [$inst getBBox]] a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc flop_clock_net {group} {
  return [[[spare $group flop] findITerm CLK] getNet]
}

# The port that a spare flop's clock comes from, through single-input cells
proc clock_port {group} {
  set net [flop_clock_net $group]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Standard cells that are neither spares nor physical, as {name x y}
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [plain [$inst getName]] \
      [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
  }
  return $cells
}

# For each group, the cells that lose their only group within the limit when
# that group goes: group -> count of such cells.
proc sole_cover {cells limit} {
  set centres {}
  foreach group [spare_groups] {
    lappend centres $group {*}[group_centre $group]
  }
  set counts [dict create]
  foreach cell $cells {
    lassign $cell name x y
    set within {}
    foreach {group gx gy} $centres {
      if {abs($x - $gx) + abs($y - $gy) <= $limit} {
        lappend within $group
      }
    }
    if {[llength $within] == 1} {
      dict incr counts [lindex $within 0]
    }
  }
  return $counts
}

proc most_sole {counts} {
  set best ""
  set best_count 0
  dict for {group count} $counts {
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "no group is the only one within reach of any cell"
  }
  return $best
}

# MAIN
foreach name {DESIGN_FILE FAULT_SCRIPT FAULT_OUT} {
  if {![info exists ::env($name)]} {
    puts "apply_fault: $name is not set"
    exit 2
  }
}
if {[catch {
  load_design $::env(DESIGN_FILE)

  # The flow marks the spares and their tie nets do-not-touch, and the
  # database then refuses every edit of them.
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
    }
  }
  source $::env(FAULT_SCRIPT)
  if {[file extension $::env(FAULT_OUT)] eq ".odb"} {
    write_db $::env(FAULT_OUT)
  } else {
    write_def $::env(FAULT_OUT)
  }
} message]} {
  puts "apply_fault: [file tail $::env(FAULT_SCRIPT)] cannot apply: $message"
  exit 2
}
exit 0
