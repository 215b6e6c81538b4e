# The nearest inverter of the design loses its input to the spare buffer.
set group [lindex [spare_groups] 0]
lassign [group_centre $group] x y
set best ""
set best_gap 1e30
foreach inst [$::block getInsts] {
  if {![string match INV* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {abs(([$box xMin] + [$box xMax]) / (2.0 * $::dbu) - $x) + abs(([$box yMin] + [$box yMax]) / (2.0 * $::dbu) - $y)}]
  if {$gap < $best_gap} {
    set best $inst
    set best_gap $gap
  }
}
set load [$best findITerm A]
set net [odb::dbNet_create $::block spare_${group}_fault_load]
$load disconnect
$load connect $net
[[spare $group buf] findITerm Y] connect $net
puts "fault: spare_${group}_buf/Y drives [plain [$best getName]]/A"
