foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The functional constraints are read with RAST_VIEWS set, which drops the
# driving cell on the inputs. The model would otherwise count that cell's
# delay into every input arc, and the integrating design adds its own driver.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# SCAN ENABLE
# The constraints hold scan_en at 0 by case analysis, which would leave the
# model without arcs on it. The case analysis is lifted here, so that the
# model carries setup and hold arcs from scan_en to every scan flop and clock
# gate at each clock, and the integrating design can time its test mode, where
# scan_en changes between shift and capture. scan_en feeds only the test
# enables, so the port arcs stay as they were.
unset_case_analysis [get_ports scan_en]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name rast $::env(VIEW_LIB)

# TYPICAL-ONLY MACROS
# The register files and SRAMs have typical timing only, which the constraints
# derate by 10%. A port's setup, hold or clock-to-output group is marked when a
# timed path of that port runs through a macro, and a clock's minimum period
# when its worst path does.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256"]]
set marked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    foreach {delay type} {max setup_rising min hold_rising} {
      if {[llength [find_timing_paths -from $port -through $macro_pins -path_delay $delay]]} {
        dict set marked $name $type 1
      }
    }
  } else {
    foreach delay {max min} {
      if {[llength [find_timing_paths -through $macro_pins -to $port -path_delay $delay]]} {
        dict set marked $name rising_edge 1
      }
    }
  }
}
foreach clock [all_clocks] {
  set worst [find_timing_paths -path_group [get_name $clock] -path_delay max]
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] ref_name] in {fakeregfile_128x64 fakeram7_64x256}} {
      dict set marked [get_name $clock] minimum_period 1
    }
  }
}

set in [open $::env(VIEW_LIB)]
set lines [split [read $in] "\n"]
close $in
set groups 0
set count 0
set result {}
foreach line $lines {
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  lappend result $line
  if {[regexp {^\s+timing_type : (\w+);} $line -> type]} {
    incr groups
    if {[dict exists $marked $pin $type]} {
      regexp {^\s+} $line indent
      lappend result "${indent}typical_only_macro : true;"
      incr count
    }
  }
}
set note "The register files and SRAMs inside have typical timing only, taken with a 10% derate.\
 Timing groups with typical_only_macro true rest on a path through them: $count of $groups groups.\
 The scan_en arcs apply in test, where scan_en changes between shift and capture with both clocks at 10 ns.\
 In functional operation scan_en is held at 0 by case analysis, which leaves them untimed."
set text [join $result "\n"]
set text [regsub {\n  comment : "";} $text "\n  comment : \"$note\";\n  define (typical_only_macro, timing, boolean);"]
set out [open $::env(VIEW_LIB) w]
puts -nonewline $out $text
close $out
puts "typical-only macro arcs: $count of $groups timing groups"
