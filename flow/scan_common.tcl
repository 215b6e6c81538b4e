proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne ""} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set root_of($net) $root
  return $root
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK DOMAIN
# Spare flops stay off the chains, so that a metal change can use them.
proc scan_flops {domains} {
  set block [ord::get_db_block]
  foreach domain $domains {
    dict set flops $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $domains} {
      utl::error FLW 940 "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
  }
  return $flops
}

# SYNCHRONIZER FIRST STAGES
# No chain may end on a first stage. The synchronizers' first stages are known
# by name, because the reset gate in front of a level synchronizer hides where
# its D comes from. Any other flop whose D comes straight from a port or from a
# flop of the other clock is treated the same way.
proc first_stages {flops} {
  set first_stage {}
  dict for {domain insts} $flops {
    foreach inst $insts {
      if {[string match "*first_stage*" [$inst getName]]} {
        dict set first_stage $inst 1
        continue
      }
      set net [[$inst findITerm D] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set from_port [expr {[llength [$net getBTerms]] > 0}]
      set driver [driver_of $net]
      set from_other 0
      if {$driver ne ""} {
        set source [$driver getInst]
        if {[string match "SDFH*" [[$source getMaster] getName]]} {
          set from_other [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
        }
      }
      if {$from_port || $from_other} {
        dict set first_stage $inst 1
      }
    }
  }
  return $first_stage
}

# CHAINS
# A domain's ordered flops are cut into chains whose lengths differ by at most
# one flop. A chain that would end on a first stage ends on the last flop
# before it instead. Returns one list of flops for each chain.
proc cut_chains {ordered chain_count first_stage} {
  set count [llength $ordered]
  set base [expr {$count / $chain_count}]
  set longer [expr {$count % $chain_count}]
  set start 0
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [dict exists $first_stage [lindex $members $last]]} {
      incr last -1
    }
    if {[dict exists $first_stage [lindex $members $last]]} {
      utl::error FLW 941 "a chain holds only synchronizer first stages"
    }
    set tail [lindex $members $last]
    lappend chains [concat [lreplace $members $last $last] [list $tail]]
  }
  return $chains
}

# Places a port buffer inside the core next to the port's pin
proc place_at_pin {buffer bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yCenter]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Joins one chain from its scan input buffer to its scan output buffer. Port
# buffering ran before the chains existed and skipped the unread scan inputs
# and the tied scan outputs, so the first stitch gives each port a buffer of
# its own at its pin. A later stitch keeps the buffers and moves the chain.
proc stitch_chain {index members} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  if {$in_buffer eq "NULL"} {
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_$index"]
    place_at_pin $in_buffer [$block findBTerm "scan_in\[$index\]"]
  }
  set previous [[$in_buffer findITerm Y] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
    return
  }

  # Hand the scan output to the chain, and drop the tie that held it low
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set tie [driver_of $old_net]
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && $tie ne ""} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }

  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  place_at_pin $buffer $out_port
}

# Orders instances in horizontal bands, alternately west to east and east to
# west, so that consecutive ones are close.
proc walk_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}
