# The model is read first, so that its units (ps, fF) become the session's.
# The macros' views are in ns and pF.
read_liberty $::env(VIEW_LIB)
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

# WRAPPER
# The model is timed as the only cell of a top whose ports carry the block's
# names, so that the block's own constraints apply unchanged.
set library [file rootname [file tail $::env(VIEW_LIB)]]
set widths {}
foreach pin [get_lib_pins $library/rast/*] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set direction [get_property $pin direction]
    set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
    dict set widths $base [list $direction $width]
  } elseif {![dict exists $widths $name]} {
    dict set widths $name [list [get_property $pin direction] 0]
  }
}
set out [open $::env(VIEW_WRAPPER) w]
puts $out "module rast_view_top ([join [dict keys $widths] {, }]);"
dict for {name shape} $widths {
  lassign $shape direction width
  puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $out "  rast model ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $::env(VIEW_WRAPPER)
link_design rast_view_top

# CONSTRAINTS
# The clocks are propagated, as in a chip after its own tree, because with
# ideal clocks the timer takes the block's insertion delay off every arc.
# The derates stay: the model's setup and hold arcs already hold the block's
# derates and take no more, while its clock-to-output arcs are written
# without them.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# PORT TIMING
source [file join [file dirname [info script]] views_ports.tcl]
if {$::env(VIEW_MODE) eq "shift"} {
  write_scan_enable_timing $::env(VIEW_PORTS) 0
} else {
  write_port_timing $::env(VIEW_PORTS)
}
