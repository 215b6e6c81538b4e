# The last spare that the patch uses goes back to its release state: inputs
# on the tie net, outputs open.
source [file join [file dirname [info script]] patch_rows.tcl]
set name [lindex [patch_spares [patch_rows]] end]
regexp {^spare_(\d+)_} $name -> group
set inst [$::block findInst $name]
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
    continue
  }
  move_pin $iterm [expr {[$iterm isInputSignal] ? [find_net spare_${group}_low] : "NULL"}]
}
puts "fault: $name back to its release state"
