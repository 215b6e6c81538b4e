source $::env(RAST_FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {clk apb_clk}
set flops [scan_flops $domains]
set first_stage [first_stages $flops]

# CHAINS PER DOMAIN
# The APB registers take the last RAST_APB_SCAN_CHAINS chains and the core
# clock the rest, as the constraints expect.
set chains(apb_clk) $::env(RAST_APB_SCAN_CHAINS)
set chains(clk) [expr {$::env(RAST_SCAN_CHAINS) - $chains(apb_clk)}]

# ORDER BY LOCATION
# The walk in 10 um bands keeps every link short. The chains are walked again
# by clock leaf once the tree is built.
set port_index 0
set report {}
foreach domain $domains {
  set ordered [walk_order [dict get $flops $domain] [expr {10.0 * $dbu}]]
  foreach members [cut_chains $ordered $chains($domain) $first_stage] {
    stitch_chain $port_index $members
    lappend report [format "chain %2d  %-7s  %5d flops" $port_index $domain [llength $members]]
    incr port_index
  }
}
puts "Scan stitch:"
puts [join $report "\n"]

# Supply pins of the new port buffers
global_connect
