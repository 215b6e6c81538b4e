# Rows of the patch table as {action instance pin net}.
proc patch_rows {} {
  set channel [open $::env(SPARE_PATCH)]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend rows [split [string trimright $line "\r"] "\t"]
    }
  }
  close $channel
  if {[llength $rows] == 0} {
    error "no rows in $::env(SPARE_PATCH)"
  }
  return $rows
}

# instance/pin -> the net that the rows leave it on, empty for none
proc patch_result {rows} {
  set result [dict create]
  foreach row $rows {
    lassign $row action name pin net
    dict set result $name/$pin [expr {$action eq "connect" ? $net : ""}]
  }
  return $result
}

proc patch_spares {rows} {
  set names {}
  foreach row $rows {
    if {[string match spare_* [lindex $row 1]] && [lindex $row 1] ni $names} {
      lappend names [lindex $row 1]
    }
  }
  if {[llength $names] == 0} {
    error "the patch uses no spare"
  }
  return $names
}

proc find_net {name} {
  foreach net [$::block getNets] {
    if {[plain [$net getName]] eq $name} {
      return $net
    }
  }
  error "no net $name"
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}
