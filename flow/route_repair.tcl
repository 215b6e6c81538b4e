# ROUTER MARKERS
# The router can leave a knot of two or three nets at a macro pin after all
# its rounds, and further rounds leave it as it is. Those nets alone, with
# their wires removed and routed again from the global route, route clean, so
# that is done here a few times before the database goes on.
proc marker_nets {report} {
  set names {}
  set markers 0
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return [list $markers $names]
}

proc repair_route_markers {report {tries 3}} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= $tries} {incr try} {
    lassign [marker_nets $report] markers names
    if {$markers == 0} {
      return
    }
    puts "route repair: $markers router markers, nets routed again: [join $names { }]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::warn FLW 920 "route repair: no net $name"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 0
  }
  lassign [marker_nets $report] markers names
  puts "route repair: $markers router markers left after $tries tries"
}
