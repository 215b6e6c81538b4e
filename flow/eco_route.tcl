source $::env(RAST_FLOW_DIR)/eco_common.tcl

eco_load $::env(ECO_PREVIOUS_ODB)
set block [ord::get_db_block]
set release [read_release_cells $::env(ECO_RELEASE_CELLS)]

# Nets that an earlier step left without wire
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# GLOBAL ROUTES OF THE EDITED NETS
# The router follows only the edits made in its own session. Each net that an
# earlier step left without wire is therefore reconnected once at one of its
# pins, which marks it for the incremental route.
global_route -start_incremental
set edited [open_nets]
foreach net $edited {
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "ECO route: [llength $edited] nets without wire routed globally"

# TIMING REPAIR
# Only the new paths can be repaired, since every release cell and net is
# held. Setup is repaired at SS and hold at FF with the release flow's
# 5 ps margin.
estimate_parasitics -global_routing
global_route -start_incremental
hold_release_logic $release
repair_design
repair_timing -setup -skip_pin_swap -max_passes 20
repair_timing -hold -hold_margin 5
free_release_logic
global_connect
lock_release_cells $release
detailed_placement
unlock_release_cells
check_placement
global_route -end_incremental

# DETAILED ROUTES
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
set open [open_nets]
if {[llength $open]} {
  utl::error FLW 990 "[llength $open] nets still without wire, first [[lindex $open 0] getName]"
}
write_db $::env(ECO_STAGE_ODB)
