set folder [lindex $argv 0]
set sessions {func_SS func_FF shift_SS shift_FF}
set failures 0
foreach name {source worst classes order stalls holds cells group_count group_area failing} {
  set $name {}
}

proc fail {message} {
  puts stderr "path_record: FAIL $message"
  incr ::failures
}

# READING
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
      session {
        dict set source $session [lrange $fields 4 5]
      }
      worst {
        dict set worst $session [lindex $fields 2]
      }
      class {
        set name [lindex $fields 1]
        if {[dict exists $classes $session $name]} {
          fail "$session: class $name reported twice"
        }
        dict set classes $session $name [lrange $fields 3 end]
        if {$session eq "func_SS"} {
          lappend order $name
        }
      }
      stall {
        dict set stalls $session [lindex $fields 1] [lrange $fields 2 end]
      }
      failing {
        if {[llength $fields] != 8} {
          fail "$session: unread line: $line"
        }
        dict set failing $session [lindex $fields 1] [lrange $fields 2 end]
      }
      hold_buffer {
        dict set holds $session [lindex $fields 1] [lrange $fields 2 end]
      }
      cells {
        dict set cells [lindex $fields 1] [lrange $fields 2 3]
      }
      error {
        fail "$session: [lindex $fields 1]"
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
if {$failures} {
  exit 1
}

# CHECKS ACROSS SESSIONS
foreach session $sessions {
  foreach name $order {
    if {![dict exists $classes $session $name]} {
      fail "$session: no row for $name"
      continue
    }
    set status [lindex [dict get $classes $session $name] 0]
    if {$status ni {ok absent}} {
      fail "$session: $name is $status"
    }
  }
  if {[dict size [dict get $classes $session]] != [llength $order]} {
    fail "$session: the classes differ from those of func_SS"
  }
}
foreach session {func_FF shift_FF} {
  if {![dict exists $holds $session]} {
    fail "$session: no hold buffers reported"
  } elseif {[dict size [dict get $holds $session]] != [lindex [dict get $cells "hold buffers"] 0]} {
    fail "$session: [dict size [dict get $holds $session]] hold buffers traced of [lindex [dict get $cells {hold buffers}] 0]"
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
  puts [table_line $widths $header]
  puts $rule
  foreach row $rows {
    puts [table_line $widths $row]
  }
  puts $rule
  puts ""
}

proc table_line {widths cells} {
  set parts {}
  foreach width $widths cell $cells {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts "  "]]
}

proc signed {value} {
  if {$value >= 0} {
    return +$value
  }
  return $value
}

proc cell_text {fields} {
  lassign $fields status slack
  if {$status eq "absent"} {
    return [string map {"no hold check, by the constraints" "no hold check"} $slack]
  }
  return [signed $slack]
}

set root [pwd]/
set layout [string map [list $root ""] [lindex [dict get $source func_SS] 0]]
set slow [string map [list $root ""] [lindex [dict get $source func_SS] 1]]
set fast [string map [list $root ""] [lindex [dict get $source func_FF] 1]]
puts "Layout ``$layout``, parasitics ``$slow`` (SS) and ``$fast`` (FF)."
puts ""
puts "Worst slack by class (ps)"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set rows [list [list "whole design" {*}[lmap session $sessions { signed [dict get $worst $session] }]]]
foreach name $order {
  lappend rows [list $name {*}[lmap session $sessions { cell_text [dict get $classes $session $name] }]]
}
table {Class "func, setup at SS" "func, hold at FF" "shift, setup at SS" "shift, hold at FF"} $rows

foreach session {func_SS shift_SS} {
  if {![dict exists $failing $session "whole design"]} {
    fail "$session: no count of failing endpoints"
  }
}
if {$failures} {
  exit 1
}
foreach session {func_SS shift_SS} title {"Failing setup endpoints by class, func at SS" "Failing setup endpoints by class, shift at SS"} {
  puts $title
  puts [string repeat ~ [string length $title]]
  puts ""
  set rows {}
  foreach name [list "whole design" {*}$order] {
    if {![dict exists $failing $session $name]} {
      continue
    }
    lassign [dict get $failing $session $name] count total lvt slvt rvt other
    if {$count == 0 && $name ne "whole design"} {
      continue
    }
    lappend rows [list $name $count $total $lvt $slvt $rvt $other]
  }
  table {Class "Failing endpoints" "TNS (ps)" "LVT cells" "SLVT cells" "RVT cells" "Other cells"} $rows
}

foreach session {func_SS func_FF} title {"Worst setup path of each class, func at SS" "Worst hold path of each class, func at FF"} {
  puts $title
  puts [string repeat ~ [string length $title]]
  puts ""
  set rows {}
  foreach name $order {
    lassign [dict get $classes $session $name] status slack start end depth share data clock
    if {$status ne "ok"} {
      continue
    }
    lappend rows [list $name [signed $slack] "``$start``" "``$end``" $depth $share $data $clock]
  }
  table {Class "Slack (ps)" Start End Depth "Wire (%)" "Data (ps)" "Capture clock (ps)"} $rows
}

puts "Stall copies"
puts "~~~~~~~~~~~~"
puts ""
set rows {}
dict for {copy fields} [dict get $stalls func_SS] {
  lassign $fields fanout flops gates others setup_flop setup_gate
  lassign [dict get $stalls func_FF $copy] - - - - hold_flop hold_gate
  set values [lmap value [list $setup_flop $setup_gate $hold_flop $hold_gate] {
    expr {$value eq "none" ? "none" : [signed $value]}
  }]
  lappend rows [list "``$copy``" $fanout $flops $gates $others {*}$values]
}
table {Copy Fanout "Flops reached" "Clock gates reached" "Other ends" "Setup to a flop (SS)" "Setup to a gate (SS)" "Hold to a flop (FF)" "Hold to a gate (FF)"} $rows

puts "Cells of the final layout"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set rows {}
set total_count 0
set total_area 0.0
foreach kind {logic flops "clock gates" "clock-tree buffers" "hold buffers" "timing-repair buffers" "timing-repair logic" "port buffers" "tie cells" macros taps fill} {
  if {![dict exists $cells $kind]} {
    lappend rows [list $kind 0 0.0]
    continue
  }
  lassign [dict get $cells $kind] count area
  lappend rows [list $kind $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
foreach kind [dict keys $cells] {
  if {$kind ni [lmap row $rows { lindex $row 0 }]} {
    fail "cell kind $kind has no row"
  }
}
lappend rows [list total $total_count [format %.1f $total_area]]
table {Kind Count "Area (um2)"} $rows

puts "Hold buffers by place and need"
puts "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~"
puts ""
set groups {}
dict for {name fields} [dict get $holds func_FF] {
  lassign $fields link area slack added without
  if {![dict exists $holds shift_FF $name]} {
    fail "hold buffer $name is missing at shift FF"
    continue
  }
  set shift_without [lindex [dict get $holds shift_FF $name] 4]
  if {$slack eq "untimed" || [lindex [dict get $holds shift_FF $name] 2] eq "untimed"} {
    set need "on no timed path"
  } else {
    set in_func [expr {$without < 0}]
    set in_shift [expr {$shift_without < 0}]
    set need [lindex {"neither mode" "shift only" "func only" "both modes"} [expr {2 * $in_func + $in_shift}]]
  }
  set key [list [expr {$link eq "scan" ? "scan link" : "functional path"}] $need]
  dict incr group_count $key
  dict set group_area $key [expr {[dict exists $group_area $key] ? [dict get $group_area $key] + $area : $area}]
}
set rows {}
foreach place {"scan link" "functional path"} {
  foreach need {"both modes" "func only" "shift only" "neither mode" "on no timed path"} {
    set key [list $place $need]
    if {[dict exists $group_count $key]} {
      lappend rows [list $place $need [dict get $group_count $key] [format %.1f [dict get $group_area $key]]]
    }
  }
}
table {"Sits on" "Hold missed without its chain" Count "Area (um2)"} $rows

if {$failures} {
  exit 1
}
