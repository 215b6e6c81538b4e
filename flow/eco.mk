include tools/eco.mk

# ECO LAYOUT
# The ECO's steps run on the routed release database before fill, each from
# the database of the step before it, and each reruns only when the content of
# its inputs changes. The last one hands its database to the flow's own
# finishing steps as the routed database of the variant "eco".
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RESULTS := $(CURDIR)/$(ECO_FLOW_DIR)/results/asap7/rast/eco
ECO_LOGS := $(CURDIR)/$(ECO_FLOW_DIR)/logs/asap7/rast/eco
ECO_REPORTS := $(CURDIR)/$(ECO_FLOW_DIR)/reports/asap7/rast/eco
ECO_STAMPS := $(ECO_FLOW_DIR)/stamps
ECO_START_ODB := $(FLOW_RESULTS)/5_2_route.odb
ECO_CONE_LIST := eco/cones.txt
ECO_RELEASE_SUM := eco/release-1.0.sha256
ECO_COMMON := flow/eco.mk tools/eco.mk flow/eco_common.tcl flow/scan_map.tcl flow/scan_common.tcl constraints/rast_func.sdc
KIT_LEFS_FOR_NETLIST := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x256.lef)

ECO_ENV = RAST_FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RAST_SCAN_EN_FREE=1 \
  ECO_SDC=$(CURDIR)/constraints/rast_func.sdc \
  ECO_SLOW_LIBS='$(call path_libs,SS)' ECO_FAST_LIBS='$(call path_libs,FF)' \
  ECO_RELEASE_CELLS=$(ECO_RESULTS)/release_cells.tsv ECO_RELEASE_DEF=$(ECO_RESULTS)/release_route.def ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl \
  ECO_REPORTS=$(ECO_REPORTS) ECO_CLOCK_REPORT=$(ECO_REPORTS)/eco_clock.txt

# $(1) script, $(2) database before, $(3) database after, $(4) log name
define eco_session
@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
@rm -f $(3)
@echo "ECO: $(4)"
@$(ECO_ENV) ECO_PREVIOUS_ODB=$(2) ECO_STAGE_ODB=$(3) $(ECO_LAYOUT_SCRIPT) flow/$(1) > $(ECO_LOGS)/$(4).log 2>&1 \
  || { grep -h 'ERROR\|rror:' $(ECO_LOGS)/$(4).log | head -5; tail -5 $(ECO_LOGS)/$(4).log; exit 1; }
@grep -h '^ECO ' $(ECO_LOGS)/$(4).log || true
endef

# RELEASE CHECK
# The ECO is only valid on the released layout, so the rebuilt final DEF must
# equal it byte for byte.
$(ECO_STAMPS)/release.sha256: $(FLOW_STAMPS)/gds.done FORCE
	@$(call stamp,$@,$(FLOW_RESULTS)/6_final.def $(ECO_RELEASE_SUM),release)

$(ECO_STAMPS)/release.done: $(ECO_STAMPS)/release.sha256
	@sha256sum --quiet -c $(ECO_RELEASE_SUM) || { \
	  echo "ECO: the rebuilt release 1.0 final DEF differs from the released one ($(ECO_RELEASE_SUM)), so the ECO does not apply to it"; exit 1; }
	@echo "ECO: the rebuilt release 1.0 final DEF equals the released one"
	touch $@

# $(1) step, $(2) stamp before it, $(3) done before it, $(4) inputs
define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(2) FORCE
	@$$(call stamp,$$@,$(2) $(ECO_COMMON) $(4),$(1))
endef

# PATCH
$(eval $(call eco_stamp,patch,$(ECO_STAMPS)/release.sha256,$(ECO_STAMPS)/release.done,\
  $(FLOW_STAMPS)/route.sha256 $(ECO_SYNTH_NETLIST) $(ECO_CONE_LIST) scripts/eco_cones.py scripts/scan_shift.py flow/eco_patch.tcl))

$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.sha256 $(ECO_STAMPS)/release.done $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_cones.py --netlist $(ECO_SYNTH_NETLIST) --cones $(ECO_CONE_LIST) \
	  --lef $(KIT_LEFS_FOR_NETLIST) --out $(ECO_RESULTS)/eco_cones.tcl
	$(call eco_session,eco_patch.tcl,$(ECO_START_ODB),$(ECO_RESULTS)/eco_1_patch.odb,eco_1_patch)
	touch $@

