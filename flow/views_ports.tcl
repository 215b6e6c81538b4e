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
  scan_en  {scan_en}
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

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so its own arcs are timed here
# with that lifted. The constraints give scan_en an input delay against clk
# alone, so it is set against one clock at a time instead, and every path then
# starts and ends on that clock, clear of the bound on the crossings.
proc write_scan_enable_timing {file_name count_endpoints} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  unset_input_delay -clock [get_clocks clk] $port
  set out [open $file_name w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $port
    foreach kind {setup hold} {
      puts $out "scan_en_$name scan_en $kind [port_figure $port $kind]"
    }
    if {$count_endpoints} {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        set endpoints [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
        puts $out "test_enables $name $kind [llength $endpoints]"
      }
    }
    unset_input_delay -clock $clock $port
  }

  # Every scan flop and clock gate has its test enable on a pin named SE. A
  # spare flop's is held by its group's tie, outside scan.
  if {$count_endpoints} {
    set enables [lmap pin [get_pins -hierarchical */SE] {get_full_name $pin}]
    puts $out "test_enables all pins [llength [lsearch -all -inline -not -glob $enables spare_*]]"
  }
  close $out
}
