source [file join [file dirname [info script]] layout_rules.tcl]

set chain_count 16
set spare_roles {
  nand2_0 NAND2xp33_ASAP7_75t_L
  nand2_1 NAND2xp33_ASAP7_75t_L
  nor2_0  NOR2xp33_ASAP7_75t_L
  nor2_1  NOR2xp33_ASAP7_75t_L
  inv_0   INVxp33_ASAP7_75t_L
  inv_1   INVxp33_ASAP7_75t_L
  aoi22   AOI22xp33_ASAP7_75t_L
  oai22   OAI22xp33_ASAP7_75t_L
  xor2    XOR2xp5_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L
  tie     TIELOx1_ASAP7_75t_L
}
set clock_domains {clk apb_clk}
set min_apb_groups 4
# The flow moves a group to the nearest free span of a row when taps or
# another group stand in its place, so the group may sit this far from the
# table's place.
set table_tolerance 5.0
set listed 5

# A metal-only patch, when one is given, names the spares that it uses.
set patched [dict create]
set expected [dict create]
set in_use [dict create]
set used_groups [dict create]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc first_names {names} {
  return [lrange $names 0 [expr {$::listed - 1}]]
}

# "N label" followed by the first few names, if any
proc counted {names label} {
  set text "[llength $names] $label"
  if {[llength $names]} {
    append text " ([join [first_names $names] {; }])"
  }
  return $text
}

# NETLIST TRACING
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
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

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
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

# Walks one chain back from its scan output. Returns {flops error}.
proc trace_chain {index} {
  set out [$::block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    return [list {} "no port scan_out\[$index\]"]
  }
  set net [$out getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$index\]"} {
        return [list $flops "reaches port $driver"]
      }
      return [list $flops ""]
    }
    if {$kind ne "pin"} {
      return [list $flops "undriven net after [llength $flops] flops"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      if {[dict exists $seen $inst]} {
        return [list $flops "loop at [plain [$inst getName]]"]
      }
      dict set seen $inst 1
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      return [list $flops "reaches [iterm_name $driver]"]
    }
  }
}

# Follows a clock pin back to its port through repeaters alone. Returns
# {port {}} or {{} reason}.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {{} unconnected}
  }
  for {set step 0} {$step < 64} {incr step} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver {}]
    }
    if {$kind ne "pin"} {
      return [list {} "undriven net [plain [$net getName]]"]
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list {} "behind [plain [$inst getName]] ([[$inst getMaster] getName])"]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
    if {$net eq "NULL"} {
      return [list {} "open input of [plain [$inst getName]]"]
    }
  }
  return {{} "more than 64 repeaters"}
}

# SETTINGS
proc spare_setting {config name} {
  set value [make_setting $config $name]
  if {$value eq ""} {
    error "$config sets no $name"
  }
  if {[string index $value end] eq "\\"} {
    error "$name in $config continues on the next line, which the settings reader does not follow"
  }
  set folder [file dirname [file normalize $config]]
  set value [string map [list {$(RAST_FLOW_DIR)} $folder {${RAST_FLOW_DIR}} $folder] $value]
  if {[string first {$} $value] >= 0} {
    error "$name in $config holds a make variable other than RAST_FLOW_DIR: $value"
  }
  return $value
}

proc positive_setting {config name} {
  set value [spare_setting $config $name]
  if {![string is double -strict $value] || $value <= 0} {
    error "$name in $config is not a positive number of microns: $value"
  }
  return $value
}

# Returns a dict of group -> {x y domain} from the table of planned groups.
proc read_table {path} {
  if {![file readable $path]} {
    error "no spare table at $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set table [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields group x y domain
    if {[llength $fields] < 4 || ![regexp {^\d{2,}$} $group] || ![string is double -strict $x] \
        || ![string is double -strict $y] || $domain ni $::clock_domains} {
      error "[file tail $path]:$number is not 'group x_um y_um domain': $line"
    }
    if {[dict exists $table $group]} {
      error "[file tail $path]:$number repeats group $group"
    }
    dict set table $group [list $x $y $domain]
  }
  if {[dict size $table] == 0} {
    error "$path lists no groups"
  }
  return $table
}