# PLACEMENT
$(eval $(call eco_stamp,place,$(ECO_STAMPS)/patch.sha256,,flow/eco_place.tcl))

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.sha256 $(ECO_STAMPS)/patch.done
	$(call eco_session,eco_place.tcl,$(ECO_RESULTS)/eco_1_patch.odb,$(ECO_RESULTS)/eco_2_place.odb,eco_2_place)
	touch $@

# CLOCKS
$(eval $(call eco_stamp,clock,$(ECO_STAMPS)/place.sha256,,flow/eco_clock.tcl))

$(ECO_STAMPS)/clock.done: $(ECO_STAMPS)/clock.sha256 $(ECO_STAMPS)/place.done
	$(call eco_session,eco_clock.tcl,$(ECO_RESULTS)/eco_2_place.odb,$(ECO_RESULTS)/eco_3_clock.odb,eco_3_clock)
	touch $@

# SCAN CHAINS
$(eval $(call eco_stamp,scan,$(ECO_STAMPS)/clock.sha256,,flow/eco_scan.tcl))

$(ECO_STAMPS)/scan.done: $(ECO_STAMPS)/scan.sha256 $(ECO_STAMPS)/clock.done
	$(call eco_session,eco_scan.tcl,$(ECO_RESULTS)/eco_3_clock.odb,$(ECO_RESULTS)/eco_4_scan.odb,eco_4_scan)
	touch $@

# ROUTING
$(eval $(call eco_stamp,route,$(ECO_STAMPS)/scan.sha256,,flow/eco_route.tcl flow/route_pre.tcl))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sha256 $(ECO_STAMPS)/scan.done
	$(call eco_session,eco_route.tcl,$(ECO_RESULTS)/eco_4_scan.odb,$(ECO_RESULTS)/eco_5_route.odb,eco_5_route)
	touch $@

# FINISHING
# The flow's own steps fill, report and stream the routed ECO database as the
# variant "eco", from its 5_2_route.odb on.
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_FLOW_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR) \
  FLOW_VARIANT=eco OPENROAD_EXE=$(ECO_LAYOUT_EXE) NUM_CORES=$(ECO_LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_NETLIST) SDC_FILE=$(CURDIR)/constraints/rast_func.sdc

$(eval $(call eco_stamp,final,$(ECO_STAMPS)/route.sha256,,flow/final_pre.tcl flow/config.mk))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sha256 $(ECO_STAMPS)/route.done
	rm -f $(addprefix $(ECO_RESULTS)/,5_3_fillcell.odb 5_route.odb 6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)
	cp $(ECO_RESULTS)/eco_5_route.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	touch $@

# TARGETS
.PHONY: eco eco-release eco-patch eco-place eco-clock eco-scan eco-route
eco-release: $(ECO_STAMPS)/release.done
eco-patch: $(ECO_STAMPS)/patch.done
eco-place: $(ECO_STAMPS)/place.done
eco-clock: $(ECO_STAMPS)/clock.done
eco-scan: $(ECO_STAMPS)/scan.done
eco-route: $(ECO_STAMPS)/route.done
eco: $(ECO_STAMPS)/final.done

# REPORT
# Cells added, removed, resized and moved against the routed release database,
# the new flops' clock paths, and the slack of the new paths by class, in both
# modes at SS and FF, on the flow's extraction of the final layout. The
# release layout is timed in the same sessions for comparison.
ECO_REPORT_DIR := $(ECO_DIR)/report
ECO_SPEF ?= $(ECO_RESULTS)/6_final.spef
RELEASE_ODB := $(FLOW_RESULTS)/6_final.odb
RELEASE_SPEF := $(FLOW_RESULTS)/6_final.spef

