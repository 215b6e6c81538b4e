# One input of a used spare stays on its tie net, as if its rows had not been
# applied. A spare with other patched pins is taken first, so that it stays
# in use.
source [file join [file dirname [info script]] patch_rows.tcl]
set result [patch_result [patch_rows]]
set counts [dict create]
foreach key [dict keys $result] {
  dict incr counts [lindex [split $key /] 0]
}
set chosen ""
foreach key [lsort [dict keys $result]] {
  lassign [split $key /] name pin
  if {![regexp {^spare_(\d+)_} $name -> group] || [string match spare_* [dict get $result $key]]} {
    continue
  }
  set iterm [[$::block findInst $name] findITerm $pin]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {$chosen eq "" || ([dict get $counts $name] > 1 && [dict get $counts [lindex $chosen 0]] == 1)} {
    set chosen [list $name $pin $group $iterm]
  }
}
if {$chosen eq ""} {
  error "the patch moves no spare input off its tie net"
}
lassign $chosen name pin group iterm
move_pin $iterm [find_net spare_${group}_low]
puts "fault: $name/$pin left on spare_${group}_low"
