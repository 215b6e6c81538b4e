source $::env(RAST_FLOW_DIR)/scan_map.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA WITH SCAN FLOPS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# CORE FROM UTILIZATION AND ASPECT RATIO
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {![info exists ::env(DIE_AREA)] || $::env(DIE_AREA) eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $::env(RAST_UTILIZATION)}]
  set height [expr {sqrt($core_area / $::env(RAST_ASPECT))}]
  set height [expr {round($height / $row_height) * $row_height}]
  set width [expr {round($core_area / $height / $site_width) * $site_width}]
  set margin $::env(RAST_CORE_MARGIN)
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  puts "Outline: DIE_AREA = $::env(DIE_AREA)"
  puts "Outline: CORE_AREA = $::env(CORE_AREA)"
}

lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set utilization [expr {($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
puts [format "Outline: starting utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(RAST_UTILIZATION)}]]
if {abs($utilization - $::env(RAST_UTILIZATION)) > 0.03} {
  utl::warn FLW 901 "the outline is more than 3 points off the starting utilization; derive it again from this netlist"
}
