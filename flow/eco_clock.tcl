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

# Each new flop takes the nearest such leaf of its own clock.
dict for {name clock} [new_registers] {
  set inst [$block findInst $name]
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
