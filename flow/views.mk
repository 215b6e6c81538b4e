# HAND-OFF VIEWS
# Every view is written from the finished database. Each timing model comes
# from a session with only its own corner loaded, because with both corners
# loaded every model gets the slow clock-to-output delays.
VIEWS ?= $(PROJECT_DIR)/build/views
VIEW_FILES := $(addprefix $(VIEWS)/rast,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEW_SESSION = cd $(FLOW_WORK) && FINAL_ODB=$(RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) script, $(2) log name
define view_session
$(LAYOUT_EXE) -no_init -exit -threads $(FLOW_NUM_CORES) $(PROJECT_DIR)/flow/$(1) > $(LOGS)/$(2).log 2>&1 \
  || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# $(1) corner tag in the library names (SS or FF)
view_libs = $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(VIEW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(VIEW_LIB_DIR)/fakeregfile_128x64.lib $(VIEW_LIB_DIR)/fakeram7_64x256.lib

views: $(VIEW_FILES)
	@cd $(FLOW_WORK) && TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef VIEW_LEF=$(VIEWS)/rast.lef \
	  VIEW_LIBS='$(VIEWS)/rast_ss.lib $(VIEWS)/rast_ff.lib' \
	  $(VIEWER_EXE) -no_init -exit $(PROJECT_DIR)/flow/views_check.tcl > $(LOGS)/views_check.log 2>&1; \
	  status=$$?; grep '^views:' $(LOGS)/views_check.log || tail -20 $(LOGS)/views_check.log; exit $$status

$(VIEWS)/rast.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rast.lef $(VIEWS)/rast.v &: $(RESULTS)/6_final.odb $(PROJECT_DIR)/flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	@echo "views: abstract and netlist"
	@$(VIEW_SESSION) VIEW_LEF=$(VIEWS)/rast.lef VIEW_NETLIST=$(VIEWS)/rast.v \
	  $(call view_session,views_abstract.tcl,views_abstract)

$(VIEWS)/rast_%.lib $(VIEWS)/rast_%.spef: $(RESULTS)/6_final.odb $(PROJECT_DIR)/constraints/rast_func.sdc $(PROJECT_DIR)/flow/views_timing.tcl
	mkdir -p $(VIEWS)
	@echo "views: timing model and parasitics at $*"
	@$(VIEW_SESSION) RAST_VIEWS=1 VIEW_LIBS='$(call view_libs,$(if $(filter ss,$*),SS,FF))' \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/rast_func.sdc VIEW_SPEF=$(VIEWS)/rast_$*.spef \
	  VIEW_LIBRARY=rast_$* VIEW_LIB=$(VIEWS)/rast_$*.lib \
	  $(call view_session,views_timing.tcl,views_$*)

# Each mode's constraints are read on the slow corner's parasitics.
$(VIEWS)/rast_%.sdc: $(RESULTS)/6_final.odb $(VIEWS)/rast_ss.spef $(PROJECT_DIR)/constraints/rast_%.sdc $(PROJECT_DIR)/flow/views_sdc.tcl
	@echo "views: $* constraints"
	@$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,SS)' VIEW_SPEF=$(VIEWS)/rast_ss.spef \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/rast_$*.sdc VIEW_MODE_SDC=$@ \
	  $(call view_session,views_sdc.tcl,views_$*_sdc)