# SPARE INSTANCES
# Fills ::groups (group -> role -> inst) and ::strays (spare names that fit
# no role).
proc find_spares {} {
  set ::groups [dict create]
  set ::strays {}
  set ::spare_count 0
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    incr ::spare_count
    if {![regexp {^spare_(\d{2,})_(\w+)$} $name -> group role] || ![dict exists $::spare_roles $role]} {
      lappend ::strays $name
      continue
    }
    dict set ::groups $group $role $inst
  }
}

proc has_every_cell {group} {
  if {![dict exists $::groups $group]} {
    return 0
  }
  dict for {role master} $::spare_roles {
    if {![dict exists $::groups $group $role]} {
      return 0
    }
    if {[[[dict get $::groups $group $role] getMaster] getName] ne $master} {
      return 0
    }
  }
  return 1
}

# A group that gave a cell to the patch no longer counts as complete.
proc is_complete {group} {
  return [expr {[has_every_cell $group] && ![dict exists $::used_groups $group]}]
}

proc group_state {group} {
  if {[is_complete $group]} {
    return yes
  }
  return [expr {[has_every_cell $group] ? "used" : "no"}]
}

proc group_box {group} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  dict for {role inst} [dict get $::groups $group] {
    lassign [box_um [$inst getBBox]] a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc group_centre {group} {
  lassign [group_box $group] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# PATCH
# Returns the rows of a patch table as {line action instance pin net}.
proc read_patch {path} {
  if {![file readable $path]} {
    error "no patch table at $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set rows {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [split [string trimright $line "\r"] "\t"]
    lassign $fields action name pin net
    if {[llength $fields] != 4 || $action ni {connect disconnect} || [llength [lsearch -all -regexp $fields {^\S+$}]] != 4} {
      error "[file tail $path]:$number is not 'action<tab>instance<tab>pin<tab>net': $line"
    }
    lappend rows [list $number $action $name $pin $net]
  }
  if {[llength $rows] == 0} {
    error "$path holds no rows"
  }
  return $rows
}

proc is_clock_pin {role iterm} {
  return [expr {$role eq "flop" && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

proc shown {net} {
  return [expr {$net eq "" ? "no net" : $net}]
}

# A spare input stays on its group's tie net and a spare output stays open,
# alone on its net or on none.
proc is_released {group role iterm} {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] || $role eq "tie"} {
    return [expr {[net_name $iterm] eq "spare_${group}_low"}]
  }
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

proc signal_iterms {inst} {
  return [concat [input_iterms $inst] [output_iterms $inst]]
}

# Fills ::patched (spares that the patch names), ::expected (instance/pin ->
# the net that the rows leave it on, empty for none), ::patch_insts and
# ::patch_nets. A spare pin starts from its release state, and a design pin
# from what its first row needs.
proc expect_patch {rows} {
  set names [dict create]
  set nets [dict create]
  foreach row $rows {
    dict set names [lindex $row 2] 1
    dict set nets [lindex $row 4] 1
  }
  set ::patch_insts [dict create]
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $names $name]} {
      dict set ::patch_insts $name $inst
    }
  }
  set ::patch_nets [dict create]
  foreach net [$::block getNets] {
    set name [plain [$net getName]]
    if {[dict exists $nets $name]} {
      dict set ::patch_nets $name $net
    }
  }
  foreach row $rows {
    lassign $row number action name pin net
    set key $name/$pin
    if {![dict exists $::expected $key]} {
      set start [expr {$action eq "disconnect" ? $net : ""}]
      if {[regexp {^spare_(\d{2,})_(\w+)$} $name -> group role] && [dict exists $::patch_insts $name]} {
        set iterm [[dict get $::patch_insts $name] findITerm $pin]
        if {$iterm ne "NULL" && ![is_clock_pin $role $iterm]} {
          set start [expr {[$iterm isOutputSignal] && $role ne "tie" ? "" : "spare_${group}_low"}]
        }
      }
      dict set ::expected $key $start
    }
    set current [dict get $::expected $key]
    if {$action eq "disconnect" && $current ne $net} {
      error "patch row $number disconnects $key from $net, where the release and the rows before leave it on [shown $current]"
    }
    if {$action eq "connect" && $current ne ""} {
      error "patch row $number connects $key to $net, where the release and the rows before leave it on $current"
    }
    dict set ::expected $key [expr {$action eq "connect" ? $net : ""}]
    if {[string match spare_* $name]} {
      dict set ::patched $name 1
    }
  }
}

# Fills ::in_use (spare -> pins off their release state) and ::used_groups.
proc find_in_use {} {
  dict for {group members} $::groups {
    dict for {role inst} $members {
      foreach iterm [signal_iterms $inst] {
        if {![is_clock_pin $role $iterm] && ![is_released $group $role $iterm]} {
          dict lappend ::in_use [plain [$inst getName]] [[$iterm getMTerm] getName]
        }
      }
    }
  }
  foreach name [concat [dict keys $::patched] [dict keys $::in_use]] {
    if {[regexp {^spare_(\d{2,})_} $name -> group]} {
      dict set ::used_groups $group 1
    }
  }
}

proc check_used {} {
  set unlisted {}
  foreach name [lsort [dict keys $::in_use]] {
    if {![dict exists $::patched $name]} {
      lappend unlisted "$name [join [dict get $::in_use $name] /]"
    }
  }
  set unused {}
  foreach name [lsort [dict keys $::patched]] {
    if {![dict exists $::in_use $name]} {
      lappend unused $name
    }
  }
  report_item [expr {[llength $unlisted] == 0 && [llength $unused] == 0}] used \
    "[dict size $::patched] spares in the patch, [dict size $::in_use] in use, [counted $unlisted {in use but not in the patch}], [counted $unused {in the patch but as released}]"
}

# Every pin that the patch names is on the net that its rows leave it on, the
# other pins of a used spare are as released, and every net that the patch
# connects has exactly one driver.
proc check_wired {} {
  set wrong {}
  dict for {key net} $::expected {
    set slash [string last / $key]
    set name [string range $key 0 [expr {$slash - 1}]]
    set pin [string range $key [expr {$slash + 1}] end]
    if {![dict exists $::patch_insts $name]} {
      lappend wrong "no instance $name"
      continue
    }
    set iterm [[dict get $::patch_insts $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend wrong "no pin $key"
    } elseif {[net_name $iterm] ne $net} {
      lappend wrong "$key on [shown [net_name $iterm]], not [shown $net]"
    }
  }
  set others 0
  foreach name [lsort [dict keys $::patched]] {
    if {![dict exists $::patch_insts $name] || ![regexp {^spare_(\d{2,})_(\w+)$} $name -> group role]} {
      continue
    }
    foreach iterm [signal_iterms [dict get $::patch_insts $name]] {
      if {[is_clock_pin $role $iterm] || [dict exists $::expected [iterm_name $iterm]]} {
        continue
      }
      incr others
      if {![is_released $group $role $iterm]} {
        lappend wrong "[iterm_name $iterm] on [shown [net_name $iterm]], not as released"
      }
    }
  }
  set drivers {}
  foreach net [lsort -unique [dict values $::expected]] {
    if {$net eq ""} {
      continue
    }
    set count 0
    if {[dict exists $::patch_nets $net]} {
      foreach iterm [[dict get $::patch_nets $net] getITerms] {
        incr count [$iterm isOutputSignal]
      }
      foreach bterm [[dict get $::patch_nets $net] getBTerms] {
        incr count [expr {[$bterm getIoType] eq "INPUT"}]
      }
    }
    if {$count != 1} {
      lappend drivers "$net with $count"
    }
  }
  report_item [expr {[llength $wrong] == 0 && [llength $drivers] == 0}] wired \
    "[dict size $::expected] pins in the patch, $others other pins of used spares, [counted $wrong {off the patch}], [counted $drivers {nets without exactly one driver}]"
}

# LOADS
# The patch cannot resize a spare, so each spare that drives a net is listed
# with its load for the slew check: pin capacitance from the slow Liberty and
# the routed length, since the wire is not extracted here.
proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::capacitance($key)]} {
    set port [get_lib_pins -quiet */$key]
    set ::capacitance($key) [expr {[llength $port] == 1 ? [get_property $port capacitance] : ""}]
  }
  return $::capacitance($key)
}

