foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# PORT TIMING
# Uncertainty is a margin of the design that places the block and no part of
# any arc, so it is taken out here and in the model's session alike.
set_clock_uncertainty 0 [all_clocks]
source [file join [file dirname [info script]] views_ports.tcl]
if {$::env(VIEW_MODE) eq "shift"} {
  write_scan_enable_timing $::env(VIEW_PORTS) 1
} else {
  write_port_timing $::env(VIEW_PORTS)
}
