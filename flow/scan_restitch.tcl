source $::env(RAST_FLOW_DIR)/scan_common.tcl

# SCAN CHAINS BY CLOCK LEAF
# Chains stitched by location before the tree existed join flops of different
# leaf nets on about half of their links, and hold repair then buffers each of
# those links for the skew between the leaves. Each domain is walked again
# leaf by leaf: the leaf nets in 10 um bands of their flops' centre, and the
# flops of one leaf in 2 um bands, so that only the links between leaves and
# between chains cross a leaf boundary.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {clk apb_clk}
set flops [scan_flops $domains]
set first_stage [first_stages $flops]
set chains(apb_clk) $::env(RAST_APB_SCAN_CHAINS)
set chains(clk) [expr {$::env(RAST_SCAN_CHAINS) - $chains(apb_clk)}]

# Scan links whose two flops share a leaf net
proc same_leaf_links {chains} {
  set same 0
  foreach members $chains {
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same
      }
    }
  }
  return $same
}

set port_index 0
set report {}
set links 0
set same 0
foreach domain $domains {
  set leaves [dict create]
  foreach inst [dict get $flops $domain] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # One stand-in per leaf, at the centre of its flops
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_y / $count}] [expr {$sum_x / $count}] $leaf]
  }

  # Leaves in bands, west to east and back
  set band [expr {int(10.0 * $dbu)}]
  set keyed {}
  foreach centre $centres {
    lassign $centre y x leaf
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set ordered {}
  foreach entry $keyed {
    set members [walk_order [dict get $leaves [lindex $entry 2]] [expr {2.0 * $dbu}]]
    if {[lindex $entry 0] % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  set domain_chains [cut_chains $ordered $chains($domain) $first_stage]
  foreach members $domain_chains {
    stitch_chain $port_index $members
    lappend report [format "chain %2d  %-7s  %5d flops" $port_index $domain [llength $members]]
    incr port_index
    incr links [expr {[llength $members] - 1}]
  }
  incr same [same_leaf_links $domain_chains]
  puts "Scan restitch: $domain, [dict size $leaves] leaf nets"
}

# UNUSED LINK BUFFERS
# Buffers and delay cells that repair put on the old links now drive nothing.
# A spare buffer drives nothing by design and is kept.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match {[BH][UB]*} [$master getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}

puts "Scan restitch: $same of $links links within one leaf net, $removed unused link buffers removed"
puts [join $report "\n"]
