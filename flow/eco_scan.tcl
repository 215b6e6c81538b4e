source $::env(RAST_FLOW_DIR)/eco_common.tcl

read_db $::env(ECO_PREVIOUS_ODB)
set block [ord::get_db_block]
source $::env(ECO_CONES)

# CHAINS AS STITCHED
# Each chain is traced back from its scan output buffer through the buffers of
# its links, which the release's hold repair added.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    utl::error FLW 980 "no scan output buffer for chain $index"
  }
  set net [[$buffer findITerm A] getNet]
  set members {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 981 "chain $index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "scan_in_buffer_$index"} {
      break
    }
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $members
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    incr chain_count
  }
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend chains [trace_chain $index]
}

# Domain of a chain, by its first flop
proc chain_domain {members} {
  return [clock_root [[[lindex $members 0] findITerm CLK] getNet]]
}

# INSERTION
# A new flop goes into one of the shortest chains of its clock, just ahead of
# the flop that is nearest to it, preferring flops on its own leaf net. The
# new flop takes over the old link with its buffers, and drives the flop
# after it directly. It is never last, so no chain can come to end on a new
# synchronizer's first stage.
dict for {name clock} [new_registers] {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set shortest 1e9
  foreach members $chains {
    if {[chain_domain $members] eq $clock} {
      set shortest [expr {min($shortest, [llength $members])}]
    }
  }
  set best ""
  set best_cost 1e18
  set index 0
  foreach members $chains {
    if {[chain_domain $members] eq $clock && [llength $members] == $shortest} {
      set position 0
      foreach member $members {
        lassign [$member getLocation] member_x member_y
        set cost [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {[[$member findITerm CLK] getNet] ne $leaf} {
          set cost [expr {$cost + 1e9}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position]
        }
        incr position
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 982 "no chain of $clock for $name"
  }
  lassign $best index position
  set next [lindex [lindex $chains $index] $position]
  reconnect [$inst findITerm SI] [[$next findITerm SI] getNet]
  reconnect [$next findITerm SI] [output_net $inst]
  reconnect [$inst findITerm SE] [[$next findITerm SE] getNet]
  lset chains $index [linsert [lindex $chains $index] $position $inst]
  puts [format "ECO scan: %s into chain %d ahead of %s%s" $name $index [$next getName] \
    [expr {$best_cost >= 1e9 ? ", on another leaf" : ""}]]
}

# CHECK
# Chain lengths within one flop in each domain, no chain ending on a first
# stage, and the trace of the edited chains equal to the lists above
set first_stage [first_stages [scan_flops {clk apb_clk}]]
set lengths [dict create]
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
  set members [trace_chain $index]
  if {$members ne [lindex $chains $index]} {
    utl::error FLW 983 "chain $index does not trace as stitched"
  }
  if {[dict exists $first_stage [lindex $members end]]} {
    utl::error FLW 984 "chain $index ends on the first stage [[lindex $members end] getName]"
  }
  set domain [chain_domain $members]
  dict lappend lengths $domain [llength $members]
  lappend report [format "chain %2d  %-7s  %5d flops" $index $domain [llength $members]]
}
dict for {domain counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    utl::error FLW 985 "$domain chains range from [lindex $counts 0] to [lindex $counts end] flops"
  }
}
puts "ECO scan chains:"
puts [join $report "\n"]
write_db $::env(ECO_STAGE_ODB)
