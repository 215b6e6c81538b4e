# HAND-OFF VIEWS
# Every view is written from one finished database, the release layout by
# default. Each timing model comes from a session with only its own corner
# loaded, because with both corners loaded every model gets the slow
# clock-to-output delays.
VIEW_RESULTS ?= $(RESULTS)
VIEWS ?= $(PROJECT_DIR)/build/views
VIEW_CHECKS ?= $(PROJECT_DIR)/build/checks/views
VIEW_LOGS ?= $(VIEW_CHECKS)/logs
SCAN_CHECKS ?= $(PROJECT_DIR)/build/checks/scan
VIEW_CHAINS ?= $(LOGS)/4_1_cts.log
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEW_MODEL_CORNERS := ss ff
VIEW_SPEF_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/rast,.gds .lef .v .stil _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_MODEL_CORNERS),_$(corner).lib) $(foreach corner,$(VIEW_SPEF_CORNERS),_$(corner).spef))
VIEW_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_MODEL_CORNERS),\
  $(VIEW_CHECKS)/flat_$(mode)_$(corner).txt $(VIEW_CHECKS)/model_$(mode)_$(corner).txt))
VIEW_SESSION = mkdir -p $(VIEW_LOGS) && cd $(FLOW_WORK) && FINAL_ODB=$(VIEW_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR)
VIEW_TIMING_SDC := $(PROJECT_DIR)/constraints/rast_func.sdc
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x256.lef)

# $(1) script, $(2) log name
define view_session
$(LAYOUT_EXE) -no_init -exit -threads $(FLOW_NUM_CORES) $(PROJECT_DIR)/flow/$(1) > $(VIEW_LOGS)/$(2).log 2>&1 \
  || { tail -20 $(VIEW_LOGS)/$(2).log; exit 1; }
endef

