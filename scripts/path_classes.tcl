set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check [dict get {SS max FF min} $corner]
set output [open $::env(PATHS_OUT).part w]
set failures 0
set_thread_count $::env(PATHS_THREADS)

proc emit {args} {
  puts $::output [join $args \t]
}

proc fail {message} {
  puts "path_classes: FAIL $message"
  emit error $message
  incr ::failures
}

proc ps {value} {
  return [format %.1f $value]
}

# LIBRARIES AND LAYOUT
# One corner a session, since several corners in one session mix the clock
# latencies of the slow and fast views.
set libraries $::env(PATHS_LIBS)
if {[llength $libraries] != 12} {
  error "expected 10 cell libraries and 2 macro views at $corner, got [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DESIGN_FILE)

# A stage before routing is timed on estimated parasitics (SPEF_FILE set to
# placement or global_route), and detailed placement with ideal clocks since
# it has no tree yet.
set parasitics $::env(SPEF_FILE)
proc load_parasitics {} {
  if {$::parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } elseif {$::parasitics eq "global_route"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  } else {
    read_spef $::parasitics
  }
}
load_parasitics

# TIMER SETTINGS
# The tool include's settings have the router's timer take each input of a
# gate on its own, as sign-off's timer does. Its default model of inputs that
# switch together puts single ends up to 33 ps worse than sign-off.
eval $::env(RAST_TIMER_SETTINGS)

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, behind the built tree and with
# every real clock propagated. The SDC sets the 5% derates and the 10% derate
# on the register files' and SRAMs' typical-only views.
set ::clock_tree_built [expr {$parasitics ne "placement"}]
source $::env(PROJECT_DIR)/constraints/rast_$mode.sdc
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# The SDC set port loads after asking for clock arrivals, and such loads are
# timed only once the parasitics are read again.
load_parasitics

emit session $mode $corner $check $::env(DESIGN_FILE) $::env(SPEF_FILE)
emit worst $check [ps [expr {[sta::worst_slack_cmd $check] * 1e12}]]

# REGISTERS BY UNIT
set unclocked 0
set flop_clock [dict create]
set flop_data [dict create]
set scan_data {}
set macro_clock [dict create]
set macro_input [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [get_property $pin name]
    if {[get_property $pin is_register_clock] || ($macro && [string match *clk $port])} {
      if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
      }
      dict lappend [expr {$macro ? "macro_clock" : "flop_clock"}] $name $pin
    } elseif {$macro} {
      dict lappend macro_input $name $pin
    } elseif {$port eq "D"} {
      dict lappend flop_data $name $pin
    } elseif {$port eq "SI"} {
      lappend scan_data $pin
    }
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins reached by no clock"
}

proc pins_under {table prefix} {
  set found {}
  dict for {name pins} [set ::$table] {
    if {$prefix eq "" || [string match $prefix* $name]} {
      lappend found {*}$pins
    }
  }
  return $found
}

proc pins_apart {table prefix} {
  set found {}
  dict for {name pins} [set ::$table] {
    if {![string match $prefix* $name]} {
      lappend found {*}$pins
    }
  }
  return $found
}

set gate_enable {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gate_enable [get_pins -of_objects $cell -filter "name == ENA"]
}

# PATH FIGURES
# Logic depth counts the cell arcs after the launching register, and the wire
# share is the part of the data path's delay spent between pins of different
# cells.
proc path_figures {end} {
  set points [get_property $end points]
  set launch_pin [get_property [lindex $points 0] pin]
  set macro_start [expr {![get_property $launch_pin is_port] && ![get_property $launch_pin is_register_clock]}]
  set depth 0
  set wire 0.0
  set previous ""
  set previous_time 0.0
  set first_time ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set owner [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    if {$first_time eq ""} {
      set first_time $time
    } elseif {$owner ne "" && $owner eq $previous_owner} {
      if {![get_property $previous is_register_clock]} {
        incr depth
      }
    } else {
      set wire [expr {$wire + $time - $previous_time}]
    }
    set previous $pin
    set previous_owner $owner
    set previous_time $time
  }
  # A path out of a macro starts at its output pin, so the access time is
  # taken from the launching clock's latency instead.
  if {$macro_start} {
    set first_time [expr {[$end source_clk_latency] * 1e12}]
  }
  set total [expr {$previous_time - $first_time}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list $depth [format %.0f $share] [ps $total]]
}

