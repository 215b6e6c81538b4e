set patched_def $::env(ECO_PATCHED_DEF)
set nets_file $::env(ECO_NETS)
set routed_def $::env(ECO_ROUTED_DEF)
set work_dir [file dirname [file normalize $routed_def]]
set scratch_def [file join $work_dir eco_route_scratch.def]
set drc_report [file join $work_dir eco_route_drc.rpt]
set def_nets [file normalize [file join [file dirname [info script]] .. scripts def_nets.py]]
set lowest_layer M2
set highest_layer M5
set failures 0
file delete $routed_def $routed_def.failed

proc fail {message} {
  puts "eco_route: FAIL $message"
  incr ::failures
}

# LOADING
proc load_layout {path} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  if {[llength [[ord::get_db] getLibs]] == 0} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_lef $lef_dir/fakeram7_64x256.lef
  }
  read_def $path
  return [ord::get_db_block]
}

set block [load_layout $patched_def]
set instance_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]

# CHANGED NETS
set listed [dict create]
set handle [open $nets_file]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: $name in $nets_file is not a net of $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    error "eco_route: $name is a supply or special net"
  }
  dict set listed $name $net
}
close $handle
if {[dict size $listed] == 0} {
  error "eco_route: $nets_file lists no nets"
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set stale 0
dict for {name net} $listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
}
puts "eco_route: [dict size $listed] nets to route, $stale of them still had wiring, which is removed"

# HELD NETS
# Every other net becomes special, with its wiring copied shape by shape into
# special wiring. The router may move any regular wiring to make way, whatever
# its wire type or dont_touch, but it leaves special wiring in place.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net FIXED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "eco_route: $held_nets nets held as special nets with $held_shapes shapes"

# SPECIAL WIRING CHECKSUM
proc special_signature {block} {
  set boxes 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        incr boxes
        set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list $boxes $sum]
}
set held_signature [special_signature $block]

# ROUTING LAYERS AND CAPACITY
# The flow's own settings come first, then the range narrows to the ECO's
# layers, so that the clock trunks and straps above M5 stay as released.
source [file join [file dirname [info script]] route_pre.tcl]
set_routing_layers -signal $lowest_layer-$highest_layer -clock M4-$highest_layer

# GLOBAL AND DETAILED ROUTE
global_route -verbose
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
  -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"
if {$violations != 0} {
  fail "$violations routing violations, see $drc_report"
}
set routed_signature [special_signature $block]
if {$routed_signature ne $held_signature} {
  fail "the router changed special wiring (boxes and weighted sum $routed_signature, held $held_signature)"
}

# ROUTED NETS
# Counts each listed net's segments and vias and checks their layers. The
# same figures are taken again from the spliced DEF below.
proc wiring_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set segments 0
  set vias 0
  set outside {}
  set lowest [[[ord::get_db] getTech] findLayer $::lowest_layer]
  set highest [[[ord::get_db] getTech] findLayer $::highest_layer]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      incr vias
      if {[[$via getTopLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        lappend outside [$via getName]
      }
    } else {
      incr segments
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < [$lowest getRoutingLevel] || $level > [$highest getRoutingLevel]} {
        lappend outside [[$shape getTechLayer] getName]
      }
    }
  }
  return [list $segments $vias [lsort -unique $outside] [$wire getLength]]
}

proc check_routed {block listed label} {
  set summaries [dict create]
  set single 0
  set length 0
  dict for {name unused} $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$label: $name is missing"
      continue
    }
    set summary [wiring_summary $net]
    if {[pin_count $net] < 2} {
      incr single
      if {$summary ne {}} {
        fail "$label: $name has [pin_count $net] pin and wiring"
      }
      continue
    }
    if {$summary eq {}} {
      fail "$label: $name has [pin_count $net] pins and no wiring"
      continue
    }
    lassign $summary segments vias outside wire_length
    if {[llength $outside]} {
      fail "$label: $name has wiring on [join $outside {, }]"
    }
    set length [expr {$length + $wire_length}]
    dict set summaries $name $summary
  }
  puts [format "eco_route: %s: %d nets wired, %d with one pin left unwired, %.2f um of wire" \
    $label [dict size $summaries] $single [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  return $summaries
}

set routed_summaries [check_routed $block $listed routed]
dict for {name summary} $routed_summaries {
  lassign $summary segments vias outside wire_length
  puts "eco_route:   $name [pin_count [$block findNet $name]] pins, $segments segments, $vias vias"
}

# CELLS KEPT
if {[llength [$block getInsts]] != $instance_count} {
  fail "the router changed the instance count from $instance_count to [llength [$block getInsts]]"
}
if {[llength [$block getNets]] != $net_count} {
  fail "the router changed the net count from $net_count to [llength [$block getNets]]"
}

# SPLICE
write_def $scratch_def
if {$failures} {
  error "eco_route: $failures failures, the scratch layout is $scratch_def"
}
exec python3 $def_nets splice --patched $patched_def --routed $scratch_def \
  --nets $nets_file --out $routed_def >@ stdout 2>@ stderr
exec python3 $def_nets compare --patched $patched_def --routed $routed_def \
  --nets $nets_file >@ stdout 2>@ stderr

# READ BACK
# The spliced DEF is read into a fresh chip, and each listed net must come
# back with the segments and vias that the router left.
odb::dbChip_destroy [[ord::get_db] getChip]
set block [load_layout $routed_def]
set readback_summaries [check_routed $block $listed "read back"]
dict for {name summary} $routed_summaries {
  if {![dict exists $readback_summaries $name] || [dict get $readback_summaries $name] ne $summary} {
    fail "read back: $name reads [expr {[dict exists $readback_summaries $name] ? [dict get $readback_summaries $name] : {no wiring}}], routed $summary"
  }
}
if {$failures} {
  file rename -force $routed_def $routed_def.failed
  error "eco_route: $failures failures after the splice, see $routed_def.failed"
}
puts "eco_route: [dict size $routed_summaries] nets routed on $lowest_layer to $highest_layer and spliced into $routed_def"
