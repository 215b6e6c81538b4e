set folder [lindex $argv 0]
set sessions {func_SS func_FF shift_SS shift_FF}
set failures 0
set worst [dict create]
set classes [dict create]
set cells [dict create]
set order {drained_terms synchronizers apb_read prim_ready scan_links}


proc fail {message} {
  puts stderr "eco_record: FAIL $message"
  incr ::failures
}

# READING
# The release sessions time the release layout in the same way, for its
# worst slack alone.
set release_worst [dict create]
foreach session $sessions {
  set file $folder/release_$session.tsv
  if {![file exists $file]} {
    fail "no $file"
    continue
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "block"} {
      dict set release_worst $session [lindex $fields 4]
    }
  }
  close $channel
  if {![dict exists $release_worst $session]} {
    fail "no worst slack in $file"
  }
}
foreach session $sessions {
  set file $folder/$session.tsv
  if {![file exists $file]} {
    fail "no $file"
    continue
  }
  set channel [open $file]
  set ended 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      block {
        dict set worst $session [lindex $fields 4]
      }
      endpoint {
      }
      class {
        dict set classes $session [lindex $fields 4] [lrange $fields 5 6]
      }
      cells {
        dict set cells [lindex $fields 1] [lindex $fields 2]
      }
      clock_failures {
        if {[lindex $fields 1] != 0} {
          fail "[lindex $fields 1] new flops are not on an ungated leaf of their clock"
        }
      }
      end {
        set ended [expr {[lindex $fields 1] eq "ok"}]
      }
      default {
        fail "$session: unread line: $line"
      }
    }
  }
  close $channel
  if {!$ended} {
    fail "$session: the session did not end cleanly"
  }
}
foreach figure {added removed resized moved} {
  if {![dict exists $cells $figure]} {
    fail "no count of cells $figure"
  }
}
if {$failures} {
  exit 1
}

# TABLES
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  puts [join [lmap width $widths cell $header { format "%-*s" $width $cell }] "  "]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
  }
  puts $rule
  puts ""
}

proc signed {value} {
  if {[string is double -strict $value] && $value >= 0} {
    return +$value
  }
  return $value
}

puts "Cells against the routed release database"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set rows {}
foreach figure {added removed resized moved} {
  lappend rows [list $figure [dict get $cells $figure]]
}
lappend rows [list "fill and decap added by the finishing steps" [dict get $cells physical]]
table {Cells Count} $rows

puts "Worst slack of the new paths by class (ps)"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set rows {}
set block_row [list "whole block"]
set release_row [list "whole block, release 1.0"]
foreach session $sessions {
  lappend block_row [signed [dict get $worst $session]]
  lappend release_row [signed [dict get $release_worst $session]]
}
lappend rows $block_row $release_row
foreach name $order {
  set row [list $name]
  foreach session $sessions {
    if {[dict exists $classes $session $name]} {
      lappend row [signed [lindex [dict get $classes $session $name] 0]]
    } else {
      lappend row "-"
    }
  }
  lappend rows $row
}
table {Class "func, setup at SS" "func, hold at FF" "shift, setup at SS" "shift, hold at FF"} $rows

puts "Worst endpoint of each class, func"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set rows {}
foreach name $order {
  foreach session {func_SS func_FF} {
    if {[dict exists $classes $session $name]} {
      lassign [dict get $classes $session $name] slack end
      lappend rows [list $name $session [signed $slack] "``$end``"]
    }
  }
}
table {Class Session "Slack (ps)" Endpoint} $rows