proc worst_path {from to {through {}}} {
  set options [list -path_delay $::check -group_path_count 1 -endpoint_path_count 1]
  foreach {option pins} [list -from $from -to $to -through $through] {
    if {[llength $pins]} {
      lappend options $option $pins
    }
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# $name class, $checks the checks it has, $modes the modes it is timed in
proc report_class {name checks modes from to {through {}}} {
  if {$::mode ni $modes} {
    emit class $name $::check absent "timed in [join $modes { and }] only"
    return
  }
  if {$::check ni $checks} {
    emit class $name $::check absent "no hold check, by the constraints"
    return
  }
  foreach {label pins} [list from $from to $to] {
    if {$pins eq "none"} {
      fail "$name: no $label pins"
      emit class $name $::check error "no $label pins"
      return
    }
  }
  set end [worst_path [expr {$from eq "all" ? {} : $from}] [expr {$to eq "all" ? {} : $to}] $through]
  if {$end eq ""} {
    fail "$name: no constrained path"
    emit class $name $::check error "no constrained path"
    return
  }
  lassign [path_figures $end] depth share data
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set clock [ps [expr {[$end target_clk_delay] * 1e12}]]
  emit class $name $::check ok [ps [expr {[$end slack] * 1e12}]] $start $finish $depth $share $data $clock
  if {$::check eq "max"} {
    report_failing $name [expr {$from eq "all" ? {} : $from}] [expr {$to eq "all" ? {} : $to}] $through
  }
}

# FAILING ENDPOINTS
# Every endpoint of a class with negative setup slack, its total, and the
# cells on those paths by threshold voltage, each cell counted once.
proc vt_of {master} {
  if {[string match *_SL $master]} {
    return slvt
  } elseif {[string match *_L $master]} {
    return lvt
  } elseif {[string match *_R $master]} {
    return rvt
  }
  return other
}

proc report_failing {name from to {through {}}} {
  set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach {option pins} [list -from $from -to $to -through $through] {
    if {[llength $pins]} {
      lappend options $option $pins
    }
  }
  set count 0
  set total 0.0
  set seen [dict create]
  foreach end [find_timing_paths {*}$options] {
    if {[$end slack] >= 0} {
      continue
    }
    incr count
    set total [expr {$total + [$end slack]}]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_property $pin instance]
      dict set seen [get_full_name $cell] [vt_of [get_property $cell ref_name]]
    }
  }
  set vts [dict create lvt 0 slvt 0 rvt 0 other 0]
  dict for {cell vt} $seen {
    dict incr vts $vt
  }
  emit failing $name $count [ps [expr {$total * 1e12}]] {*}[dict values $vts]
}

proc nonempty {pins} {
  return [expr {[llength $pins] ? $pins : "none"}]
}

# UNITS
set units {
  convert        u_front_end.u_convert.
  classify       u_front_end.u_classify.
  splitter       u_front_end.u_splitter.
  reciprocal     u_front_end.u_reciprocal.
  projection     u_front_end.u_project.
  "edge setup"   u_edge_setup.
  "tile walker"  u_tile_walker.
  "coverage array" u_coverage.
  "input queue control" u_input_queue.
  "setup queue control" u_setup_queue.
  "output queue control" u_output_queue.
  "APB registers" u_apb_regs.
  "configuration transfer" u_config_sync.
}
if {$check eq "max"} {
  report_failing "whole design" {} {}
}
set both {func shift}
foreach {label prefix} $units {
  report_class "$label, register to register" {max min} $both \
    [nonempty [pins_under flop_clock $prefix]] [nonempty [pins_under flop_data $prefix]]
}