proc report_loads {} {
  foreach group [lsort [dict keys $::groups]] {
    dict for {role inst} [dict get $::groups $group] {
      if {$role eq "tie"} {
        continue
      }
      foreach iterm [output_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_released $group $role $iterm]} {
          continue
        }
        set fanout 0
        set load 0.0
        set unknown {}
        foreach sink [$net getITerms] {
          if {$sink eq $iterm} {
            continue
          }
          incr fanout
          set value [pin_capacitance $sink]
          if {$value eq ""} {
            lappend unknown [iterm_name $sink]
          } else {
            set load [expr {$load + $value}]
          }
        }
        set ports [llength [$net getBTerms]]
        set wire [$net getWire]
        set routed [expr {$wire eq "NULL" ? "not routed" : [format "%.2f um routed" [um [$wire getLength]]]}]
        set text [format "%s drives %s: fanout %d, %.3f fF of pins, %s" \
          [iterm_name $iterm] [plain [$net getName]] [expr {$fanout + $ports}] $load $routed]
        if {$ports} {
          append text ", $ports ports"
        }
        if {[llength $unknown]} {
          append text ", [counted $unknown {pins without Liberty}]"
        }
        puts "check_spares: $text"
      }
    }
  }
}

# USED GROUPS
# Each group that gave cells, with the cells it keeps, and what each control
# unit can still reach among the complete and partly used groups.
proc spare_kept {group role} {
  set name spare_${group}_$role
  return [expr {![dict exists $::patched $name] && ![dict exists $::in_use $name]}]
}

