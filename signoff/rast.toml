include = "signoff/rast.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rast.v"
def = "build/flow/results/asap7/rast/base/6_final.def"
gds = "build/flow/results/asap7/rast/base/6_final.gds"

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
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, so the RTL has the scan ports only"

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
scheme = "qualified"
from = ["u_apb_regs.committed*"]
reason = "the committed set is stable from before the request rises until the acknowledge falls, and the holding register captures it behind a clock gate that the synchronized request opens"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "prim_data[312]", "prim_data[313]", "prim_data[314]", "prim_data[315]", "prim_data[316]", "prim_data[317]", "prim_data[318]", "prim_data[319]"]
reason = "registers are word-addressed, and prim_data[319:312] is reserved for primitive assembly, as the interface document states"