# PORTS
# The output rows read up to 32 ps worse than sign-off. The router's timer
# derates the clock of an output delay's reference register as a capture
# clock, with reconvergence credit, where sign-off's timer derates it like the
# data path and gives no credit.
set prim_inputs [get_ports {prim_valid prim_data[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
report_class "prim_* to the port registers" {max min} $both $prim_inputs all
report_class "prim_ready out" {max min} $both all [get_ports prim_ready]
report_class "tile register to tile_*" {max min} $both all [get_ports {tile_valid tile_data[*]}]
report_class "tile_ready in" {max min} $both [get_ports tile_ready] all
report_class "APB in" {max min} $both $apb_inputs all
report_class "APB out" {max min} $both all $apb_outputs
report_class "scan_in and scan_en in" {max min} $both [get_ports {scan_in[*] scan_en}] all
report_class "scan_out out" {max min} $both all [get_ports {scan_out[*]}]
report_class "scan links, flop to SI" {max min} $both [nonempty [pins_under flop_clock ""]] [nonempty $scan_data]

# MEMORIES
# The macros' views are typical only, so these rows are estimates.
set queues {
  "input queue" u_input_queue.
  "setup queue" u_setup_queue.
  "output queue" u_output_queue.
}
foreach {label prefix} $queues {
  report_class "into the $label macros (estimate)" {max min} $both \
    all [nonempty [pins_under macro_input $prefix]]
  report_class "out of the $label macros (estimate)" {max min} $both \
    [nonempty [pins_under macro_clock $prefix]] all
}

# CLOCK GATES
report_class "clock-gate enables" {max min} $both all [nonempty $gate_enable]

# STALL COPIES
set stall_clock [pins_under flop_clock u_stall.]
report_class "stall copies to pipeline enables" {max min} $both \
  [nonempty $stall_clock] [nonempty [pins_apart flop_data u_stall.]]
report_class "stall copies to clock-gate enables" {max min} $both \
  [nonempty $stall_clock] [nonempty $gate_enable]

foreach cell [lsort -dictionary [get_cells u_stall.*]] {
  set copy [regsub {\$.*} [get_full_name $cell] ""]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects $output_pin]]] - 1}]
  set flops 0
  set gates 0
  set others 0
  foreach pin [get_fanout -from $output_pin -endpoints_only] {
    if {[get_property $pin is_port]} {
      incr others
      continue
    }
    set cell_name [get_property [get_property $pin instance] ref_name]
    set port [get_property $pin name]
    if {[string match ICG* $cell_name] && $port eq "ENA"} {
      incr gates
    } elseif {$port eq "D"} {
      incr flops
    } elseif {$port ne "SI" && ![get_property $pin is_register_clock]} {
      incr others
    }
  }
  set slacks {}
  foreach to [list [pins_apart flop_data u_stall.] $gate_enable] count [list $flops $gates] {
    if {$count == 0} {
      lappend slacks none
      continue
    }
    set end [worst_path $clock_pin $to]
    if {$end eq ""} {
      fail "$copy: no constrained path to its $count loads"
      lappend slacks error
    } else {
      lappend slacks [ps [expr {[$end slack] * 1e12}]]
    }
  }
  emit stall $copy $fanout $flops $gates $others {*}$slacks
}

# BROADCASTS
report_class "coefficient broadcast into the coverage array" {max min} $both \
  [nonempty [pins_under flop_clock u_tile_walker.copies]] [nonempty [pins_under flop_data u_coverage.]]
report_class "shared reciprocal into projection" {max min} $both \
  [nonempty [pins_under flop_clock u_front_end.u_reciprocal.]] [nonempty [pins_under flop_data u_front_end.u_project.]]
report_class "shared reciprocal into the splitter" {max min} $both \
  [nonempty [pins_under flop_clock u_front_end.u_reciprocal.]] [nonempty [pins_under flop_data u_front_end.u_splitter.]]

# CROSSINGS AND RESETS
set apb_clock [get_clocks apb_clk]
set core_clock [get_clocks clk]
report_class "crossing apb_clk to clk (one core period)" {max} $both $apb_clock $core_clock
report_class "crossing clk to apb_clk (one core period)" {max} $both $core_clock $apb_clock
report_class "rst_n and apb_rst_n to the first stages (one core period)" {max} $both [get_ports {rst_n apb_rst_n}] all
report_class "core reset synchronizer to every flop" {max min} $both \
  [nonempty [pins_under flop_clock u_core_reset.second_stage]] all