proc report_used_groups {patterns control_distance} {
  foreach group [lsort [dict keys $::used_groups]] {
    if {![dict exists $::groups $group]} {
      continue
    }
    set gave {}
    set kept {}
    foreach role [dict keys [dict get $::groups $group]] {
      if {[spare_kept $group $role]} {
        lappend kept $role
      } else {
        lappend gave $role
      }
    }
    set domain [expr {[dict exists $::flop_domains $group] && [dict get $::flop_domains $group] ne "" \
      ? [dict get $::flop_domains $group] : "no clock"}]
    puts "check_spares: group $group ($domain) gave [join [lsort $gave] {, }] and keeps [join [lsort $kept] {, }]"
  }

  set scale [expr {2.0 * $::dbu}]
  set reach [expr {round($control_distance * $scale)}]
  set centres {}
  foreach group [lsort [dict keys $::groups]] {
    if {[group_state $group] ne "no"} {
      lassign [group_box $group] x0 y0 x1 y1
      lappend centres $group [expr {round(($x0 + $x1) * $::dbu)}] [expr {round(($y0 + $y1) * $::dbu)}]
    }
  }
  foreach pattern $patterns {
    set near [dict create]
    foreach inst [$::block getInsts] {
      if {![string match $pattern [plain [$inst getName]]] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {[$box xMin] + [$box xMax]}]
      set y [expr {[$box yMin] + [$box yMax]}]
      foreach {group gx gy} $centres {
        if {abs($x - $gx) + abs($y - $gy) <= $reach} {
          dict set near $group 1
        }
      }
    }
    set complete {}
    set partly {}
    set gates 0
    set flops [dict create]
    foreach group [lsort [dict keys $near]] {
      if {[group_state $group] eq "yes"} {
        lappend complete $group
      } else {
        lappend partly $group
      }
      foreach role [dict keys [dict get $::groups $group]] {
        if {$role eq "tie" || ![spare_kept $group $role]} {
          continue
        }
        if {$role eq "flop"} {
          dict incr flops [expr {[dict exists $::flop_domains $group] && [dict get $::flop_domains $group] ne "" \
            ? [dict get $::flop_domains $group] : "no clock"}]
        } else {
          incr gates
        }
      }
    }
    set text "check_spares: within $control_distance um of $pattern: [llength $complete] complete groups"
    if {[llength $complete]} {
      append text " ([join $complete { }])"
    }
    if {[llength $partly]} {
      append text " and [llength $partly] partly used ([join $partly { }])"
    }
    append text " keep $gates gates"
    foreach domain [lsort [dict keys $flops]] {
      append text ", [dict get $flops $domain] $domain flops"
    }
    puts $text
  }
}

