source $::env(RAST_FLOW_DIR)/eco_common.tcl

eco_load $::env(ECO_PREVIOUS_ODB)
set block [ord::get_db_block]
source $::env(ECO_CONES)

# UNGATED LEAVES
# A leaf qualifies when a release flop of the domain hangs on it and no clock
# gate lies between it and the port.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set path [clock_path $iterm]
  if {[llength $path] == 0 || [gated $path]} {
    continue
  }
  dict set leaves $net [list [clock_root $net] [lindex $path 0]]
}

# A new synchronizer's second stage returns its first stage: the new flop of
# the same clock, known by name as a first stage, that feeds its D through at
# most two gates (an inverter and the reset gate).
proc new_source {inst} {
  set flops [new_registers]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $flops $name]} {
        if {[string match "*first_stage*" $name] && [dict get $flops $name] eq [dict get $flops [$inst getName]]} {
          return $source
        }
        continue
      }
      if {[regexp {^(SDF|DFF|ICG)} [[$source getMaster] getName]] || [[$source getMaster] isBlock]} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Each new flop takes the nearest such leaf of its own clock. The stages of a
# new synchronizer share the leaf of the first stage, so that no skew lies
# between them.
set ordered {}
dict for {name clock} [new_registers] {
  set source [new_source [$block findInst $name]]
  if {$source eq ""} {
    set ordered [linsert $ordered 0 $name]
  } else {
    lappend ordered $name
  }
}
foreach name $ordered {
  set clock [dict get [new_registers] $name]
  set inst [$block findInst $name]
  set source [new_source $inst]
  if {$source ne "" && [[$source findITerm CLK] getNet] ne "NULL"} {
    set leaf [[$source findITerm CLK] getNet]
    reconnect [$inst findITerm CLK] $leaf
    puts "ECO clock: $name on [$leaf getName] with [$source getName]"
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 1e18
  dict for {net entry} $leaves {
    lassign $entry root buffer
    if {$root ne $clock} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 970 "no ungated leaf of $clock for $name"
  }
  reconnect [$inst findITerm CLK] $nearest
  puts [format "ECO clock: %s on %s, %.1f um from its buffer" $name [$nearest getName] [um $nearest_distance]]
}

# REPORT
estimate_parasitics -placement
set failures [clock_report $::env(ECO_CLOCK_REPORT)]
puts [exec cat $::env(ECO_CLOCK_REPORT)]
if {$failures} {
  utl::error FLW 971 "$failures new flops are not on an ungated leaf of their own clock"
}
write_db $::env(ECO_STAGE_ODB)