report_class "APB reset synchronizer to every flop" {max min} $both \
  [nonempty [pins_under flop_clock u_apb_reset.second_stage]] all

# HOLD BUFFERS
# Each hold buffer is followed up and down its chain of hold buffers. Taking
# the chain's early delay off the early slack through the buffer tells whether
# the path would miss hold without the chain. The walk follows the loads of
# every buffer, so a buffer counts as a scan link only when each load that the
# chain reaches is an SI pin or a scan-out buffer.
proc hold_buffer {inst} {
  return [expr {$inst ne "" && [string match hold* [get_full_name $inst]]}]
}

proc pin_of {inst name} {
  return [get_pins -of_objects $inst -filter "name == $name"]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min]
}

proc chain_loads {pin} {
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend loads $load
  }
  return $loads
}

if {$check eq "min"} {
  foreach cell [get_cells hold*] {
    set input_pin [pin_of $cell A]
    set output_pin [pin_of $cell Y]
    if {$input_pin eq "" || $output_pin eq ""} {
      fail "hold buffer [get_full_name $cell] has no A or Y pin"
      continue
    }
    set head $cell
    while 1 {
      set driver [get_pins -of_objects [get_nets -of_objects [pin_of $head A]] -filter "direction == output"]
      if {$driver eq "" || [get_property $driver is_port] || ![hold_buffer [get_property $driver instance]]} {
        break
      }
      set head [get_property $driver instance]
    }
    set final {}
    set waiting [list $output_pin]
    set tail_pin $output_pin
    while {[llength $waiting]} {
      set pin [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      foreach load [chain_loads $pin] {
        if {![get_property $load is_port] && [hold_buffer [get_property $load instance]]} {
          set next [pin_of [get_property $load instance] Y]
          lappend waiting $next
          if {[get_property $next slack_min] <= [get_property $tail_pin slack_min]} {
            set tail_pin $next
          }
        } else {
          lappend final $load
        }
      }
    }
    set link scan
    foreach load $final {
      if {[get_property $load is_port]} {
        set link function
        continue
      }
      set owner [get_full_name [get_property $load instance]]
      if {[get_property $load name] ne "SI" && ![string match scan_out_buffer_* $owner]} {
        set link function
      }
    }
    set slack [get_property $output_pin slack_min]
    set leaving [early_arrival $tail_pin]
    set entering [early_arrival [pin_of $head A]]
    if {![finite $slack] || ![finite $leaving] || ![finite $entering]} {
      emit hold_buffer [get_full_name $cell] $link [get_property $cell area] untimed "" ""
      continue
    }
    set added [expr {$leaving - $entering}]
    emit hold_buffer [get_full_name $cell] $link [get_property $cell area] [ps $slack] [ps $added] [ps [expr {$slack - $added}]]
  }
}

# CELL INVENTORY
# Physical cells are not in the Verilog netlist, so the count is taken from
# the database, which holds the same logic cells and the taps and fill.
set count {}
set area_sum {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $master_name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set kind fill
  } elseif {[string match ICG* $master_name]} {
    set kind "clock gates"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    set kind flops
  } elseif {[regexp {^clk(buf|load|inv)} $name]} {
    set kind "clock-tree buffers"
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew)} $name]} {
    set kind "timing-repair buffers"
  } elseif {[string match remap* $name]} {
    set kind "timing-repair logic"
  } elseif {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)_buffer_} $name]} {
    set kind "port buffers"
  } elseif {[string match TIE* $master_name]} {
    set kind "tie cells"
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area_sum $kind [expr {[dict exists $area_sum $kind] ? [dict get $area_sum $kind] + $area : $area}]
}
foreach kind [dict keys $count] {
  emit cells $kind [dict get $count $kind] [format %.1f [dict get $area_sum $kind]]
}

if {$failures} {
  emit end fail $failures
  close $output
  puts "path_classes: FAIL at $mode $corner ($failures items)"
  exit 1
}
emit end ok
close $output
file rename -force $::env(PATHS_OUT).part $::env(PATHS_OUT)
puts "path_classes: done at $mode $corner"
exit 0
