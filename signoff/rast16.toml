include = "signoff/rast16.limits.toml"
design = "designs/rast16.json"

# A layout built in another folder is judged with -D build=FOLDER.
[vars]
build = "build/rast16"
# The core period of the level, as its flow settings give it (make check-period)
core_period_ps = "909"
core_period_ns = "0.909"

[files]
synth = "$build/synth/rast.v"
def = "$build/flow/results/asap7/rast/base/6_final.def"
gds = "$build/flow/results/asap7/rast/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_func.sdc"]
vars = { RAST_CORE_PERIOD = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/rast_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, stitched into chains after global placement and walked again by clock leaf after the clock tree, so the RTL has the scan ports only"

# GATE CHECKS
# The main bench stays at the ports, so that it runs on every netlist. This one adds
# the checks that are bound to the macro models and the clock gate cells.
[[extra_bench]]
top = "rast_tb"
files = ["model/rast_model_pkg.sv", "tb/rast_tb.sv", "tb/rast_gate_checks.sv"]
plusargs = [
  "+test=workload +period_ns=$core_period_ns",
  "+test=backpressure +seed=6 +period_ns=$core_period_ns",
  "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=$core_period_ns",
  "+test=reset_handshake +seed=9 +period_ns=$core_period_ns",
  "+test=drain +seed=11 +period_ns=$core_period_ns",
  "+test=reset_ports +seed=12 +period_ns=$core_period_ns",
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request*"]
reason = "commit request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ack*", "u_config_sync.idle*", "u_config_sync.applied*", "u_core_reset.second_stage*"]
reason = "acknowledge and status levels of the core, each read through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.drain"]
reason = "drain request, a level that software changes only while clk runs, into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.drained"]
reason = "drained status, a core level read in the APB domain through a two-flop synchronizer and guarded there against a stale value"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed*"]
reason = "the committed set is stable from before the request rises until the acknowledge falls, and the holding register captures it behind a clock gate that the synchronized request opens"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "prim_data[312]", "prim_data[313]", "prim_data[314]", "prim_data[315]", "prim_data[316]", "prim_data[317]", "prim_data[318]", "prim_data[319]"]
reason = "registers are word-addressed, and prim_data[319:312] is reserved for primitive assembly, as the interface document states"

# OWN CHECKS
# Each damage must turn the project's own check from a pass into a fail.
[[fault]]
name = "drain_run_period"
build = '''sed -i '/+test=drain /s/+period_ns=[^"]*"/+period_ns=1.1"/' signoff/rast16.toml'''
command = "make LEVEL=rast16 check-period"
says = "period: FAIL"

[[fault]]
name = "setup_queue_turned"
build = '''sed -i '/u_setup_queue.*fakeram7_64x256 + FIXED/{s/ N ;$/ FN ;/;s/ FS ;$/ S ;/}' build/rast16/flow/results/asap7/rast/base/3_3_place_gp.def'''
command = "make LEVEL=rast16 check-floorplan PLACED_DEPS="
says = "FAIL  setup_queue_place"
needs = ["build/rast16/flow/results/asap7/rast/base/3_3_place_gp.def", "build/rast16/flow/results/asap7/rast/base/2_floorplan.def"]

[[fault]]
name = "scan_clock_cut"
# The spare flops, which stay off the chains, come first in the netlist, so the
# cut is made on the first design flop.
build = '''sed -i '0,/ \\u_\([^ ]*\)  (\.CLK([^)]*)/s// \\u_\1  (.CLK()/' build/rast16/flow/results/asap7/rast/base/6_final.v'''
command = "make LEVEL=rast16 check-scan FINAL_DEPS="
says = "scan_shift: FAIL"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.v", "build/rast16/flow/logs/asap7/rast/base/3_3_place_gp.log"]

[[fault]]
patch = "tests/faults/xcheck_tile_valid_reset.patch"
command = "make LEVEL=rast16 check-x"
says = "XCHECK FAIL"

