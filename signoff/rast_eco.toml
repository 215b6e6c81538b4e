include = "signoff/rast.limits.toml"
design = "eco/design.json"
# The proof of the ECO's netlist against the resynthesized one meets
# restructured arithmetic in the kept release logic, which takes longer.
patience = 2

# ECO 1 on the routed database of release 1.0, before fill
[files]
synth = "build/eco/synth/rast.v"
def = "build/eco/flow/results/asap7/rast/eco/6_final.def"
gds = "build/eco/flow/results/asap7/rast/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_func.sdc"]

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
files = ["build/eco/src/model/rast_model_pkg.sv", "build/eco/src/tb/rast_tb.sv", "build/eco/src/tb/rast_gate_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=backpressure +seed=6",
  "+test=reset_traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
  "+test=reset_handshake +seed=9",
  "+test=drain +seed=11",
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

# FROZEN
# The ECO starts from the routed database of release 1.0 before fill, written
# as a DEF by the ECO's patch step, so fill is not compared. The gates listed
# first drove only the old next state of the five changed registers and were
# removed as dead; the rest are the seven new flops, which hang on existing
# leaves of the clock tree. The scan chains also change where each new flop
# is stitched in, which the kept items do not compare.
[frozen]
start = "build/eco/flow/results/asap7/rast/eco/release_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_067743_", "_067744_", "_067770_", "_067771_", "_075041_", "_075042_", "_075043_", "_075138_",
  "_075139_", "_079033_", "_079034_", "_083152_", "_086532_", "_086540_", "_086890_", "_086926_",
  "_086927_", "_101085_", "_101485_", "_101486_", "_101487_", "_101488_",
  "u_apb_regs.drain$_DFFE_PP_", "u_apb_regs.drained_low_seen$_DFF_P_",
  "u_apb_regs.u_drained_sync.first_stage$_DFF_P_", "u_apb_regs.u_drained_sync.second_stage$_DFF_P_",
  "u_config_sync.drained$_DFF_P_", "u_config_sync.u_drain_sync.first_stage$_DFF_P_",
  "u_config_sync.u_drain_sync.second_stage$_DFF_P_",
]
reason = "the removed gates formed the old next-state logic of prim_ready, the APB error bit and read data bits 0, 3 and 8, and drove nothing else once those registers took their new cones; the seven new flops of the drain request and drained status are clock-tree sinks on ungated leaves of their own clocks, and each is stitched into a shortest chain of its domain ahead of an existing flop"

# ECO SIZE
# Set from the estimate before the first ECO run: seven flops and about sixty
# gates, a few repeaters on the drained terms, and the gates of the changed
# read data, error and prim_ready cones that are left dead. The runs record
# the figures against them.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
