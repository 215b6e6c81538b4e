source [file join [file dirname [info script]] layout_rules.tcl]

set chain_count 16
set chain_slack_pct 2.0

# NETLIST TRACING
proc is_flop {master} {
  return [regexp {^(S?DF|ASYNC_DFF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Returns {port NAME}, {pin ITERM} or {none {}} for the driver of a net.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root unknown
  set start $net
  for {set step 0} {$step < 64} {incr step} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set root $driver
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

proc flop_domain {inst} {
  foreach iterm [input_iterms $inst] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return unknown
}

# Synchronizer first stages are the first_stage registers of rast_sync and
# rast_reset_sync. The holding register of the configuration transfer also
# takes data from the other clock, but it is no synchronizer.
proc is_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

# Chains never mix clocks, so near-equal means that the longest chain is no
# longer than the best split of the chains between the clocks allows. Each
# chain goes to the clock whose chains are longest so far.
proc best_longest {counts chains} {
  set shares [dict map {domain count} $counts {expr {1}}]
  for {set chain [dict size $counts]} {$chain < $chains} {incr chain} {
    set worst ""
    set worst_length -1
    dict for {domain count} $counts {
      set length [expr {int(ceil(double($count) / [dict get $shares $domain]))}]
      if {$length > $worst_length} {
        set worst $domain
        set worst_length $length
      }
    }
    dict incr shares $worst
  }
  set longest 0
  dict for {domain count} $counts {
    set longest [expr {max($longest, int(ceil(double($count) / [dict get $shares $domain])))}]
  }
  return $longest
}

# Walks one chain back from its scan output. Returns {flops inversions error}.
proc trace_chain {index} {
  set out [$::block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    return [list {} 0 "no port scan_out\[$index\]"]
  }
  set net [$out getNet]
  set flops {}
  set inversions 0
  set seen [dict create]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$index\]"} {
        return [list $flops $inversions "reaches port $driver"]
      }
      return [list [lreverse $flops] $inversions ""]
    }
    if {$kind ne "pin"} {
      return [list $flops $inversions "undriven net after [llength $flops] flops"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      incr inversions [is_inverter $master]
      set net [[lindex [input_iterms $inst] 0] getNet]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      if {[dict exists $seen $inst]} {
        return [list $flops $inversions "loop at [$inst getName]"]
      }
      dict set seen $inst 1
      lappend flops $inst
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      return [list $flops $inversions "reaches [iterm_name $driver]"]
    }
  }
}

# Spare flops are kept off the chains, so that a metal change can stitch one
# into its own clock's chain.
proc check_scan {} {
  set ::clock_roots [dict create]
  set all_flops {}
  set spare_flops {}
  foreach inst [$::block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend all_flops $inst
    }
  }
  set on_chain [dict create]
  set lengths {}
  set broken {}
  set mixed {}
  set bad_ends {}
  set summary {}
  for {set index 0} {$index < $::chain_count} {incr index} {
    lassign [trace_chain $index] flops inversions problem
    if {$problem ne ""} {
      lappend broken "chain $index: $problem"
      continue
    }
    if {[llength $flops] == 0} {
      lappend broken "chain $index: no flops"
      continue
    }
    lappend lengths [llength $flops]
    set domains [dict create]
    foreach inst $flops {
      dict incr on_chain $inst
      dict set domains [flop_domain $inst] 1
    }
    set domains [dict keys $domains]
    if {[llength $domains] != 1 || $domains eq "unknown"} {
      lappend mixed "chain $index: $domains"
    }
    set last [lindex $flops end]
    if {[is_first_stage $last]} {
      lappend bad_ends "chain $index: [$last getName]"
    }
    lappend summary "$index:[llength $flops]/[lindex $domains 0]"
  }
  report_item [expr {[llength $broken] == 0}] scan_chains \
    "[llength $lengths] of $::chain_count traced [lrange $broken 0 3]"
  set ok [expr {[llength $lengths] == $::chain_count}]
  set detail ""
  if {$ok} {
    set counts [dict create]
    set by_domain [dict create]
    foreach entry $summary length $lengths {
      set domain [lindex [split $entry /] 1]
      dict incr counts $domain $length
      dict lappend by_domain $domain $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set best [best_longest $counts $::chain_count]
    set limit [expr {$best * (1 + $::chain_slack_pct / 100.0) + 1}]
    set ok [expr {$longest <= $limit}]
    set detail "longest $longest against the best $best for"
    dict for {domain count} $counts {
      set domain_lengths [dict get $by_domain $domain]
      set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
      if {$spread > [tcl::mathfunc::max {*}$domain_lengths] * $::chain_slack_pct / 100.0 + 1} {
        set ok 0
      }
      append detail " $count $domain flops in [llength $domain_lengths] chains (spread $spread),"
    }
    append detail " slack $::chain_slack_pct%: $summary"
  }
  report_item $ok scan_lengths $detail
  report_item [expr {[llength $mixed] == 0 && [llength $lengths]}] scan_domains \
    "[llength $mixed] chains not within one clock [lrange $mixed 0 3]"
  set first_stages 0
  foreach inst $all_flops {
    incr first_stages [is_first_stage $inst]
  }
  report_item [expr {[llength $bad_ends] == 0 && [llength $lengths] && $first_stages > 0}] scan_ends \
    "[llength $bad_ends] chains end on one of $first_stages synchronizer first stages [lrange $bad_ends 0 3]"
  set missing {}
  set repeated {}
  foreach inst $all_flops {
    if {![dict exists $on_chain $inst]} {
      lappend missing [$inst getName]
    } elseif {[dict get $on_chain $inst] > 1} {
      lappend repeated [$inst getName]
    }
  }
  set stitched_spares {}
  foreach inst $spare_flops {
    if {[dict exists $on_chain $inst]} {
      lappend stitched_spares [$inst getName]
    }
  }
  report_item [expr {[llength $missing] == 0 && [llength $repeated] == 0 && [llength $stitched_spares] == 0}] full_scan \
    "[llength $all_flops] flops, [llength $missing] on no chain [lrange $missing 0 3], [llength $repeated] on two; [llength $spare_flops] spare flops kept off the chains for metal changes, [llength $stitched_spares] on one [lrange $stitched_spares 0 3]"
}

# KEEP-OUTS
# Rows are judged rather than cells, because cells after global placement are
# not yet legal and may still overlap a keep-out.
proc first_setting {config names} {
  foreach name $names {
    set value [make_setting $config $name]
    if {$value ne ""} {
      return $value
    }
  }
  return ""
}

proc check_keepouts {config} {
  set halo_x [first_setting $config {RAST_MACRO_HALO_X RAST_MACRO_HALO MACRO_ROWS_HALO_X}]
  set halo_y [first_setting $config {RAST_MACRO_HALO_Y RAST_MACRO_HALO MACRO_ROWS_HALO_Y}]
  set rows {}
  foreach row [$::block getRows] {
    lappend rows [box_um [$row getBBox]]
  }
  set problems {}
  set clearance 1e30
  if {$halo_x eq "" || $halo_y eq "" || $halo_x <= 0 || $halo_y <= 0} {
    lappend problems "no keep-out in the settings"
    set halo_x 0
    set halo_y 0
  }
  foreach inst [find_macros] {
    set x $halo_x
    set y $halo_y
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x [expr {max($x, [um [$halo xMin]])}]
      set y [expr {max($y, [um [$halo yMin]])}]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set epsilon 0.001
    set kx0 [expr {$x0 - $x + $epsilon}]
    set ky0 [expr {$y0 - $y + $epsilon}]
    set kx1 [expr {$x1 + $x - $epsilon}]
    set ky1 [expr {$y1 + $y - $epsilon}]
    foreach box $rows {
      lassign $box a b c d
      if {$a < $kx1 && $c > $kx0 && $b < $ky1 && $d > $ky0} {
        lappend problems "row within the keep-out of [$inst getName]"
        break
      }
      set gap [expr {max($a - $x1, $x0 - $c, $b - $y1, $y0 - $d)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  report_item [expr {[llength $problems] == 0}] macro_keepouts \
    [format "%s x %s um in the settings, nearest row %.2f um from a macro %s" $halo_x $halo_y $clearance [lrange $problems 0 3]]
}

# ROUTING SETTINGS
proc check_routing_settings {config} {
  set low [make_setting $config MIN_ROUTING_LAYER]
  set high [make_setting $config MAX_ROUTING_LAYER]
  set ok [expr {$low eq [lindex $::signal_layers 0] && $high eq [lindex $::signal_layers end]}]
  report_item $ok routing_settings "signal layers $low to $high in [file tail $config]"
}

# MAIN
set design $::env(DESIGN_FILE)
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
puts "check_floorplan: $design"
if {[catch {
  if {![file exists $config]} {
    error "no flow settings at $config"
  }
  # The starting utilization is taken at the floorplan when that design is
  # given, before placement adds buffers.
  if {[info exists ::env(FLOORPLAN_FILE)]} {
    load_design $::env(FLOORPLAN_FILE)
    check_utilization
    odb::dbChip_destroy [[ord::get_db] getChip]
    load_design $design
  } else {
    load_design $design
    check_utilization
  }
  check_outline
  check_pins
  check_macros
  check_keepouts $config
  check_scan
  check_routing_settings $config
  check_supply_layers
} message]} {
  puts "check_floorplan: FAIL (cannot run: $message)"
  exit 2
}
if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
