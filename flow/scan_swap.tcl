source $::env(RAST_FLOW_DIR)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS FOR SCAN FLOPS
# The scan twins have more pins than the plain flops, so each flop is rebuilt
# under its own name rather than swapped in place. SDFH has only QN, so the
# one flop with Q (DFFHQx4) gets an inverter after it.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q"} {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      set vt [lindex [split $twin _] end]
      set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$vt"] "${name}_qinv"]
      [$scan_flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

# CHECK
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan swap: $swapped flops replaced, $inverted of them with an output inverter"
if {[llength $plain] > 0} {
  utl::error FLW 930 "flops without a scan twin: [lrange $plain 0 9]"
}

# SPARE CELLS
if {[info exists ::env(RAST_SPARE_TABLE)]} {
  source $::env(RAST_FLOW_DIR)/spares.tcl
}
