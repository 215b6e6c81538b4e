# EDGES
# Each pin must reach the block edge that the floorplan gives its interface.
proc expected_edge {name} {
  foreach {pattern edge} {prim_* west tile_* east apb_* south clk south rst_n south scan_* south} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return none
}

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster rast]
if {$master eq "NULL"} {
  puts "views: FAIL  no cell rast in $::env(VIEW_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set faults {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  lappend signal_pins $name
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ne [list [expected_edge $name]]} {
    lappend faults "$name on '$edges', expected [expected_edge $name]"
  }
}
puts "views: [llength $signal_pins] signal pins in the abstract"

# LIBERTY
# Each timing model must load and hold the same signal pins as the abstract.
# Buses are listed whole and by bit, and only the bits are compared.
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
  set library [file rootname [file tail $file]]
  set names [lmap pin [get_lib_pins -quiet $library/rast/*] {get_name $pin}]
  set buses [lsort -unique [lmap name $names {regexp -inline {^[^\[]+(?=\[)} $name}]]
  set model_pins {}
  foreach name $names {
    if {$name ni $buses && $name ni {VDD VSS}} {
      lappend model_pins $name
    }
  }
  set missing [lmap pin $signal_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
  set extra [lmap pin $model_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    lappend faults "$file: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  puts "views: [llength $model_pins] signal pins in $library"
}

foreach fault $faults {
  puts "views: $fault"
}
if {[llength $faults]} {
  puts "views: FAIL"
  exit 1
}
puts "views: PASS"
