include = "signoff/rast16.limits.toml"
design = "eco/rast16.json"

# Revision 2 on release 4.1's routed database, in metal only. A layout built
# in another folder is judged with -D build=FOLDER.
[vars]
build = "build/rast16"
eco = "build/rast16/eco"
core_period_ps = "909"
core_period_ns = "0.909"

# The pre-check found register cones outside the APB registers that the
# resynthesis of revision 2 built otherwise, so the final netlist is compared
# with release 4.1's synthesized netlist with the same patch table applied
# (make LEVEL=rast16 eco-precheck, r41).
[files]
synth = "$eco/base/rast.v"
def = "$eco/flow/results/asap7/rast/base/6_final.def"
gds = "$eco/flow/results/asap7/rast/base/6_final.gds"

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
files = ["$eco/src/model/rast_model_pkg.sv", "$eco/src/tb/rast_tb.sv", "$eco/src/tb/rast_gate_checks.sv"]
plusargs = [
  "+test=workload +period_ns=$core_period_ns",
  "+test=backpressure +seed=6 +period_ns=$core_period_ns",
  "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=$core_period_ns",
  "+test=reset_handshake +seed=9 +period_ns=$core_period_ns",
  "+test=drain +seed=11 +period_ns=$core_period_ns",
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
# Each damage must turn the ECO's own check from a pass into a fail.
[[fault]]
name = "release_changed"
build = '''sed -i '1s/^/# rebuilt elsewhere\n/' build/rast16/flow/results/asap7/rast/base/6_final.def'''
command = "make LEVEL=rast16 eco-check-release"
says = "differs from r39's"
needs = ["build/rast16/flow/results/asap7/rast/base/6_final.def"]

[[fault]]
name = "table_wrong_net"
build = '''sed -i 's/^disconnect\t_085420_\tA2\t_018698_$/disconnect\t_085420_\tA2\t_018654_/' eco/rast16_patch.tsv'''
command = "make LEVEL=rast16 eco-base"
says = "is not on _018654_"
needs = ["build/rast16/synth/rast.v"]

[[fault]]
name = "spare_unlisted"
build = '''sed -i '/\tspare_12_inv_1\t/d' eco/rast16_patch.tsv'''
command = "make LEVEL=rast16 eco-check-spares"
says = "FAIL  used"
needs = ["build/rast16/eco/flow/results/asap7/rast/base/6_final.def"]

# FROZEN
# Release 4.1's final database is the start. The change is made in metal
# only, with spare cells that stand in the layout already, so every cell and
# place, the clock tree and the layers above M5 must stay as they are.
[frozen]
start = "$build/flow/results/asap7/rast/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# ECO GOALS
# Set before the first metal run: no cell added, removed, resized or moved,
# and no net routed again beyond the 23 whose pins the patch table changes
# (11 new nets, 9 design nets and 3 tie nets).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# RELEASE 4.1 GOALS
# Release 4.1's goals hold on release 4.2 unchanged.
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
