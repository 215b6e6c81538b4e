# PORT GROUPS
set port_groups {
  prim_in  {prim_valid prim_data[*]}
  prim_out {prim_ready}
  tile_out {tile_valid tile_data[*]}
  tile_in  {tile_ready}
  apb_in   {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out  {apb_prdata[*] apb_pready apb_pslverr}
  scan_in  {scan_in[*]}
  scan_out {scan_out[*]}
}

# Each figure is the one that a timing model holds for the port: the setup and
# hold requirement of an input against the clock pin, and the late and early
# clock-to-output delay of an output. Only paths within the port's own clock
# count, because the crossings are bounded by max delays instead.
proc port_figure {port kind} {
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set paths [find_timing_paths -from $port -path_delay $delay]
    if {![llength $paths]} {
      return none
    }
    set clock [get_property [lindex $paths 0] startpoint_clock]
    set paths [find_timing_paths -from $port -to $clock -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
    if {![llength $paths]} {
      return none
    }
    set clock [get_property [lindex $paths 0] endpoint_clock]
    set paths [find_timing_paths -from $clock -to $port -path_delay $delay]
  }
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set slack [get_property $path slack]
  switch $kind {
    setup { set figure [expr {[get_property $clock period] - $slack - [get_property [lindex $points 0] arrival]}] }
    hold  { set figure [expr {[get_property [lindex $points 0] arrival] - $slack}] }
    default { set figure [get_property [lindex $points end] arrival] }
  }
  return [format %.3f $figure]
}

proc write_port_timing {file_name} {
  global port_groups
  set out [open $file_name w]
  foreach {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
      set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
      foreach kind $kinds {
        puts $out "$group [get_full_name $port] $kind [port_figure $port $kind]"
      }
    }
  }
  close $out
}