# GROUPS
proc check_groups {table} {
  set missing {}
  foreach group [dict keys $table] {
    if {![dict exists $::groups $group]} {
      lappend missing $group
    }
  }
  set extra {}
  foreach group [dict keys $::groups] {
    if {![dict exists $table $group]} {
      lappend extra $group
    }
  }
  set incomplete {}
  set loose {}
  set scattered {}
  set moved {}
  set role_width 0.0
  dict for {role master} $::spare_roles {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      error "no cell $master in the libraries"
    }
    set role_width [expr {$role_width + [um [$found getWidth]]}]
  }
  foreach group [lsort [dict keys $::groups]] {
    set members [dict get $::groups $group]
    dict for {role master} $::spare_roles {
      if {![dict exists $members $role]} {
        lappend incomplete "spare_${group}_$role missing"
      } elseif {[set found [[[dict get $members $role] getMaster] getName]] ne $master} {
        lappend incomplete "spare_${group}_$role is $found"
      }
    }
    set rows {}
    dict for {role inst} $members {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "spare_${group}_$role [$inst getPlacementStatus]"
      }
      lappend rows [[$inst getBBox] yMin]
    }
    lassign [group_box $group] x0 y0 x1 y1
    if {[llength [lsort -unique $rows]] > 1 || $x1 - $x0 > $role_width + 0.001} {
      lappend scattered [format "%s over %.2f x %.2f um" $group [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    if {[dict exists $table $group]} {
      lassign [dict get $table $group] x y
      lassign [group_centre $group] cx cy
      set offset [expr {max(abs($cx - $x), abs($cy - $y))}]
      if {$offset > $::table_tolerance} {
        lappend moved [format "%s %.1f um off" $group $offset]
      }
    }
  }
  set ok [expr {[llength $missing] + [llength $extra] + [llength $incomplete] + [llength $loose] \
    + [llength $scattered] + [llength $moved] + [llength $::strays] == 0}]
  set detail "[dict size $::groups] groups of [dict size $table] in the table, $::spare_count spare cells"
  foreach {label names} [list \
      "missing" $missing "not in the table" $extra "incomplete" $incomplete "not FIXED" $loose \
      "not in one row" $scattered "away from the table's place" $moved "stray names" $::strays] {
    if {[llength $names]} {
      append detail ", [counted $names $label]"
    }
  }
  report_item $ok groups $detail
}

# TIE NETS
# The spares that the patch uses are judged by the wired item, and a design
# pin may read a tie net where the patch connects it.
proc patch_connects {iterm net} {
  set key [iterm_name $iterm]
  return [expr {[dict exists $::expected $key] && [dict get $::expected $key] eq [plain [$net getName]]}]
}

proc check_tied {} {
  set untied {}
  set bad_nets {}
  set inputs 0
  foreach group [lsort [dict keys $::groups]] {
    set members [dict get $::groups $group]
    set low NULL
    if {[dict exists $members tie]} {
      set tie_outputs [output_iterms [dict get $members tie]]
      if {[llength $tie_outputs] == 1} {
        set low [[lindex $tie_outputs 0] getNet]
      }
    }
    if {$low eq "NULL"} {
      lappend bad_nets "$group has no tie net"
    } else {
      set problems {}
      if {[plain [$low getName]] ne "spare_${group}_low"} {
        lappend problems "named [plain [$low getName]]"
      }
      if {[llength [$low getBTerms]]} {
        lappend problems "on a port"
      }
      foreach iterm [$low getITerms] {
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[$iterm isOutputSignal] && $inst ne [dict get $members tie]} {
          lappend problems "driven by $name"
        } elseif {![string match spare_${group}_* $name] && ![patch_connects $iterm $low]} {
          lappend problems "reaches [iterm_name $iterm]"
        }
      }
      if {[llength $problems]} {
        lappend bad_nets "spare_${group}_low [join $problems {, }]"
      }
    }
    dict for {role inst} $members {
      if {[dict exists $::patched [plain [$inst getName]]]} {
        continue
      }
      foreach iterm [input_iterms $inst] {
        if {$role eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        incr inputs
        if {$low eq "NULL" || [$iterm getNet] ne $low} {
          set net [$iterm getNet]
          lappend untied "[iterm_name $iterm] on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]"
        }
      }
    }
  }
  report_item [expr {[llength $untied] == 0 && [llength $bad_nets] == 0 && $inputs > 0}] tied \
    "$inputs spare inputs, [counted $untied {off their group's tie net}], [counted $bad_nets {tie nets wrong}]"
}

# OPEN OUTPUTS
proc check_open {} {
  set driving {}
  set outputs 0
  foreach group [lsort [dict keys $::groups]] {
    dict for {role inst} [dict get $::groups $group] {
      if {$role eq "tie" || [dict exists $::patched [plain [$inst getName]]]} {
        continue
      }
      foreach iterm [output_iterms $inst] {
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
          lappend driving "[iterm_name $iterm] drives $loads on [plain [$net getName]]"
        }
      }
    }
  }
  report_item [expr {[llength $driving] == 0 && $outputs > 0}] open \
    "$outputs spare outputs, [counted $driving {drive a pin or port}]"
}

