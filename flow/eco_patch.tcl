source $::env(RAST_FLOW_DIR)/eco_common.tcl

read_db $::env(ECO_PREVIOUS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# RELEASE STATE
# The sign-off's frozen check compares with the routed release database as a
# DEF, since it cannot read this database.
write_release_cells $::env(ECO_RELEASE_CELLS)
write_def $::env(ECO_RELEASE_DEF)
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

# REUSE OF RELEASE GATES
# A cone gate whose function and input nets equal those of a gate already in
# the database is not copied: its output is taken from that gate. Sizes, Vt
# and the buffers that repair put on a net are looked through, so that the
# release's sized and buffered logic serves the new cones where it can.
proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master {} function
  return $function
}

proc repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_root {net} {
  global root_net
  if {[info exists root_net($net)]} {
    return $root_net($net)
  }
  set root $net
  set driver [driver_of $net]
  if {$driver ne "" && [repeater [$driver getInst]]} {
    set root [net_root [[[$driver getInst] findITerm A] getNet]]
  }
  set root_net($net) $root
  return $root
}

# Cells fed by a net directly or through repeaters, repeaters left out
proc loads_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend found {*}[loads_through [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Root nets of a cell's inputs by pin. The inputs of AND, OR and XOR gates
# are interchangeable, and are compared as a sorted list.
proc input_roots {inst function pins {nets {}}} {
  set roots {}
  foreach pin $pins {
    if {$inst eq ""} {
      set net [dict get $nets $pin]
    } else {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    lappend roots $pin [expr {$net eq "NULL" ? "" : [net_root $net]}]
  }
  if {[regexp {^X?N?(AND|OR)[0-9]$} $function]} {
    return [lsort [dict values $roots]]
  }
  return $roots
}

# A match must also drive a net from every output pin that the cone uses.
proc release_match {master inputs outputs} {
  if {[llength $inputs] == 0} {
    return ""
  }
  set function [cell_function $master]
  set wanted [input_roots "" $function [dict keys $inputs] $inputs]
  set first [net_root [lindex $inputs 1]]
  foreach candidate [lsort -unique [loads_through $first]] {
    set candidate_master [[$candidate getMaster] getName]
    if {[cell_function $candidate_master] ne $function || [regexp {^(SDF|DFF|ICG)} $candidate_master]} {
      continue
    }
    if {[input_roots $candidate $function [dict keys $inputs]] ne $wanted} {
      continue
    }
    set driven 1
    foreach pin [dict keys $outputs] {
      set iterm [$candidate findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set driven 0
      }
    }
    if {$driven} {
      return $candidate
    }
  }
  return ""
}

# GATES
# Gates are taken in passes, each once all its inputs are known. A gate with no
# match is copied under a name of its own, since gate and net names differ
# between the two synthesis runs.
set pending_gates $eco_gates
set added_gates 0
set reused_gates 0
while {[llength $pending_gates]} {
  set waiting {}
  foreach entry $pending_gates {
    lassign $entry synth_name master connections
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
      utl::error FLW 956 "no master $master for $synth_name"
    }
    set inputs {}
    set outputs {}
    set ready 1
    foreach {pin synth_net} $connections {
      if {[[$library_cell findMTerm $pin] getIoType] eq "OUTPUT"} {
        lappend outputs $pin $synth_net
      } elseif {[dict exists $resolved $synth_net]} {
        lappend inputs $pin [dict get $resolved $synth_net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $entry
      continue
    }
    set match [release_match $master $inputs $outputs]
    if {$match ne ""} {
      foreach {pin synth_net} $outputs {
        dict set resolved $synth_net [[$match findITerm $pin] getNet]
      }
      incr reused_gates
      continue
    }
    set inst [odb::dbInst_create $block $library_cell "eco1_cell[string trim $synth_name _]"]
    foreach {pin synth_net} $connections {
      reconnect [$inst findITerm $pin] [cone_net $synth_net]
    }
    incr added_gates
  }
  if {[llength $waiting] == [llength $pending_gates]} {
    utl::error FLW 957 "[llength $waiting] cone gates wait on each other"
  }
  set pending_gates $waiting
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

puts "ECO patch: [llength $eco_registers] registers ([llength $new_registers] new), $reused_gates cone gates found in the release, $added_gates gates added, [llength $removed] gates removed"
foreach line $removed {
  puts "  removed $line"
}
write_db $::env(ECO_STAGE_ODB)
