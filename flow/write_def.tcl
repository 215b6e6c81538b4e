read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# The netlist leaves out the cells that have no logic (taps, fill, decap).
if {[info exists ::env(STAGE_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
}
