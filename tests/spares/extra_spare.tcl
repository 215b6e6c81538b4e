# A spare of a used group that the patch does not list reads a net that the
# patch connects.
source [file join [file dirname [info script]] patch_rows.tcl]
set rows [patch_rows]
set used [patch_spares $rows]
regexp {^spare_(\d+)_} [lindex $used 0] -> group
set spare ""
foreach role {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22 oai22 xor2 buf} {
  if {"spare_${group}_$role" ni $used} {
    set spare [spare $group $role]
    break
  }
}
if {$spare eq ""} {
  error "the patch uses every gate of group $group"
}
set target ""
dict for {key net} [patch_result $rows] {
  if {$net ne "" && ![string match spare_* $net] && $target eq ""} {
    set target $net
  }
}
if {$target eq ""} {
  error "the patch connects no design net"
}
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
    move_pin $iterm [find_net $target]
    break
  }
}
puts "fault: [$spare getName]/[[$iterm getMTerm] getName] moved to $target, and the patch does not list [$spare getName]"
