set report_limit 40
set failures 0

proc report_item {ok name detail} {
  if {$ok} {
    puts [format "  ok    %-20s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-20s %s" $name $detail]
    incr ::failures
  }
}

# DEF READING
# Only the header statements and the PINS section are read. A statement or
# pin attribute that the reader does not know stops it, so that nothing in
# the abstract goes unchecked.
proc next_statement {channel} {
  set statement {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    append statement " " $line
    if {[string index $line end] eq ";" || [regexp {^END\s} $line]} {
      return [string trim $statement]
    }
  }
  if {[string trim $statement] ne ""} {
    error "unterminated statement at the end of the file: [string range $statement 0 80]"
  }
  return ""
}

proc take_point {tokens index} {
  if {[lindex $tokens $index] ne "(" || [lindex $tokens [expr {$index + 3}]] ne ")"} {
    error "expected a point at '[lrange $tokens $index [expr {$index + 3}]]'"
  }
  set x [lindex $tokens [expr {$index + 1}]]
  set y [lindex $tokens [expr {$index + 2}]]
  if {![string is integer -strict $x] || ![string is integer -strict $y]} {
    error "point with a value that is not an integer: ( $x $y )"
  }
  return [list $x $y]
}

# One pin becomes a dict of name, direction, use and a list of ports, each
# with its shapes (layer and rectangle) and its placement.
proc parse_pin {statement} {
  set tokens [regexp -all -inline {\S+} [string trimright $statement ";"]]
  if {[lindex $tokens 0] ne "-"} {
    error "pin statement without a name: [string range $statement 0 80]"
  }
  set pin [dict create name [lindex $tokens 1] direction "" use "" ports {}]
  set ports {}
  set port {}
  set index 2
  set count [llength $tokens]
  while {$index < $count} {
    if {[lindex $tokens $index] ne "+"} {
      error "pin [dict get $pin name]: unexpected '[lindex $tokens $index]'"
    }
    set keyword [lindex $tokens [expr {$index + 1}]]
    incr index 2
    switch -- $keyword {
      NET {
        incr index
      }
      SPECIAL {
      }
      DIRECTION {
        dict set pin direction [lindex $tokens $index]
        incr index
      }
      USE {
        dict set pin use [lindex $tokens $index]
        incr index
      }
      PORT {
        if {$port ne ""} {
          lappend ports $port
        }
        set port [dict create shapes {} place {}]
      }
      LAYER {
        if {$port eq ""} {
          set port [dict create shapes {} place {}]
        }
        set layer [lindex $tokens $index]
        incr index
        if {[lindex $tokens $index] ne "("} {
          error "pin [dict get $pin name]: layer $layer has '[lindex $tokens $index]' where a rectangle was expected"
        }
        set lower [take_point $tokens $index]
        set upper [take_point $tokens [expr {$index + 4}]]
        incr index 8
        dict lappend port shapes [list $layer {*}$lower {*}$upper]
      }
      FIXED - PLACED - COVER {
        if {$port eq ""} {
          set port [dict create shapes {} place {}]
        }
        set point [take_point $tokens $index]
        set orient [lindex $tokens [expr {$index + 4}]]
        incr index 5
        dict set port place [list $keyword {*}$point $orient]
      }
      default {
        error "pin [dict get $pin name]: attribute '$keyword' is not read"
      }
    }
  }
  if {$port ne ""} {
    lappend ports $port
  }
  if {[llength $ports] == 0} {
    error "pin [dict get $pin name] has no shape"
  }
  foreach port $ports {
    if {[llength [dict get $port shapes]] == 0 || [llength [dict get $port place]] == 0} {
      error "pin [dict get $pin name] has a port without a shape or a placement"
    }
  }
  dict set pin ports $ports
  return $pin
}