# CLOCKS
# Fills ::flop_domains (group -> clock port, or empty).
proc check_clocked {table} {
  set ::flop_domains [dict create]
  set counts [dict create]
  foreach domain $::clock_domains {
    dict set counts $domain 0
  }
  set bad {}
  set mismatched {}
  foreach group [lsort [dict keys $::groups]] {
    if {![dict exists $::groups $group flop]} {
      continue
    }
    set inst [dict get $::groups $group flop]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      lappend bad "spare_${group}_flop has no CLK"
      continue
    }
    lassign [clock_source $clock] port reason
    dict set ::flop_domains $group $port
    if {$port eq ""} {
      lappend bad "spare_${group}_flop $reason"
      continue
    }
    if {$port ni $::clock_domains} {
      lappend bad "spare_${group}_flop on port $port"
      continue
    }
    dict incr counts $port
    if {[dict exists $table $group] && [lindex [dict get $table $group] 2] ne $port} {
      lappend mismatched "$group on $port"
    }
  }
  set apb [dict get $counts apb_clk]
  set ok [expr {[llength $bad] == 0 && [llength $mismatched] == 0 && $apb >= $::min_apb_groups}]
  set detail "spare flops on clk [dict get $counts clk], on apb_clk $apb (at least $::min_apb_groups)"
  append detail ", [counted $bad {not traced to a clock port through repeaters}]"
  append detail ", [counted $mismatched {off the table's domain}]"
  report_item $ok clocked $detail
}

# SCAN CHAINS
# A spare flop that the patch uses may be stitched into a chain.
proc check_chains {} {
  set broken {}
  set stitched {}
  set used {}
  set total 0
  for {set index 0} {$index < $::chain_count} {incr index} {
    lassign [trace_chain $index] flops problem
    if {$problem ne ""} {
      lappend broken "chain $index: $problem"
    }
    incr total [llength $flops]
    foreach inst $flops {
      set name [plain [$inst getName]]
      if {[dict exists $::patched $name]} {
        lappend used "$name on chain $index"
      } elseif {[string match spare_* $name]} {
        lappend stitched "$name on chain $index"
      }
    }
  }
  set detail "$total flops on $::chain_count chains, [counted $stitched {spare flops among them}], [counted $broken {chains not traced}]"
  if {[llength $used]} {
    append detail ", [counted $used {used spare flops stitched}]"
  }
  report_item [expr {[llength $broken] == 0 && [llength $stitched] == 0}] chains $detail
}

