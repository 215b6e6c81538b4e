# The core period (ps) is the level's, set by its flow settings or its
# sign-off configuration.
set core_period $::env(RAST_CORE_PERIOD)
set apb_period 10000

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# APB CLOCK
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# CLOCK MARGINS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files and SRAMs come with a typical view only, so their arcs get
# twice the cells' derate to stand in for the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# TEST MODE
# Scan enable is low in functional operation, which also leaves every clock
# gate to its functional enable. The flow may set RAST_SCAN_EN_FREE to time the
# shift paths in the same session, so that they get hold repair.
if {![info exists ::env(RAST_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
if {![info exists ::env(RAST_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {tile_valid tile_data[*]}]

# Port delays count from the mean arrival of their clock at the registers,
# which is known once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# PRIMITIVE INPUT
set_input_delay {*}$core_edge -max 450 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports prim_ready]
set_output_delay {*}$core_edge -min 0 [get_ports prim_ready]

# TILE OUTPUT
set_output_delay {*}$core_edge -max 500 [get_ports {tile_valid tile_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {tile_valid tile_data[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports tile_ready]
set_input_delay {*}$core_edge -min 0 [get_ports tile_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# Chain 15 holds the apb_clk registers and chains 0 to 14 the clk registers.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max [expr {0.4 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max [expr {0.4 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and apb_rst_n are asynchronous and go only to two-flop reset
# synchronizers. A bound of one core period keeps each pin close to its first
# stage, and the hold check is dropped because no clock relation exists.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] $core_period
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# clk and apb_clk are asynchronous. Every path between them ends at a two-flop
# synchronizer or at the holding register that a synchronized request enables,
# so it is bounded by one core period instead of a single-cycle check, and its
# hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
