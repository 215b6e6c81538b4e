set views $::env(VIEWS)
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

proc read_text {name} {
  if {![file exists $name]} {
    fault "missing $name"
    return ""
  }
  set in [open $name]
  set text [read $in]
  close $in
  return $text
}

# A model's figure may differ from the block's own by this many ps. It covers
# the linear interpolation between the load points of the clock-to-output
# tables, whose bound is checked below. On sign-off's parasitics that bound
# reached 3.83 ps at SS, and 5 ps keeps clear of it while staying under the
# 8 ps of hold uncertainty that the block's own constraints carry.
set tolerance 5.0

# EDGES AND LAYERS
# Each pin must reach the block edge that the floorplan gives its interface,
# on that edge's pin layer.
proc expected_side {name} {
  foreach {pattern side} {prim_* {west M6} tile_* {east M4} apb_* {south M5} clk {south M5} rst_n {south M5} scan_* {south M5}} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return {none none}
}

read_lef $::env(TECH_LEF)
read_lef $views/rast.lef
set master [[ord::get_db] findMaster rast]
if {$master eq "NULL"} {
  puts "views: FAIL  no cell rast in $views/rast.lef"
  exit 1
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set signal_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  lappend signal_pins $name
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
  }
  set found [list [lsort -unique $edges] [lsort -unique $layers]]
  if {$found ne [expected_side $name]} {
    fault "$name on '[lindex $found 0]' in '[lindex $found 1]', expected [expected_side $name]"
  }
}
puts "views: [llength $signal_pins] signal pins in the abstract"
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [dict keys [dict get $supply_layers $supply]] ne "M9"} {
    fault "supply pin $supply not on M9 alone"
  }
}

# OBSTRUCTIONS
# Every routing layer must be blocked over the whole block.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fault "layer $layer not blocked over the block"
  }
}

# SIZE
set def_text [read_text $::env(FINAL_DEF)]
if {[regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_dbu] &&
    [regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> x0 y0 x1 y1]} {
  set die_width [expr {double($x1 - $x0) / $def_dbu}]
  set die_height [expr {double($y1 - $y0) / $def_dbu}]
  set lef_width [expr {double($width) / $lef_dbu}]
  set lef_height [expr {double($height) / $lef_dbu}]
  puts [format "views: abstract %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
  if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
    fault "abstract size differs from the die"
  }
} else {
  fault "no die area in $::env(FINAL_DEF)"
}
unset def_text

# COPIES
# The GDS and the netlist are the flow's own files, and the netlist must be the
# one that the equivalence proof reads.
proc same_content {name other} {
  if {![file exists $name] || ![file exists $other] || [file size $name] != [file size $other]} {
    return 0
  }
  set first [open $name rb]
  set second [open $other rb]
  set same 1
  while {$same && ![eof $first]} {
    set same [expr {[read $first 1048576] eq [read $second 1048576]}]
  }
  close $first
  close $second
  return $same
}
foreach {view original} [list rast.gds $::env(FINAL_GDS) rast.v $::env(FINAL_NETLIST)] {
  if {![same_content $views/$view $original]} {
    fault "$view differs from $original"
  }
}

# NETLIST PORTS
set netlist_text [read_text $views/rast.v]
set header [string range $netlist_text 0 [string first "\n wire " $netlist_text]]
unset netlist_text
set netlist_pins {}
foreach {- direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $header] {
  if {$msb eq ""} {
    lappend netlist_pins $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend netlist_pins "$name\[$bit\]"
    }
  }
}
puts "views: [llength $netlist_pins] signal pins in the netlist"

