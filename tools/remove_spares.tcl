lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# SPARE INSTANCES
# A spare may drive nothing but its group's tie net, and that net may reach
# nothing but spares. Both are checked before the spares leave the netlist.
set outputs {Y QN}
set removed 0
set ties {}
foreach {statement cell name pins} [regexp -all -inline {\n\s*(\w+)\s+\\?(spare_\w+)\s*\(([^;]*)\);} $text] {
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)]*?)\s*\)} $pins] {
    if {$pin in $outputs && $net ne ""} {
      error "spare $name drives $net from $pin"
    }
    if {$pin eq "L"} {
      if {![regexp {^spare_\d+_low$} $net]} {
        error "spare tie $name drives $net"
      }
      lappend ties $net
    }
  }
  set at [string first $statement $text]
  set text [string replace $text $at [expr {$at + [string length $statement] - 1}] ""]
  incr removed
}
foreach net $ties {
  if {[regsub -all [format {\n\s*wire\s+%s\s*;} $net] $text "" text] != 1} {
    error "no single declaration of $net"
  }
}
if {[regexp {spare_\w+} $text found]} {
  error "$found is still read after the spares are removed"
}
if {$removed == 0} {
  error "no spare cells in $source"
}
puts "remove_spares: $removed spare cells and [llength $ties] tie nets taken out of $source"

set file [open $target w]
puts -nonewline $file $text
close $file