# DISTANCE
proc is_physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Fills ::served (group -> control cells within the control distance) and
# ::over (list of {class x y name}).
proc check_distance {patterns control_distance distance} {
  # Distances are summed in half database units, so that a cell exactly at
  # its limit is not judged by rounding.
  set ::served [dict create]
  set centres {}
  foreach group [lsort [dict keys $::groups]] {
    dict set ::served $group 0
    if {[is_complete $group]} {
      lassign [group_box $group] x0 y0 x1 y1
      lappend centres $group [expr {round(($x0 + $x1) * $::dbu)}] [expr {round(($y0 + $y1) * $::dbu)}]
    }
  }
  set scale [expr {2.0 * $::dbu}]
  set ::over {}
  set matched [dict create]
  foreach class {control other} {
    set count($class) 0
    set worst($class) 0.0
    set worst_name($class) ""
    set late($class) {}
    set unplaced($class) {}
  }
  set limit(control) $control_distance
  set limit(other) $distance
  set reach(control) [expr {round($control_distance * $scale)}]
  set reach(other) [expr {round($distance * $scale)}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} {
      continue
    }
    set class other
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set class control
        dict incr matched $pattern
        break
      }
    }
    incr count($class)
    if {![$inst isPlaced]} {
      lappend unplaced($class) $name
      continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    set best -1
    foreach {group gx gy} $centres {
      set gap [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best < 0 || $gap < $best} {
        set best $gap
      }
      if {$class eq "control" && $gap <= $reach(control)} {
        dict incr ::served $group
      }
    }
    set best [expr {$best / $scale}]
    if {$best > $worst($class)} {
      set worst($class) $best
      set worst_name($class) $name
    }
    if {$best * $scale > $reach($class)} {
      lappend late($class) [list $best $name]
      lappend ::over [list $class [expr {$x / $scale}] [expr {$y / $scale}] $name]
    }
  }
  set unmatched {}
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      lappend unmatched $pattern
    }
  }
  foreach class {control other} {
    set names {}
    foreach entry [lsort -real -decreasing -index 0 $late($class)] {
      lappend names [format "%s (%.1f)" [lindex $entry 1] [lindex $entry 0]]
    }
    set ok [expr {[llength $late($class)] == 0 && $count($class) > 0 && [llength $centres] > 0 && [llength $unplaced($class)] == 0}]
    if {[llength $centres] == 0} {
      set detail "$count($class) cells and no complete group"
    } else {
      set detail [format "%d cells, worst %.2f um (%s) against %s um, %s" \
        $count($class) $worst($class) $worst_name($class) $limit($class) [counted $names over]]
    }
    if {$class eq "control" && [llength $unmatched]} {
      set ok 0
      append detail ", patterns matching no cell: $unmatched"
    }
    if {[llength $unplaced($class)]} {
      append detail ", [counted $unplaced($class) unplaced]"
    }
    report_item $ok distance_$class $detail
  }
}

# OUTPUTS
proc write_groups_table {path table} {
  set channel [open $path w]
  puts $channel [join {group x_um y_um domain complete control_cells} \t]
  foreach group [lsort [concat [dict keys $table] [dict keys $::groups]]] {
    if {[info exists written($group)]} {
      continue
    }
    set written($group) 1
    if {![dict exists $::groups $group]} {
      puts $channel [join [list $group - - - no 0] \t]
      continue
    }
    lassign [group_centre $group] x y
    set domain [expr {[dict exists $::flop_domains $group] && [dict get $::flop_domains $group] ne "" \
      ? [dict get $::flop_domains $group] : "-"}]
    set complete [group_state $group]
    puts $channel [join [list $group [format %.3f $x] [format %.3f $y] $domain $complete [dict get $::served $group]] \t]
  }
  close $channel
}