# Lists two pin sets' differences as one fault.
proc compare_pins {what pins reference} {
  set missing [lmap pin $reference {expr {$pin in $pins ? [continue] : $pin}}]
  set extra [lmap pin $pins {expr {$pin in $reference ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    fault "$what: [llength $missing] pins missing ([join [lrange $missing 0 4]]), [llength $extra] extra ([join [lrange $extra 0 4]])"
  }
}
compare_pins "netlist" $netlist_pins $signal_pins

# LIBERTY PINS
# Buses are listed whole and by bit, and only the bits are compared.
foreach corner $::env(VIEW_CORNERS) {
  set file $views/rast_$corner.lib
  if {![file exists $file]} {
    fault "missing $file"
    continue
  }
  read_liberty $file
  set library rast_$corner
  set names [lmap pin [get_lib_pins -quiet $library/rast/*] {get_name $pin}]
  set buses [lsort -unique [lmap name $names {regexp -inline {^[^\[]+(?=\[)} $name}]]
  set model_pins {}
  foreach name $names {
    if {$name ni $buses && $name ni {VDD VSS}} {
      lappend model_pins $name
    }
  }
  compare_pins $file $model_pins $signal_pins
  puts "views: [llength $model_pins] signal pins in $library"
}

# TYPICAL-ONLY MARKS
# Each model must state that the macros are typical only, and the count in
# its comment must match the marked timing groups.
foreach corner $::env(VIEW_CORNERS) {
  set text [read_text $views/rast_$corner.lib]
  set groups [regexp -all {\n\s+timing_type : \w+;} $text]
  set marks [regexp -all {\n\s+typical_only_macro : true;} $text]
  if {![regexp {define \(typical_only_macro, timing, boolean\);} $text] ||
      ![regexp {comment : "[^"]*typical timing only[^"]*: (\d+) of (\d+) groups\.[^"]*";} $text -> stated total]} {
    fault "rast_$corner.lib does not state its typical-only macro arcs"
  } elseif {$stated != $marks || $total != $groups} {
    fault "rast_$corner.lib states $stated of $total typical-only groups, holds $marks of $groups"
  } else {
    puts "views: rast_$corner.lib marks $marks of $groups timing groups as typical only"
  }
}

# INTERPOLATION
# The clock-to-output tables are sampled at fixed loads. Between two samples
# linear interpolation errs by at most h^2/8 times the curvature of delay over
# load, and that bound must stay inside the tolerance for the tolerance to
# hold.
foreach corner $::env(VIEW_CORNERS) {
  set text [read_text $views/rast_$corner.lib]
  set loads {}
  foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    if {[regexp {variable_2 : total_output_net_capacitance;} $body] && [regexp {index_2\("([^"]*)"\)} $body -> index]} {
      dict set loads $name [split $index ,]
    }
  }
  set bound 0.0
  set load 0.0
  set template ""
  foreach line [split $text "\n"] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set load [expr {[string match tile_* $pin] ? 10.0 : 4.0}]
    } elseif {[regexp {^\s+cell_(?:rise|fall)\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*values\("([^"]*)"} $line -> values]} {
      if {[dict exists $loads $template]} {
        set points [dict get $loads $template]
        set row [split $values ,]
        set last [expr {[llength $points] - 2}]
        set i 0
        while {$i < $last && [lindex $points $i+1] <= $load} {
          incr i
        }
        set j [expr {min(max($i, 1), $last)}]
        lassign [lrange $points $j-1 $j+1] x0 x1 x2
        lassign [lrange $row $j-1 $j+1] y0 y1 y2
        set curvature [expr {2.0 * (($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
        set step [expr {[lindex $points $i+1] - [lindex $points $i]}]
        set bound [expr {max($bound, $step * $step / 8.0 * abs($curvature))}]
      }
      set template ""
    }
  }
  puts [format "views: %s interpolation bound %.2f ps against a tolerance of %.1f ps" $corner $bound $tolerance]
  if {$bound >= $tolerance} {
    fault "$corner: the load tables allow an interpolation error of [format %.2f $bound] ps"
  }
}

# SCAN ENABLE ARCS
# Each model must hold setup and hold arcs from scan_en against both clocks.
foreach corner $::env(VIEW_CORNERS) {
  set text [read_text $views/rast_$corner.lib]
  set arcs {}
  if {[regexp {\n    pin\("scan_en"\) \{(.*?)\n    \}} $text -> body]} {
    foreach {- clock type} [regexp -all -inline {related_pin : "(\w+)";\s+timing_type : (\w+);} $body] {
      lappend arcs "$clock $type"
    }
  }
  set missing {}
  foreach clock {clk apb_clk} {
    foreach type {setup_rising hold_rising} {
      if {"$clock $type" ni $arcs} {
        lappend missing "$type at $clock"
      }
    }
  }
  if {[llength $missing]} {
    fault "rast_$corner.lib: scan_en lacks [join $missing {, }]"
  } else {
    puts "views: rast_$corner.lib holds [llength $arcs] scan_en arcs"
  }
}

# PORT TIMING
# Each port's figures from the model must lie within the tolerance of the
# block's own, and a port must have figures in both or in neither. The worst
# arc of each group is printed for the integration notes: the largest setup,
# hold and late clock-to-output figure, and the smallest early one. In func
# scan_en must have none in either, since both hold it at 0. In shift only
# scan_en is timed, against each clock, and its figures must cover every test
# enable of the block.
proc read_figures {name} {
  set figures {}
  foreach line [split [read_text $name] "\n"] {
    if {[llength $line] == 4} {
      lassign $line group port kind value
      dict set figures "$group $port $kind" $value
    } elseif {$line ne ""} {
      fault "$name: cannot read '$line'"
    }
  }
  return $figures
}

set static_groups {func {scan_en} shift {}}
set required_groups {func {prim_in prim_out tile_out tile_in apb_in apb_out scan_in scan_out} shift {scan_en_clk scan_en_apb_clk}}
foreach mode $::env(VIEW_MODES) {
  foreach corner $::env(VIEW_CORNERS) {
    set flat [read_figures $::env(VIEW_CHECKS)/flat_${mode}_$corner.txt]
    set model [read_figures $::env(VIEW_CHECKS)/model_${mode}_$corner.txt]

    # Test enables
    set enables [dict filter $flat key {test_enables *}]
    set flat [dict filter $flat script {key value} {expr {![string match {test_enables *} $key]}}]
    if {$mode eq "shift"} {
      set pins [expr {[dict exists $enables "test_enables all pins"] ? [dict get $enables "test_enables all pins"] : 0}]
      foreach kind {setup hold} {
        set reached 0
        dict for {key value} $enables {
          if {[lindex $key 2] eq $kind && [lindex $key 1] ne "all"} {
            incr reached $value
          }
        }
        puts "views: $corner scan_en $kind reaches $reached of $pins test enables"
        if {$pins == 0 || $reached != $pins} {
          fault "$corner: scan_en $kind reaches $reached of $pins test enables"
        }
      }
    }

    if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
      fault "$mode $corner: the model and the block time different ports"
      continue
    }
    set worst {}
    dict for {key flat_value} $flat {
      lassign $key group port kind
      set model_value [dict get $model $key]
      set label "$group $kind"
      if {$group in [dict get $static_groups $mode]} {
        if {$flat_value ne "none" || $model_value ne "none"} {
          fault "$mode $corner $key: $flat_value in the block, $model_value in the model, expected none in both"
        } else {
          puts [format "views: %s %-5s %-21s untimed in the block and the model" $corner $mode $label]
        }
        continue
      }
      if {![dict exists $worst $label]} {
        dict set worst $label {0 0.0 - {}}
      }
      if {$flat_value eq "none" || $model_value eq "none"} {
        if {$flat_value ne $model_value} {
          fault "$mode $corner $key: $flat_value in the block, $model_value in the model"
        }
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      lassign [dict get $worst $label] count largest worst_port arc
      incr count
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set worst_port $port
      }
      if {$arc eq "" || ($kind eq "early" ? $model_value < $arc : $model_value > $arc)} {
        set arc $model_value
      }
      dict set worst $label [list $count $largest $worst_port $arc]
      if {abs($difference) > $tolerance} {
        fault "$mode $corner $key: model $model_value, block $flat_value"
      }
    }
    foreach group [dict get $required_groups $mode] {
      if {![llength [dict filter $worst key "$group *"]]} {
        fault "$mode $corner $group: no figures"
      }
    }
    dict for {label entry} $worst {
      lassign $entry count largest port arc
      puts [format "views: %s %-5s %-21s %3d ports, model %7s ps, worst difference %+.3f ps at %s" \
        $corner $mode $label $count [expr {$arc eq "" ? "-" : [format %.1f $arc]}] $largest $port]
      if {$count == 0} {
        fault "$mode $corner $label: no port timed"
      }
    }
  }
}

# SCAN
# The description must hold the chains that the shift simulation traced and
# passed, in the same order, and the domains and lengths that the walk after
# the clock tree gave them.
set simulated {}
foreach line [split [read_text $::env(SCAN_CHECKS)/chains.txt] "\n"] {
  if {[regexp {^chain (\d+) (\d+) ([01]) (.*)$} $line -> index length parity flops]} {
    dict set simulated $index [list $length $parity [split $flops " "]]
  }
}
set shift_log [read_text $::env(SCAN_CHECKS)/scan_shift.log]
if {![regexp {\nSHIFT PASS} $shift_log]} {
  fault "the scan shift simulation did not pass"
}
set stitched {}
foreach {- index domain length} [regexp -all -inline -line {^chain +(\d+) +(\S+) +(\d+) flops$} [read_text $::env(STITCH_LOG)]] {
  dict set stitched $index [list $domain $length]
}
set described {}
set chains {}
foreach line [split [read_text $views/rast.stil] "\n"] {
  if {[regexp {^\s*ScanChain "chain_(\d+)"} $line -> index]} {
    dict set chains $index {cells {} ScanLength "" ScanIn "" ScanOut "" ScanMasterClock "" ScanInversion ""}
  } elseif {[regexp {^\s*(ScanLength|ScanIn|ScanOut|ScanMasterClock|ScanInversion) "?([^";]+)"?;} $line -> field value]} {
    dict set chains $index $field $value
  } elseif {[regexp {^\s*!?\s*"([^"]+)"$} $line -> name]} {
    dict with chains $index {
      lappend cells $name
    }
  }
}
dict for {index chain} $chains {
  dict with chain {}
  dict set described $index 1
  if {$ScanIn ne "scan_in\[$index\]" || $ScanOut ne "scan_out\[$index\]"} {
    fault "chain $index: ports $ScanIn and $ScanOut"
  }
  if {![dict exists $simulated $index] || ![dict exists $stitched $index]} {
    fault "chain $index: not in the shift simulation or the stitch"
    continue
  }
  lassign [dict get $simulated $index] length parity flops
  lassign [dict get $stitched $index] domain stitch_length
  if {$ScanLength != [llength $cells] || $ScanLength != $length || $ScanLength != $stitch_length} {
    fault "chain $index: length $ScanLength with [llength $cells] cells, $length simulated, $stitch_length stitched"
  } elseif {$cells ne $flops} {
    fault "chain $index: cells differ from the simulated chain"
  }
  if {$ScanInversion ne $parity} {
    fault "chain $index: inversion $ScanInversion, $parity simulated"
  }
  if {$ScanMasterClock ne $domain} {
    fault "chain $index: clock $ScanMasterClock, stitched in $domain"
  }
  if {![regexp -line "^chain $index: $length flops, 0 mismatches$" $shift_log]} {
    fault "chain $index: no clean shift of $length flops in the simulation"
  }
}
if {[dict size $described] != [dict size $stitched] || [dict size $described] == 0} {
  fault "[dict size $described] chains described, [dict size $stitched] stitched"
}
puts "views: [dict size $described] scan chains described"

# SPARE FLOPS OUTSIDE SCAN
set spare_flops [regexp -all -inline {SDFH\w+\s+\\?(spare_\d+_flop)} [read_text $views/rast.v]]
set listed [regexp -all -inline -line {^Ann \{\* outside scan: spare flop (\S+) on (\S+) \*\}$} [read_text $views/rast.stil]]
set listed_names [lsort -unique [lmap {- name clock} $listed {set name}]]
set netlist_names [lsort [lmap {- name} $spare_flops {set name}]]
if {$listed_names ne $netlist_names} {
  fault "[llength $listed_names] spare flops listed outside scan, [llength $netlist_names] in the netlist"
}
puts "views: [llength $listed_names] spare flops listed outside scan"

foreach fault $faults {
  puts "views: $fault"
}
if {[llength $faults]} {
  puts "views: FAIL"
  exit 1
}
puts "views: PASS"
