lassign $argv source target patch

set file [open $source]
set text [read $file]
close $file

# PATCH
# A metal-only patch keeps the spares that it names, and the tie cells that
# they or the patched design pins still read.
set used [dict create]
set patch_nets [dict create]
if {$patch ne ""} {
  set file [open $patch]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [split [string trimright $line "\r"] "\t"]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {connect disconnect}} {
      error "$patch:$number is not 'action instance pin net': $line"
    }
    lassign $fields action name pin net
    if {[string match spare_* $name]} {
      dict set used $name 1
    }
    if {$action eq "connect"} {
      dict set patch_nets $net 1
    }
  }
  close $file
  if {[dict size $used] == 0} {
    error "$patch uses no spare cell"
  }
}

# SPARE INSTANCES
# A spare may drive nothing but its group's tie net, and that net may reach
# nothing but spares. Both are checked before the spares leave the netlist.
set outputs {Y QN}
set removed 0
set ties {}
set kept {}
set tie_cells {}
foreach {statement cell name pins} [regexp -all -inline {\n\s*(\w+)\s+\\?(spare_\w+)\s*\(([^;]*)\);} $text] {
  if {[dict exists $used $name]} {
    lappend kept $name $statement
    continue
  }
  set tie_net ""
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)]*?)\s*\)} $pins] {
    if {$pin in $outputs && $net ne ""} {
      error "spare $name drives $net from $pin[expr {$patch eq "" ? "" : ", and the patch does not name it"}]"
    }
    if {$pin eq "L"} {
      if {![regexp {^spare_\d+_low$} $net]} {
        error "spare tie $name drives $net"
      }
      set tie_net $net
    }
  }
  if {$patch ne "" && $tie_net ne ""} {
    lappend tie_cells $name $statement $tie_net
    continue
  }
  if {$tie_net ne ""} {
    lappend ties $tie_net
  }
  set at [string first $statement $text]
  set text [string replace $text $at [expr {$at + [string length $statement] - 1}] ""]
  incr removed
}
foreach name [dict keys $used] {
  if {$name ni $kept} {
    error "spare $name of the patch is not in $source"
  }
}

# TIE CELLS OF A PATCH
# A tie stays where a kept spare reads its net, or where a design pin does and
# the patch connects that net. Any other reader is an error.
set kept_ties {}
foreach {name statement net} $tie_cells {
  set reader [format {\(\s*%s\s*\)} $net]
  set by_spares 0
  foreach {spare spare_statement} $kept {
    incr by_spares [regexp -all $reader $spare_statement]
  }
  set by_design [expr {[regexp -all $reader $text] - $by_spares - 1}]
  if {$by_design > 0 && ![dict exists $patch_nets $net]} {
    error "$net of spare $name reaches the design, and the patch does not connect it"
  }
  if {$by_spares + $by_design > 0} {
    lappend kept_ties $name $net
    continue
  }
  lappend ties $net
  set at [string first $statement $text]
  set text [string replace $text $at [expr {$at + [string length $statement] - 1}] ""]
  incr removed
}

foreach net $ties {
  if {[regsub -all [format {\n\s*wire\s+%s\s*;} $net] $text "" text] != 1} {
    error "no single declaration of $net"
  }
}
set allowed [concat [dict keys $used] $kept_ties [dict keys $patch_nets]]
foreach found [regexp -all -inline {spare_\w+} $text] {
  if {$found ni $allowed} {
    error "$found is still read after the spares are removed"
  }
}
if {$removed == 0 && [llength $kept] == 0} {
  error "no spare cells in $source"
}
set summary "remove_spares: $removed spare cells and [llength $ties] tie nets taken out of $source"
if {$patch ne ""} {
  append summary ", [dict size $used] spares of the patch kept ([join [lsort [dict keys $used]] {, }])"
  append summary " with [expr {[llength $kept_ties] / 2}] tie cells"
}
puts $summary

set file [open $target w]
puts -nonewline $file $text
close $file