# Returns a dict of units, die (its points) and pins (in the file's order).
proc read_def_abstract {path} {
  if {![file exists $path]} {
    error "no DEF at $path"
  }
  set channel [open $path]
  set abstract [dict create units "" die "" pins {}]
  set declared -1
  set closed 0
  while {[set statement [next_statement $channel]] ne ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $statement -> units]} {
      dict set abstract units $units
    } elseif {[regexp {^DIEAREA (.*);$} $statement -> points]} {
      set tokens [regexp -all -inline {\S+} $points]
      set die {}
      for {set index 0} {$index < [llength $tokens]} {incr index 4} {
        lappend die {*}[take_point $tokens $index]
      }
      dict set abstract die $die
    } elseif {[regexp {^PINS (\d+) ;$} $statement -> declared]} {
      set pins {}
      while {[set statement [next_statement $channel]] ne "END PINS"} {
        if {$statement eq ""} {
          error "PINS section without its end"
        }
        lappend pins [parse_pin $statement]
      }
      if {[llength $pins] != $declared} {
        error "PINS declares $declared pins and holds [llength $pins]"
      }
      dict set abstract pins $pins
      set closed 1
      break
    }
  }
  close $channel
  if {[dict get $abstract units] eq "" || [dict get $abstract die] eq "" || !$closed} {
    error "$path lacks its units, die area or PINS section"
  }
  return $abstract
}

# TABLE
# One row for each pin shape, in the order of the DEF.
proc write_table {abstract release} {
  puts "# Generated by scripts/abstract.tcl (make abstract-table) from the final DEF of release $release. Do not edit."
  puts "# units: database units per micron"
  puts "# die: outline points"
  puts "# pin: order, name, direction, use, port, layer, rectangle, placement"
  puts "units\t[dict get $abstract units]"
  puts "die\t[dict get $abstract die]"
  set order 0
  foreach pin [dict get $abstract pins] {
    incr order
    set number 0
    foreach port [dict get $pin ports] {
      incr number
      foreach shape [dict get $port shapes] {
        puts [join [list pin $order [dict get $pin name] [dict get $pin direction] [dict get $pin use] $number \
          [lindex $shape 0] [lrange $shape 1 4] [dict get $port place]] \t]
      }
    }
  }
}

# Reads the table back into the same form as the DEF reader gives.
proc read_table {path} {
  if {![file exists $path]} {
    error "no table at $path"
  }
  set channel [open $path]
  set abstract [dict create units "" die "" pins {}]
  set pins [dict create]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      units {
        dict set abstract units [lindex $fields 1]
      }
      die {
        dict set abstract die [lindex $fields 1]
      }
      pin {
        if {[llength $fields] != 9} {
          error "table line $line_number has [llength $fields] fields, not 9"
        }
        lassign $fields -> order name direction use number layer rectangle place
        if {![dict exists $pins $order]} {
          dict set pins $order [dict create name $name direction $direction use $use ports {}]
        }
        set ports [dict get $pins $order ports]
        if {[llength $ports] < $number} {
          lappend ports [dict create shapes {} place $place]
        }
        set port [lindex $ports [expr {$number - 1}]]
        dict lappend port shapes [list $layer {*}$rectangle]
        lset ports [expr {$number - 1}] $port
        dict set pins $order ports $ports
      }
      default {
        error "table line $line_number is not read: [string range $line 0 60]"
      }
    }
  }
  close $channel
  foreach order [lsort -integer [dict keys $pins]] {
    dict lappend abstract pins [dict get $pins $order]
  }
  if {[dict get $abstract units] eq "" || [dict get $abstract die] eq "" || [llength [dict get $abstract pins]] == 0} {
    error "$path lacks its units, die area or pins"
  }
  return $abstract
}

# COMPARISON
proc by_name {pins} {
  set named [dict create]
  foreach pin $pins {
    dict set named [dict get $pin name] $pin
  }
  return $named
}

