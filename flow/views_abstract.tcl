read_db $::env(FINAL_ODB)

# ABSTRACT
# Every routing layer is taken as blocked over the whole block, since the
# signal routing fills M2 to M7 and the supply mesh covers M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# NETLIST
# Taps, fill and decap carry no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