# Shapes for the map: outlines, macros, a cell area grid, groups and the cells
# over their distance.
proc write_map_data {path bin} {
  set columns [expr {int(ceil(($::die_x1 - $::die_x0) / $bin))}]
  set rows [expr {int(ceil(($::die_y1 - $::die_y0) / $bin))}]
  set channel [open $path w]
  puts $channel [join [list die $::die_x0 $::die_y0 $::die_x1 $::die_y1] \t]
  puts $channel [join [list core $::core_x0 $::core_y0 $::core_x1 $::core_y1] \t]
  foreach inst [find_macros] {
    puts $channel [join [list macro [plain [$inst getName]] {*}[box_um [$inst getBBox]]] \t]
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set column [expr {min($columns - 1, max(0, int(($x0 + $x1) / 2 / $bin)))}]
    set row [expr {min($rows - 1, max(0, int(($y0 + $y1) / 2 / $bin)))}]
    set key $row,$column
    if {![info exists area($key)]} {
      set area($key) 0.0
    }
    set area($key) [expr {$area($key) + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts $channel [join [list grid $bin $columns $rows] \t]
  foreach key [array names area] {
    lassign [split $key ,] row column
    puts $channel [join [list area $column $row [format %.3f $area($key)]] \t]
  }
  foreach group [lsort [dict keys $::groups]] {
    set domain [expr {[dict exists $::flop_domains $group] && [dict get $::flop_domains $group] ne "" \
      ? [dict get $::flop_domains $group] : "none"}]
    set complete [group_state $group]
    puts $channel [join [list group $group {*}[group_box $group] $domain $complete] \t]
  }
  foreach entry $::over {
    lassign $entry class x y name
    puts $channel [join [list over $class [format %.3f $x] [format %.3f $y] $name] \t]
  }
  close $channel
}

# MAIN
set design [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : ""}]
puts "check_spares: $design"
if {[catch {
  foreach name {DESIGN_FILE FLOW_CONFIG SPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set config $::env(FLOW_CONFIG)
  if {![file exists $config]} {
    error "no flow settings at $config"
  }
  set table [read_table [spare_setting $config RAST_SPARE_TABLE]]
  set control_distance [positive_setting $config RAST_SPARE_CONTROL_DISTANCE]
  set distance [positive_setting $config RAST_SPARE_DISTANCE]
  set patterns [spare_setting $config RAST_SPARE_CONTROL]
  set output $::env(SPARE_OUT)

  # The load report reads pin capacitance from the slow corner's Liberty.
  set patch [expr {[info exists ::env(SPARE_PATCH)] ? $::env(SPARE_PATCH) : ""}]
  if {$patch ne ""} {
    set rows [read_patch $patch]
    puts "check_spares: patch $patch, [llength $rows] rows"
    if {![info exists ::env(FLOW_HOME)]} {
      error "FLOW_HOME is not set"
    }
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_*.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib]
    if {[llength $libs] != 12} {
      error "found [llength $libs] of the 12 slow Liberty files in $lib_dir"
    }
    foreach lib [lsort $libs] {
      read_liberty $lib
    }
  }

  load_design $design
  find_spares
  if {$patch ne ""} {
    expect_patch $rows
    find_in_use
  }
  check_groups $table
  if {$patch ne ""} {
    check_used
    check_wired
  }
  check_tied
  check_open
  check_clocked $table
  check_chains
  check_distance $patterns $control_distance $distance
  if {$patch ne ""} {
    report_loads
    report_used_groups $patterns $control_distance
  }

  file mkdir $output
  write_groups_table $output/groups.tsv $table
  write_map_data $output/map.tsv 2.0
  puts [exec python3 [file join [file dirname [info script]] spare_map.py] $output/map.tsv $output/map.png \
    --title "spare groups [file tail $design]" 2>@1]
  puts "check_spares: groups in $output/groups.tsv"
} message]} {
  puts "check_spares: FAIL (cannot run: [lindex [split $message \n] 0])"
  exit 2
}
if {$failures} {
  puts "check_spares: FAIL ($failures items)"
  exit 1
}
puts "check_spares: PASS"
exit 0