# Names the first difference between two lists of ports.
proc port_difference {found expected} {
  if {[llength $found] != [llength $expected]} {
    return "[llength $found] ports, release [llength $expected]"
  }
  set number 0
  foreach port $found reference $expected {
    incr number
    if {[dict get $port place] ne [dict get $reference place]} {
      return "port $number placed [dict get $port place], release [dict get $reference place]"
    }
    set shapes [dict get $port shapes]
    set reference_shapes [dict get $reference shapes]
    if {[llength $shapes] != [llength $reference_shapes]} {
      return "port $number has [llength $shapes] shapes, release [llength $reference_shapes]"
    }
    set index [lsearch -exact -not [lmap a $shapes b $reference_shapes {expr {$a eq $b}}] 1]
    if {$index >= 0} {
      return "port $number shape [expr {$index + 1}] is [lindex $shapes $index], release [lindex $reference_shapes $index]"
    }
  }
  return ""
}

proc compare {layout table} {
  foreach key {units die} {
    report_item [expr {[dict get $layout $key] eq [dict get $table $key]}] $key \
      "[dict get $layout $key] (release [dict get $table $key])"
  }

  set layout_pins [by_name [dict get $layout pins]]
  set table_pins [by_name [dict get $table pins]]
  set missing [lmap name [dict keys $table_pins] {expr {[dict exists $layout_pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $layout_pins] {expr {[dict exists $table_pins $name] ? [continue] : $name}}]
  report_item [expr {[llength $missing] == 0}] ports_missing "[llength $missing] [lrange $missing 0 9]"
  report_item [expr {[llength $extra] == 0}] ports_added "[llength $extra] [lrange $extra 0 9]"

  set common [lmap pin [dict get $table pins] {
    set name [dict get $pin name]
    expr {[dict exists $layout_pins $name] ? $name : [continue]}
  }]
  set layout_order [lmap pin [dict get $layout pins] {
    set name [dict get $pin name]
    expr {[dict exists $table_pins $name] ? $name : [continue]}
  }]
  set position [lsearch -exact -not [lmap a $common b $layout_order {expr {$a eq $b}}] 1]
  if {$position < 0} {
    report_item 1 pin_order "[llength $common] ports in the release's order"
  } else {
    report_item 0 pin_order "position [expr {$position + 1}] holds [lindex $layout_order $position], release [lindex $common $position]"
  }

  set differing 0
  foreach name $common {
    set found [dict get $layout_pins $name]
    set expected [dict get $table_pins $name]
    foreach key {direction use} {
      if {[dict get $found $key] ne [dict get $expected $key]} {
        incr differing
        if {$differing <= $::report_limit} {
          report_item 0 "pin $name" "$key [dict get $found $key], release [dict get $expected $key]"
        }
      }
    }
    set difference [port_difference [dict get $found ports] [dict get $expected ports]]
    if {$difference ne ""} {
      incr differing
      if {$differing <= $::report_limit} {
        report_item 0 "pin $name" $difference
      }
    }
  }
  if {$differing > $::report_limit} {
    report_item 0 pins_more "[expr {$differing - $::report_limit}] more differences not printed"
  }
  report_item [expr {$differing == 0}] pin_shapes "$differing of [llength $common] ports differ in direction, use, shape or placement"
}

# MAIN
set command [lindex $argv 0]
if {[catch {
  switch -- $command {
    table {
      lassign $argv -> def release
      write_table [read_def_abstract $def] $release
    }
    check {
      lassign $argv -> def table
      puts "check_abstract: $def against $table"
      compare [read_def_abstract $def] [read_table $table]
    }
    default {
      error "usage: abstract.tcl table DEF RELEASE | check DEF TABLE"
    }
  }
} message]} {
  puts "check_abstract: FAIL (cannot run: $message)"
  exit 2
}
if {$command eq "check"} {
  if {$failures} {
    puts "check_abstract: FAIL ($failures items)"
    exit 1
  }
  puts "check_abstract: PASS"
}
exit 0
