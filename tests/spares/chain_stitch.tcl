# The spare flop goes in front of the last flop of chain 0.
set group [lindex [spare_groups] 0]
set net [[$::block findBTerm "scan_out\[0\]"] getNet]
set last ""
while {$last eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "chain 0 has no flop"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set last $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
set flop [spare $group flop]
set scan_in [$last findITerm SI]
set previous [$scan_in getNet]
set link [odb::dbNet_create $::block spare_${group}_fault_chain]
$scan_in disconnect
$scan_in connect $link
[$flop findITerm QN] connect $link
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $previous
puts "fault: spare_${group}_flop stitched in front of [plain [$last getName]] on chain 0"
