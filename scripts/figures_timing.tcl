set mode $::env(FIGURES_MODE)
set parasitics $::env(FIGURES_PARASITICS)
set output [open $::env(FIGURES_OUT).part w]
set_thread_count $::env(FIGURES_THREADS)

proc emit {args} {
  puts $::output [join $args \t]
}

# LIBRARIES AND LAYOUT
# Both corners are loaded in one session, as the flow loads them for repair,
# so that these figures show what the flow's own judgement sees.
define_corners slow fast
foreach corner {slow fast} variable {FIGURES_SLOW_LIBS FIGURES_FAST_LIBS} {
  set libraries $::env($variable)
  if {[llength $libraries] != 12} {
    error "expected 10 cell libraries and 2 macro views at $corner, got [llength $libraries]"
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DESIGN_FILE)

# PARASITICS
# At global route the estimate uses the platform's layer values, as the
# flow's repair does. A routed layout takes one extraction for both corners.
proc load_parasitics {} {
  if {$::parasitics eq "global_route"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::parasitics
    }
  }
}
load_parasitics

# CONSTRAINTS
# The mode's SDC is read behind the built tree. With FIGURES_SCAN_EN_FREE the
# functional SDC leaves scan_en free, as the flow reads it.
set ::clock_tree_built 1
if {[info exists ::env(FIGURES_SCAN_EN_FREE)] && $::env(FIGURES_SCAN_EN_FREE) ne ""} {
  set ::env(RAST_SCAN_EN_FREE) 1
}
source $::env(PROJECT_DIR)/constraints/rast_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# The SDC set port loads after asking for clock arrivals, and such loads are
# timed only once the parasitics are loaded again.
load_parasitics

emit session $mode $::env(DESIGN_FILE) $parasitics [expr {[info exists ::env(RAST_SCAN_EN_FREE)] ? "scan_en free" : "case analysis"}]

# ENDPOINT SLACKS
# One path to each endpoint, the worst, as sign-off lists them.
set failures 0
foreach {corner check side} {slow setup max slow hold min fast hold min} {
  set name [dict get {slow SS fast FF} $corner]
  set count 0
  set worst ""
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-3} {
      continue
    }
    set pin [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    emit slack $name $check $pin [format %.2f [expr {$slack * 1e12}]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  if {$count == 0} {
    puts "figures_timing: FAIL no $check endpoint at $name"
    incr failures
    continue
  }
  emit worst $name $check [format %.2f [expr {$worst * 1e12}]] $count
}

if {$failures} {
  emit end fail $failures
  close $output
  exit 1
}
emit end ok
close $output
file rename -force $::env(FIGURES_OUT).part $::env(FIGURES_OUT)
puts "figures_timing: done, $mode on $parasitics"
exit 0
