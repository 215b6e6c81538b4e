lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# The outputs stay as wires, so that the cells which drive them are kept.
foreach port $ports {
  set header_start [regexp -indices -inline {module\s+\S+\s*\(} $text]
  if {$header_start eq ""} {
    error "no module header in $source"
  }
  set open_at [lindex $header_start 0 1]
  set close_at [string first ")" $text $open_at]
  set header [string range $text $open_at $close_at]
  set names [lmap name [split [string range $header 1 end-1] ","] {string trim $name}]
  set kept [lsearch -all -inline -exact -not $names $port]
  if {[llength $kept] == [llength $names]} {
    error "$port is not a port of the first module in $source"
  }
  set text [string replace $text $open_at $close_at "([join $kept {, }])"]
  set declaration [format {\moutput(\s*\[[^\]]*\])?\s+%s\s*;} $port]
  set count [regsub $declaration $text "wire\\1 $port;" text]
  if {$count != 1} {
    error "no single output declaration of $port in $source"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