# $(1) mode, $(2) corner, $(3) session prefix, $(4) final database, $(5) parasitics, $(6) settings
define eco_timing_session
@echo "ECO timing: $(3)$(1) at $(2)"
@$(ECO_ENV) ECO_MODE=$(1) ECO_CORNER=$(2) ECO_LIBS='$(call path_libs,$(2))' ECO_FINAL_ODB=$(4) \
  ECO_SPEF=$(5) PROJECT_DIR=$(CURDIR) ECO_TIMING_OUT=$(CURDIR)/$(ECO_REPORT_DIR)/$(3)$(1)_$(2).tsv \
  ECO_CLOCK_REPORT=$(CURDIR)/$(ECO_REPORT_DIR)/clock.txt $(6) \
  $(ECO_LAYOUT_SCRIPT) flow/eco_timing.tcl > $(ECO_REPORT_DIR)/$(3)$(1)_$(2).log 2>&1 \
  || { grep -h 'ERROR\|rror' $(ECO_REPORT_DIR)/$(3)$(1)_$(2).log | tail -5; exit 1; }

endef

.PHONY: eco-report
eco-report: $(ECO_STAMPS)/final.done
	@mkdir -p $(ECO_REPORT_DIR)
	@rm -f $(ECO_REPORT_DIR)/*.tsv
	$(call eco_timing_session,func,SS,,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF))
	$(call eco_timing_session,func,FF,,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF))
	$(call eco_timing_session,shift,SS,,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF))
	$(call eco_timing_session,shift,FF,,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF))
	$(call eco_timing_session,func,SS,release_,$(RELEASE_ODB),$(RELEASE_SPEF),ECO_BLOCK_ONLY=1)
	$(call eco_timing_session,func,FF,release_,$(RELEASE_ODB),$(RELEASE_SPEF),ECO_BLOCK_ONLY=1)
	$(call eco_timing_session,shift,SS,release_,$(RELEASE_ODB),$(RELEASE_SPEF),ECO_BLOCK_ONLY=1)
	$(call eco_timing_session,shift,FF,release_,$(RELEASE_ODB),$(RELEASE_SPEF),ECO_BLOCK_ONLY=1)
	tclsh scripts/eco_record.tcl $(ECO_REPORT_DIR) > $(ECO_REPORT_DIR)/eco.rst.part
	mv $(ECO_REPORT_DIR)/eco.rst.part $(ECO_REPORT_DIR)/eco.rst
	@cat $(ECO_REPORT_DIR)/eco.rst $(ECO_REPORT_DIR)/clock.txt

# OWN CHECKS OF THE FINAL FILES
# The release's checks, run on the ECO's final DEF, netlist and parasitics.
# The scan check also holds the traced chains to the lengths that the stitch
# step printed, and the scan description is written from the same netlist.
ECO_FINAL_FILES = FINAL_DEPS= FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_DIR=$(ECO_DIR)/checks

.PHONY: eco-checks eco-check-targets eco-check-clocks eco-check-x-netlist eco-check-scan eco-equiv-final
eco-check-targets eco-check-clocks eco-check-x-netlist: eco-%: $(ECO_STAMPS)/final.done
	$(MAKE) --no-print-directory $* $(ECO_FINAL_FILES)

eco-check-scan: $(ECO_STAMPS)/final.done
	python3 scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --build $(ECO_DIR)/checks/scan \
	  --lef $(KIT_LEFS_FOR_NETLIST) --cells $(PLATFORM_DIR)/verilog/stdcell --stitch-log $(ECO_LOGS)/eco_4_scan.log
	python3 scripts/scan_description.py --netlist $(ECO_RESULTS)/6_final.v --lef $(KIT_LEFS_FOR_NETLIST) \
	  --out $(ECO_DIR)/checks/scan/rast.stil

# The proof runs in a make of its own, so that its settings for the patched
# sources never reach the release's stamps.
eco-equiv-final: $(ECO_STAMPS)/final.done
	$(MAKE) --no-print-directory eco-prove-final

.PHONY: eco-prove-final
eco-prove-final: RTL_FILES := $(ECO_RTL_FILES)
eco-prove-final: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-prove-final: EQUIV_WALL_S = 600
eco-prove-final:
	$(call prove,$(TOP),$(ECO_RESULTS)/6_final.v,$(ECO_SYNTH_NETLIST),$(ECO_DIR)/equiv/final)

eco-checks: eco-check-x-netlist eco-check-targets eco-check-clocks eco-check-scan eco-equiv-final