[[fault]]
name = "weak_clock_tree"
build = '''sed -i 's/^\( *- clkbuf[^ ]*\) BUFx12_ASAP7_75t_L /\1 BUFx2_ASAP7_75t_L /' build/rast16/flow/results/asap7/rast/base/6_final.def'''
command = "make LEVEL=rast16 check-clocks FINAL_DEPS="
says = "FAIL  clk_insertion"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.def", "build/rast16/flow/results/asap7/rast/base/6_final.spef"]

[[fault]]
name = "all_slvt"
build = '''sed -i 's/^\( *- [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_L /\1_ASAP7_75t_SL /' build/rast16/flow/results/asap7/rast/base/6_final.def'''
command = "make LEVEL=rast16 check-targets FINAL_DEPS="
says = "FAIL  slvt_share"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.def", "build/rast16/flow/results/asap7/rast/base/2_floorplan.def"]

[[fault]]
name = "final_gate_changed"
build = '''sed -i '0,/ NAND2x1_ASAP7_75t_L /s// NOR2x1_ASAP7_75t_L /' build/rast16/flow/results/asap7/rast/base/6_final.v'''
command = "make LEVEL=rast16 equiv-final FINAL_DEPS="
says = "not proved"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.v", "build/rast16/synth/rast.v"]

[[fault]]
name = "core_reset_unknown"
build = '''sed -i "/u_core_reset\.first_stage/,/;/s/\.D([^)]*)/.D(1'bx)/" build/rast16/flow/results/asap7/rast/base/6_final.v'''
command = "make LEVEL=rast16 check-x-netlist FINAL_DEPS="
says = "unknown after reset: prim_ready"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.v"]

[[fault]]
name = "drained_stuck"
build = '''sed -i "/SDFH[^ ]* .u_config_sync\.drained\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b1)/" build/rast16/flow/results/asap7/rast/base/6_final.v'''
command = "make LEVEL=rast16 check-drained FINAL_DEPS="
says = "drain run FAIL"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.v"]

[[fault]]
name = "pin_moved"
build = '''sed -i '/^ *- tile_ready + NET/,/ FIXED /s/ FIXED ( \([0-9]*\) [0-9]* ) / FIXED ( \1 60000 ) /' build/rast16/flow/results/asap7/rast/base/6_final.def'''
command = "make LEVEL=rast16 check-abstract FINAL_DEPS="
says = "FAIL  pin tile_ready"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.def"]

[[fault]]
name = "drained_on_gated_leaf"
build = '''sed -i -e 's/ ( u_config_sync\.drained[^ ]* CLK )//' -e '0,/( u_config_sync\.u_holding_gate\.u_icg GCLK )/s//& ( u_config_sync.drained$_DFF_P_ CLK )/' build/rast16/flow/results/asap7/rast/base/6_final.def'''
command = "make LEVEL=rast16 check-clocks FINAL_DEPS="
says = "FAIL  u_config_sync.drained_path"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.def", "build/rast16/flow/results/asap7/rast/base/6_final.spef"]

# RAST16 GOALS
# Release 4.0's, set from its baseline at 0.909 ns (r32) before its first
# layout run. Release 3.0's layout timed and simulated at 0.909 ns gave
# 10,250.1 um2 of cells, 33.57 mW at TT with the workload (9.32 mW in cells),
# 1.279 mW of leakage and -65.2 ps of setup at SS. Synthesis at 0.909 ns adds
# 199.7 um2 of cells, and closing the 65 ps by SLVT and upsizing adds about
# 150 um2 more, as release 2.0's closure did (r21). The power ceiling leaves
# about 8% on the cells' power for that growth, and the setup floor keeps the
# recovery's 20 ps less the router's pessimism near the limit over the limit.
# Release 3.0's goals stay in its commit.
[[goal]]
figure = "cell_area_um2"
max = 10650.0

[[goal]]
figure = "power_mw"
max = 34.30

[[goal]]
figure = "leakage_power_mw"
max = 1.33

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
