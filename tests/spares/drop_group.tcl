# The clk group that alone serves the most other cells goes, tie net and all.
set distance [make_setting $::env(FLOW_CONFIG) RAST_SPARE_DISTANCE]
set counts [sole_cover [logic_cells] $distance]
foreach group [dict keys $counts] {
  if {[clock_port $group] ne "clk"} {
    dict unset counts $group
  }
}
set group [most_sole $counts]
set low [[[spare $group tie] findITerm L] getNet]
foreach inst [group_members $group] {
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $low
puts "fault: group $group dropped, the only one within $distance um of [dict get $counts $group] cells"
