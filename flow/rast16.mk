# DESIGN
export DESIGN_NAME     = rast
export DESIGN_NICKNAME = rast
export PLATFORM        = asap7

export RAST_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(RAST_FLOW_DIR)/..)

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rast16/synth/rast.v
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
# The outline was derived from the trial netlist at 54% utilization and
# 1.5:1 by the outline script (r24: 206.550 x 139.320 um die, 202.230 x
# 135.000 um core) and is frozen here after the first full pass (r25). The
# script still reports the starting utilization against 54% and warns beyond
# 3 points.
export DIE_AREA  = 0 0 206.550 139.320
export CORE_AREA = 2.160 2.160 204.390 137.160
export RAST_UTILIZATION  = 0.54
export RAST_ASPECT       = 1.5
export RAST_CORE_MARGIN  = 2.16
export PRE_FLOORPLAN_TCL  = $(RAST_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(RAST_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(RAST_FLOW_DIR)/pins.tcl
export RAST_MACRO_HALO_X   = 5.40
export RAST_MACRO_HALO_Y   = 2.16
# The west band holds the front end and the input queue at no more than the
# density at which they met 1.0 GHz in release 1.2: 6,774 um2 of cells and
# five 280.9 um2 register files in 111.19 x 132.84 um, 0.554. At 0.55 the
# setup queue's west edge lands near 112 um.
export RAST_WEST_BAND_DENSITY = 0.55
# Release 4.0 keeps every macro where release 3.0 has it (r29). The west band
# density put the setup queue's west edge at 112.0 um for release 3.0's
# netlist, and a netlist grown at a shorter period would move it east.
export RAST_SETUP_QUEUE_X = 112.050
export TAPCELL_TCL        = $(RAST_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(RAST_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(RAST_FLOW_DIR)/scan_swap.tcl

# SPARE CELLS
# The scan swap hook places the groups of the table FIXED, before global
# placement. 40 groups fill the room under the utilization bar.
# scripts/spare_grid.py derived the table anew from release 4.3's first
# layout and moved its groups once on the layout that it gave (make
# LEVEL=rast16 spare-table, r43). The control logic of this placement spreads
# too far for 40 groups to keep it within 15 um and the rest within 42 um,
# and the spare check lists both misses.
export RAST_SPARE_TABLE            = $(RAST_FLOW_DIR)/rast16_spares.tsv
export RAST_SPARE_GROUPS           = 40
export RAST_SPARE_CONTROL          = u_apb_regs.* u_config_sync.* u_front_end.u_splitter.* u_front_end.*valid* u_front_end.u_classify.split_*
export RAST_SPARE_CONTROL_DISTANCE = 15
export RAST_SPARE_DISTANCE         = 42
export RAST_SPARE_APB              = u_apb_regs.*
export RAST_SPARE_APB_GROUPS       = 4
export RAST_SPARE_MARGIN           = 1.5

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
# route against sign-off's final hold on endpoints within 30 ps of the limit,
# measured on this derivative's own layout at 0.909 ns routed without the
# recovery stage (r33): at most 25.1 ps at SS (1 near end) and 19.7 ps at FF
# (11,686 near ends, 14.1 ps at the 99.9th percentile). The margin covers the
# largest. Release 3.0 took 22 ps from the same measurement at 1.0 ns (r28).
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(RAST_FLOW_DIR)/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(RAST_FLOW_DIR)/grt_post.tcl
export HOLD_SLACK_MARGIN      = 26
# Five M5 tracks beside each macro's pin edge stay free of through-routes
# (r34).
export RAST_PIN_EDGE_KEEPOUT  = 0.25

# RECOVERY
# On the routed database before fill. The hold margin covers the router's
# optimism on its routed extraction against sign-off near the hold limit,
# measured on this derivative: at most 7.35 ps at SS and 4.79 ps at FF on the
# final layout of r27, and 3.6 ps at SS and 4.77 ps at FF on the layout
# without the recovery stage (r28). The margin covers the largest.
# The router reads setup at least 2.7 ps worse than sign-off on endpoints
# within 100 ps of the limit (r16; 2.6 ps in r27), so 20 ps in the router keeps sign-off's
# setup at SS above the 20 ps that the SRAM estimates ask for, with 2.7 ps
# to spare.
export PRE_FILLCELL_TCL           = $(RAST_FLOW_DIR)/recover.tcl
export RAST_RECOVER_HOLD_MARGIN   = 8
export RAST_RECOVER_SETUP_MARGIN  = 20
export RAST_RECOVER_ROUNDS        = 6
export RAST_RECOVER_POWER_PERCENT = 100
# The power recovery is taken back whole when it ends under the slack that it
# started from. In r38 it started from 15.6 ps, left 12.5 ps at a 20 ps
# margin and was taken back in every round, so the cells stayed 340 um2 over
# release 4.0's. It now aims at 25 ps, and the threshold swaps keep 20 ps.
export RAST_RECOVER_POWER_MARGIN  = 25

# FINISHING
export PRE_FINAL_REPORT_TCL = $(RAST_FLOW_DIR)/final_pre.tcl
