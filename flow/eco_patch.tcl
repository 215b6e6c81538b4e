# PATCH TABLE
set rows {}
set table [open $::env(ECO_PATCH_TABLE)]
set number 0
foreach line [split [read $table] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {connect disconnect}} {
    utl::error FLW 960 "patch table line $number cannot be read: $line"
  }
  lappend rows $fields
}
close $table
if {[llength $rows] == 0} {
  utl::error FLW 961 "patch table $::env(ECO_PATCH_TABLE) holds no rows"
}

# DESIGN
# The routed database is patched for the layout, and the synthesized netlist
# of the same release for the proofs, by the same rows.
if {[info exists ::env(ECO_START_ODB)]} {
  read_db $::env(ECO_START_ODB)
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO_START_NETLIST)
  link_design $::env(ECO_TOP)
}
set block [ord::get_db_block]
set db [ord::get_db]

# SPARES OF A NETLIST
# A synthesized netlist has no spare cells, so each cell that the table uses
# is added with every input on its group's tie, as the floorplan adds it.
set spare_masters {
  tie TIELOx1_ASAP7_75t_L nand2 NAND2xp33_ASAP7_75t_L nor2 NOR2xp33_ASAP7_75t_L
  inv INVxp33_ASAP7_75t_L aoi22 AOI22xp33_ASAP7_75t_L oai22 OAI22xp33_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
}
set added 0
foreach row $rows {
  set name [lindex $row 1]
  if {[$block findInst $name] ne "NULL" || ![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d+)?$} $name - group role]} {
    continue
  }
  if {[info exists ::env(ECO_START_ODB)]} {
    utl::error FLW 962 "spare $name of the patch table is not in the routed database"
  }
  if {![dict exists $spare_masters $role]} {
    utl::error FLW 963 "spare $name has a role without a logic cell"
  }
  set tie_net [$block findNet spare_${group}_low]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block [$db findMaster [dict get $spare_masters tie]] spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    incr added
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $role]] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  incr added
}
if {$added > 0} {
  puts "eco_patch: $added spare cells added to the netlist for the table"
}

# ROWS
# Each row must find the pin as the rows before it left it, so a table that
# does not match the database stops here.
set changed [dict create]
foreach row $rows {
  lassign $row action inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "no instance $inst_name for: $row"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 965 "instance $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]

  # The spares and their tie nets are kept from repair by dont_touch, which
  # also bars an edit, so it is lifted for the edit and set again after it.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$action eq "disconnect"} {
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      utl::error FLW 966 "$inst_name/$pin_name is not on $net_name"
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_held
  } else {
    if {$net ne "NULL"} {
      utl::error FLW 967 "$inst_name/$pin_name is already on [$net getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
  dict set changed $net_name 1
}
puts "eco_patch: [llength $rows] rows applied, [dict size $changed] nets changed"

# OUTPUTS
if {[info exists ::env(ECO_START_ODB)]} {
  # Every net whose pins changed loses its wiring and is routed again whole.
  set list [open $::env(ECO_NETS) w]
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $list $name
  }
  close $list
  write_def $::env(ECO_PATCHED_DEF)
} else {
  write_verilog $::env(ECO_NETLIST_OUT)
}
