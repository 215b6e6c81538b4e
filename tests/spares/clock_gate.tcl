set group [lindex [spare_groups] 0]
set gate ""
foreach inst [$::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate with a gated clock net"
}
set clock [[spare $group flop] findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "fault: spare_${group}_flop/CLK behind [plain [$gate getName]]"