# $(1) corner tag in the library names (SS, TT or FF)
view_libs = $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(VIEW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(VIEW_LIB_DIR)/fakeregfile_128x64.lib $(VIEW_LIB_DIR)/fakeram7_64x256.lib
corner_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# A check report's stem is MODE_CORNER.
report_mode = $(word 1,$(subst _, ,$(1)))
report_corner = $(word 2,$(subst _, ,$(1)))

# CHECK
views: $(VIEW_FILES) $(VIEW_REPORTS)
	@mkdir -p $(VIEW_LOGS)
	@cd $(FLOW_WORK) && TECH_LEF=$(VIEW_TECH_LEF) VIEWS=$(VIEWS) \
	  VIEW_CORNERS='$(VIEW_MODEL_CORNERS)' VIEW_MODES='$(VIEW_MODES)' VIEW_CHECKS=$(VIEW_CHECKS) \
	  FINAL_DEF=$(VIEW_RESULTS)/6_final.def FINAL_GDS=$(VIEW_RESULTS)/6_final.gds FINAL_NETLIST=$(VIEW_RESULTS)/6_final.v \
	  SCAN_CHECKS=$(SCAN_CHECKS) STITCH_LOG=$(VIEW_CHAINS) \
	  $(VIEWER_EXE) -no_init -exit $(PROJECT_DIR)/flow/views_check.tcl > $(VIEW_LOGS)/views_check.log 2>&1; \
	  status=$$?; grep '^views:' $(VIEW_LOGS)/views_check.log || tail -20 $(VIEW_LOGS)/views_check.log; exit $$status

# The view check must fail on a bad list of spare flops outside scan: one
# spare flop renamed to a design flop, and one left out.
.PHONY: test-view-spares
test-view-spares:
	@cd $(FLOW_WORK) && VIEWER='$(VIEWER_EXE) -no_init -exit' TECH_LEF=$(VIEW_TECH_LEF) VIEWS=$(VIEWS) \
	  VIEW_CORNERS='$(VIEW_MODEL_CORNERS)' VIEW_MODES='$(VIEW_MODES)' VIEW_CHECKS=$(VIEW_CHECKS) \
	  FINAL_DEF=$(VIEW_RESULTS)/6_final.def FINAL_GDS=$(VIEW_RESULTS)/6_final.gds FINAL_NETLIST=$(VIEW_RESULTS)/6_final.v \
	  SCAN_CHECKS=$(SCAN_CHECKS) STITCH_LOG=$(VIEW_CHAINS) \
	  $(PROJECT_DIR)/tests/views/run_spare_list.sh $(VIEW_CHECKS)/spare_list

# LAYOUT AND NETLIST
# The netlist is the flow's own final netlist, byte for byte, because that file
# is the one that the equivalence proof reads.
$(VIEWS)/rast.gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rast.v: $(VIEW_RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rast.lef: $(VIEW_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	@echo "views: abstract"
	@$(VIEW_SESSION) VIEW_LEF=$@ $(call view_session,views_abstract.tcl,views_abstract)

# SCAN
$(VIEWS)/rast.stil: $(VIEWS)/rast.v $(PROJECT_DIR)/scripts/scan_description.py $(PROJECT_DIR)/scripts/scan_shift.py
	mkdir -p $(VIEWS)
	@echo "views: scan chains"
	python3 $(PROJECT_DIR)/scripts/scan_description.py --netlist $< --lef $(KIT_LEFS) --out $@

# PARASITICS
# The views carry sign-off's own extraction, so that the models time the block
# as sign-off does. The kit has one set of extraction rules, so the three
# files hold the same parasitics, and each is written because sign-off
# extracts all three. A file older than the layout is refused.
VIEW_PARASITICS ?= $(PROJECT_DIR)/build/signoff/rast/parasitics

define view_spef
$(VIEWS)/rast_$(1).spef: $(VIEW_PARASITICS)/$(2).spef $(VIEW_RESULTS)/6_final.odb
	@test $$< -nt $(VIEW_RESULTS)/6_final.odb || { echo "views: FAIL  $$< is older than the layout"; exit 1; }
	mkdir -p $(VIEWS)
	cp $$< $$@
endef
$(eval $(call view_spef,ss,SS))
$(eval $(call view_spef,tt,TT))
$(eval $(call view_spef,ff,FF))

# TIMING MODELS
$(VIEWS)/rast_%.lib: $(VIEW_RESULTS)/6_final.odb $(VIEWS)/rast_%.spef $(VIEW_TIMING_SDC) $(PROJECT_DIR)/flow/views_timing.tcl
	@echo "views: timing model at $*"
	@$(VIEW_SESSION) RAST_VIEWS=1 VIEW_LIBS='$(call view_libs,$(call corner_tag,$*))' \
	  VIEW_SDC=$(VIEW_TIMING_SDC) VIEW_SPEF=$(VIEWS)/rast_$*.spef \
	  VIEW_LIBRARY=rast_$* VIEW_LIB=$@ \
	  $(call view_session,views_timing.tcl,views_$*)

# CONSTRAINTS
# Each mode's constraints are read on the slow corner's parasitics.
$(VIEWS)/rast_%.sdc: $(VIEW_RESULTS)/6_final.odb $(VIEWS)/rast_ss.spef $(PROJECT_DIR)/constraints/rast_%.sdc $(PROJECT_DIR)/flow/views_sdc.tcl
	@echo "views: $* constraints"
	@$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,SS)' VIEW_SPEF=$(VIEWS)/rast_ss.spef \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/rast_$*.sdc VIEW_MODE_SDC=$@ \
	  $(call view_session,views_sdc.tcl,views_$*_sdc)

# PORT TIMING
# The block's own timing at each port, on the routed database, and the same
# figures read from the timing model alone, for the check to compare. The
# ports are timed with the func constraints. scan_en is timed with the shift
# constraints, because it changes only in test, with its case analysis lifted.
$(VIEW_CHECKS)/flat_%.txt: $(VIEW_RESULTS)/6_final.odb $(VIEWS)/rast_ss.spef $(VIEWS)/rast_ff.spef \
    $(PROJECT_DIR)/constraints/rast_func.sdc $(PROJECT_DIR)/constraints/rast_shift.sdc \
    $(PROJECT_DIR)/flow/views_flat.tcl $(PROJECT_DIR)/flow/views_ports.tcl
	mkdir -p $(VIEW_CHECKS)
	@echo "views: flat port timing in $(call report_mode,$*) at $(call report_corner,$*)"
	@$(VIEW_SESSION) RAST_VIEWS=1 VIEW_LIBS='$(call view_libs,$(call corner_tag,$(call report_corner,$*)))' \
	  VIEW_MODE=$(call report_mode,$*) VIEW_SDC=$(PROJECT_DIR)/constraints/rast_$(call report_mode,$*).sdc \
	  VIEW_SPEF=$(VIEWS)/rast_$(call report_corner,$*).spef VIEW_PORTS=$@ \
	  $(call view_session,views_flat.tcl,views_$*_flat)

$(VIEW_CHECKS)/model_%.txt: $(VIEWS)/rast_ss.lib $(VIEWS)/rast_ff.lib $(VIEWS)/rast.lef \
    $(PROJECT_DIR)/constraints/rast_func.sdc $(PROJECT_DIR)/constraints/rast_shift.sdc \
    $(PROJECT_DIR)/flow/views_model.tcl $(PROJECT_DIR)/flow/views_ports.tcl
	mkdir -p $(VIEW_CHECKS)
	@echo "views: model port timing in $(call report_mode,$*) at $(call report_corner,$*)"
	@$(VIEW_SESSION) RAST_VIEWS=1 VIEW_LIBS='$(VIEW_LIB_DIR)/fakeregfile_128x64.lib $(VIEW_LIB_DIR)/fakeram7_64x256.lib' \
	  VIEW_LIB=$(VIEWS)/rast_$(call report_corner,$*).lib VIEW_LEF=$(VIEWS)/rast.lef TECH_LEF=$(VIEW_TECH_LEF) \
	  VIEW_MODE=$(call report_mode,$*) VIEW_SDC=$(PROJECT_DIR)/constraints/rast_$(call report_mode,$*).sdc \
	  VIEW_WRAPPER=$(VIEW_CHECKS)/model_$*.v VIEW_PORTS=$@ \
	  $(call view_session,views_model.tcl,views_$*_model)
