# DESIGN
export DESIGN_NAME     = rast
export DESIGN_NICKNAME = rast
export PLATFORM        = asap7

export RAST_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(RAST_FLOW_DIR)/..)

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rast.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/rast_func.sdc
export RAST_SDC             = $(SDC_FILE)
export NUM_CORES           ?= 6

# The core period in ps, which the functional SDC reads
export RAST_CORE_PERIOD = 909

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline was derived from the netlist at 54% utilization until RTL
# freeze. It is now that of release 1.0, so that the abstract stays as
# integration holds it.
export DIE_AREA  = 0 0 203.526 137.160
export CORE_AREA = 2.160 2.160 201.366 135.000
export RAST_UTILIZATION  = 0.54
export RAST_ASPECT       = 1.5
export RAST_CORE_MARGIN  = 2.16
export PRE_FLOORPLAN_TCL  = $(RAST_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(RAST_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(RAST_FLOW_DIR)/pins.tcl
export RAST_MACRO_HALO_X   = 5.40
export RAST_MACRO_HALO_Y   = 2.16
export TAPCELL_TCL        = $(RAST_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(RAST_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(RAST_FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(RAST_FLOW_DIR)/scan_stitch.tcl
export RAST_SCAN_CHAINS       = 16
export RAST_APB_SCAN_CHAINS   = 1
# Scan enable stays free in the flow, so that shift paths get hold repair.
export RAST_SCAN_EN_FREE      = 1

# CLOCK TREE
# A strong buffer and M5 wire estimates keep the insertion delay well under
# the 350 ps cap.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 40
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired with 25 ps in hand after the tree and at global route,
# which the recovery stage then gives back for area and leakage down to its
# own margin.
export SETUP_SLACK_MARGIN     = 25
export PRE_CTS_TCL            = $(RAST_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(RAST_FLOW_DIR)/cts_post.tcl

# ROUTING
# The flow's own repair after global routing is replaced by that of the hook,
# which repairs hold once. Its margin covers the router's optimism at global
# route against sign-off's final hold at FF on endpoints within 30 ps of the
# limit: at most 13.3 ps on release 1.0 (r16), and 13.5 ps at the 99.9th
# percentile and 15.7 ps at most on a 0.909 ns layout without the recovery
# stage (r21). The recovery stage repairs hold again on the routed
# extraction, and 16 ps gave more area and hold buffers for the same final
# hold, so the margin stays at 14 ps.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(RAST_FLOW_DIR)/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(RAST_FLOW_DIR)/grt_post.tcl
export HOLD_SLACK_MARGIN      = 14

# RECOVERY
# On the routed database before fill. The hold margin covers the router's
# optimism on its routed extraction against sign-off near the hold limit. It
# was at most 9.6 ps on release 1.1 (r16, all on one register group) and at
# most 4.2 ps at SS and 3.6 ps at FF on the first layout of release 1.2 with
# the single repair (r17).
# The router reads setup at least 2.7 ps worse than sign-off on endpoints
# within 100 ps of the limit (r16), so 20 ps in the router keeps sign-off's
# setup at SS above the 20 ps that the SRAM estimates ask for, with 2.7 ps
# to spare.
export PRE_FILLCELL_TCL           = $(RAST_FLOW_DIR)/recover.tcl
export RAST_RECOVER_HOLD_MARGIN   = 5
export RAST_RECOVER_SETUP_MARGIN  = 20
export RAST_RECOVER_ROUNDS        = 6
export RAST_RECOVER_POWER_PERCENT = 100
# The power recovery is taken back whole when it ends under the slack that it
# started from. On release 2.1's first layout it was taken back in every
# round at the 20 ps margin, which left 173 um2 more cells than release 2.0
# (r43). Aimed at 35 ps, above the 29 ps that the routed design starts with,
# it stands in the second round, and the threshold swaps keep 20 ps.
export RAST_RECOVER_POWER_MARGIN  = 35

# FINISHING
export PRE_FINAL_REPORT_TCL = $(RAST_FLOW_DIR)/final_pre.tcl
