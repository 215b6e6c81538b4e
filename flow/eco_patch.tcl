source $::env(RAST_FLOW_DIR)/eco_common.tcl

read_db $::env(ECO_PREVIOUS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
write_release_cells $::env(ECO_RELEASE_CELLS)
source $::env(ECO_CONES)

# REGISTERS
# A new register becomes the scan flop that the release's swap would have made
# of it. Its clock, scan input and scan enable are joined in later steps.
set new_registers {}
set old_inputs {}
foreach entry $eco_registers {
  lassign $entry name status master
  set inst [$block findInst $name]
  if {$status eq "new"} {
    if {$inst ne "NULL"} {
      utl::error FLW 950 "new register $name is already in the release database"
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      utl::error FLW 951 "no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    output_net $inst
    lappend new_registers $name
  } else {
    if {$inst eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
      utl::error FLW 952 "changed register $name is not a scan flop of the release database"
    }
    lappend old_inputs [[$inst findITerm D] getNet]
  }
}

# CONE INPUTS
# A register feeds the cone from its QN net. A port feeds it from the output of
# its port buffer, and a macro from its pin's net.
set resolved [dict create]
foreach entry $eco_boundaries {
  lassign $entry synth_net kind source pin
  switch $kind {
    register {
      set inst [$block findInst $source]
      if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL"} {
        utl::error FLW 953 "cone input register $source is not a scan flop of the database"
      }
      set net [output_net $inst]
    }
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 954 "cone input port $source is not connected"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    macro {
      set inst [$block findInst $source]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 955 "cone input $source/$pin is not connected"
      }
      set net [$iterm getNet]
    }
  }
  dict set resolved $synth_net $net
}

proc cone_net {synth_net} {
  global resolved block
  if {![dict exists $resolved $synth_net]} {
    dict set resolved $synth_net [odb::dbNet_create $block "eco1_net[string trim $synth_net _]"]
  }
  return [dict get $resolved $synth_net]
}

# GATES
# Each gate of the cones is copied under a name of its own, since gate and net
# names differ between the two synthesis runs.
set added_gates 0
foreach entry $eco_gates {
  lassign $entry synth_name master connections
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    utl::error FLW 956 "no master $master for $synth_name"
  }
  set inst [odb::dbInst_create $block $library_cell "eco1_cell[string trim $synth_name _]"]
  foreach {pin synth_net} $connections {
    reconnect [$inst findITerm $pin] [cone_net $synth_net]
  }
  incr added_gates
}

foreach entry $eco_registers {
  lassign $entry name status master data_net
  reconnect [[$block findInst $name] findITerm D] [cone_net $data_net]
}

# DEAD GATES
# The old next-state logic of the changed registers is removed from its D net
# back, gate by gate, as long as a gate drives nothing else.
set removed {}
set pending $old_inputs
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  set sinks [expr {[llength [$net getITerms]] - ($driver ne "")}]
  if {$sinks > 0} {
    drop_wire $net
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $pending} {
      lappend pending $input
    }
  }
  lappend removed "[$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

puts "ECO patch: [llength $eco_registers] registers ([llength $new_registers] new), $added_gates gates added, [llength $removed] gates removed"
foreach line $removed {
  puts "  removed $line"
}
write_db $::env(ECO_STAGE_ODB)
