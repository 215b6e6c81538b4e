PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(PROJECT_DIR)/build/synth/rast.v
SDC ?= $(PROJECT_DIR)/constraints/rast_func.sdc
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
FLOW_NUM_CORES ?= 6

RESULTS := $(FLOW_WORK)/results/asap7/rast/base
REPORTS := $(FLOW_WORK)/reports/asap7/rast/base
LOGS := $(FLOW_WORK)/logs/asap7/rast/base
LAYOUT_EXE := $(shell command -v $(PNR))
VIEWER_EXE ?= openroad

# The platform's list is replaced on the command line, since the scan swap
# needs every SDFH size and hold repair the HB delay cells, which the
# platform bars with the other weak (xp) cells.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* N*xp*_ASAP7* \
  HAxp*_ASAP7* MAJIxp*_ASAP7* X*xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The netlist is handed over as the flow's synthesis result, and make is told
# that it is up to date so that the flow's own synthesis never runs. The
# steps of one stage run one after the other (-j 1) even under make -j, where
# the floorplan step otherwise started before the database of the synthesis
# step existed.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(FLOW_NUM_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  SDC_FILE=$(SDC) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(FLOW_OPTIONS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# $(1) stage database without suffix, $(2) extra settings
define write_def
cd $(FLOW_WORK) && STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(RESULTS)/$(1).def $(2) \
  $(LAYOUT_EXE) -no_init -exit -threads $(FLOW_NUM_CORES) $(PROJECT_DIR)/flow/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
endef

.PHONY: floorplan global_place place cts grt route recover final gds views picture flow-clean

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	cp $< $@

# FLOORPLAN
# Outline, macros, pins, taps, power grid and the scan swap
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_CONFIG) \
    $(addprefix $(PROJECT_DIR)/flow/,outline.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl scan_map.tcl)
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

# GLOBAL PLACEMENT
# The last stage that CI runs, with the scan chains stitched
global_place: $(RESULTS)/3_3_place_gp.def

$(RESULTS)/3_3_place_gp.def: $(RESULTS)/2_floorplan.def $(addprefix $(PROJECT_DIR)/flow/,scan_common.tcl scan_stitch.tcl write_def.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp,STAGE_NETLIST=$(RESULTS)/3_3_place_gp.v)

# PLACEMENT
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/3_3_place_gp.def
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)

# CLOCK TREE
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def $(addprefix $(PROJECT_DIR)/flow/,cts_pre.tcl cts_post.tcl scan_common.tcl scan_restitch.tcl)
	$(ORFS) do-cts
	$(call write_def,4_cts)

# ROUTING
grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.def: $(RESULTS)/4_cts.def $(addprefix $(PROJECT_DIR)/flow/,route_pre.tcl grt_post.tcl)
	$(ORFS) do-5_1_grt
	$(call write_def,5_1_grt)

route: $(RESULTS)/5_2_route.def

$(RESULTS)/5_2_route.def: $(RESULTS)/5_1_grt.def
	$(ORFS) do-5_2_route
	$(call write_def,5_2_route)

# RECOVERY
# Hold buffers, threshold swaps and sizes on the routed database, in the hook
# ahead of fill, so that fill is placed on the recovered layout.
recover: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/5_2_route.def $(PROJECT_DIR)/flow/recover.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)

# FINISHING
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.def $(PROJECT_DIR)/flow/final_pre.tcl
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# HAND-OFF VIEWS
# The views have a file of their own, which is no input of the layout stages,
# so that a change to the views never rebuilds the layout.
include $(PROJECT_DIR)/flow/views.mk

# PICTURE
# The viewer runs headless, on the latest DEF that exists.
PICTURE_DEF = $(lastword $(wildcard $(addprefix $(RESULTS)/,2_floorplan.def 3_3_place_gp.def 3_place.def 4_cts.def 5_route.def 6_final.def)))

picture:
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(FLOW_WORK)/rast.png \
	  $(VIEWER_EXE) -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(LOGS)/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)
