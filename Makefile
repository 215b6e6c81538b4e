FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LEVELS
# rast is the 8-sample block and rast16 the 16-sample derivative. Both build
# the top module rast from the same sources, each from its own design
# description, flow settings and sign-off configuration, into its own build
# folder: make LEVEL=rast16 ...
LEVEL ?= rast
ifeq ($(LEVEL),rast)
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
BUILD := build
else
DESIGN_JSON := designs/$(LEVEL).json
FLOW_CONFIG := flow/$(LEVEL).mk
BUILD := build/$(LEVEL)
endif
ifeq ($(wildcard $(DESIGN_JSON) $(FLOW_CONFIG)),)
$(error level $(LEVEL) has no design description $(DESIGN_JSON) or flow settings $(FLOW_CONFIG))
endif

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-place equiv-final floorplan global_place place cts grt route recover final gds \
        signoff signoff-bench signoff-early check-floorplan check-x check-x-netlist check-targets check-clocks check-scan \
        check-abstract abstract-table check-drained checks ci versions report-paths FORCE

all: synth

# A fresh clone has no build folder. A link that is already there is kept.
$(BUILD):
	mkdir -p $@

# SOURCES
# The top, the files and the defines come from the level's design description
# alone, so that every tool builds the same size.
design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); $(1)')
TOP := $(call design_field,print(design["top"]))
RTL_FILES := $(call design_field,print(" ".join(design["files"])))
RTL_DEFINES := $(call design_field,print(" ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items())))
RTL_INCLUDES := $(wildcard rtl/*.vh)
MODES := func shift
SDC_FILES := $(foreach mode,$(MODES),constraints/rast_$(mode).sdc)

# The functional SDC takes the core period of the level from its flow
# settings.
export RAST_CORE_PERIOD := $(shell sed -n 's/^export *RAST_CORE_PERIOD *:*= *\([0-9.]*\).*/\1/p' $(FLOW_CONFIG))
ifeq ($(RAST_CORE_PERIOD),)
$(error $(FLOW_CONFIG) sets no RAST_CORE_PERIOD)
endif
PERIOD_NS := $(shell python3 -c 'print($(RAST_CORE_PERIOD) / 1000)')

# STAGE STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds one
# hash over the input files and settings, and is rewritten only when that hash
# differs, so that its date moves with the content and not with checkouts.
# $(1) stamp, $(2) files, $(3) settings
# The hash is made in one shell under a name of its own, so that two makes
# that stamp the same stage at once do not take each other's file, and a
# missing input stops the stamp.
define stamp
mkdir -p $(dir $(1)) && tmp=$(1).new.$$$$ \
  && if { sha256sum $(2) && echo '$(3)'; } > $$tmp.list; then sha256sum < $$tmp.list > $$tmp; rm $$tmp.list; \
     else rm -f $$tmp.list; exit 1; fi \
  && if cmp -s $$tmp $(1); then rm $$tmp; else mv $$tmp $(1); fi
endef

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_PARAMETERS ?=
SYNTH_SDC ?= constraints/rast_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE | $(BUILD)
	@$(call stamp,$@,$(RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(TOP) $(RTL_DEFINES) $(RAST_CORE_PERIOD) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(TOP),$(SYNTH_DIR),$(RTL_FILES),$(SYNTH_PARAMETERS),$(SYNTH_SDC))

synth: $(SYNTH_NETLIST)

# Release 2.1 must not move while the derivative is built beside it. Its
# synthesized netlist is held to the digest of r43's, taken without comments
# and attributes.
NETLIST_REFERENCE := tests/cases/rast_2.1_netlist.sha256
SYNTH_DEPS ?= synth

.PHONY: check-netlist
check-netlist: $(SYNTH_DEPS)
ifeq ($(LEVEL),rast)
	python3 scripts/netlist_digest.py $(SYNTH_NETLIST) --expect $(NETLIST_REFERENCE)
else
	@echo "check-netlist: only rast has a reference netlist"; exit 1
endif

# LAYOUT
# The layout scripts live in flow/. Each stage restarts from the saved database
# of the stage before it, and reruns when that database or its own scripts
# change. The stage's result is removed first and the results before it are
# marked old, so that file dates never start a stage on their own.
FLOW_DIR := $(BUILD)/flow
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_WORK=$(CURDIR)/$(FLOW_DIR)
FLOW_RESULTS := $(CURDIR)/$(FLOW_DIR)/results/asap7/rast/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_COMMON := flow/flow.mk $(FLOW_CONFIG) tools/tools.mk $(SDC_FILES)
FLOW_SETTINGS := $(LEVEL) $(RAST_CORE_PERIOD)
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

result_floorplan := 2_floorplan.def
result_global_place := 3_3_place_gp.def
result_place := 3_place.def
result_cts := 4_cts.def
result_grt := 5_1_grt.def
result_route := 5_2_route.def
result_recover := 5_route.def
result_final := 6_final.def
result_gds := 6_final.gds

scripts_floorplan := outline.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl scan_map.tcl spares.tcl $(LEVEL)_spares.tsv
scripts_global_place := scan_common.tcl scan_stitch.tcl write_def.tcl
scripts_cts := cts_pre.tcl cts_post.tcl scan_common.tcl scan_restitch.tcl
scripts_grt := route_pre.tcl grt_post.tcl
scripts_recover := recover.tcl route_repair.tcl
scripts_final := final_pre.tcl

# $(1) stage, $(2) stamp before it, $(3) result before it, $(4) stages before it
define flow_stage
$(FLOW_STAMPS)/$(1).sha256: $(2) FORCE | $(BUILD)
	@$$(call stamp,$$@,$(2) $(FLOW_COMMON) $$(wildcard $(addprefix flow/,$(scripts_$(1)))),$(1) $(FLOW_SETTINGS))

$(FLOW_STAMPS)/$(1).done: $(FLOW_STAMPS)/$(1).sha256 $(3)
	rm -f $(FLOW_RESULTS)/$(result_$(1))
	$(FLOW) $(1) NETLIST=$(CURDIR)/$(SYNTH_NETLIST) $(foreach stage,$(4),-o $(FLOW_RESULTS)/$(result_$(stage)))
	touch $$@

$(1): $(FLOW_STAMPS)/$(1).done
endef

$(eval $(call flow_stage,floorplan,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_NETLIST),))
$(eval $(call flow_stage,global_place,$(FLOW_STAMPS)/floorplan.sha256,$(FLOW_STAMPS)/floorplan.done,floorplan))
$(eval $(call flow_stage,place,$(FLOW_STAMPS)/global_place.sha256,$(FLOW_STAMPS)/global_place.done,floorplan global_place))
$(eval $(call flow_stage,cts,$(FLOW_STAMPS)/place.sha256,$(FLOW_STAMPS)/place.done,floorplan global_place place))
$(eval $(call flow_stage,grt,$(FLOW_STAMPS)/cts.sha256,$(FLOW_STAMPS)/cts.done,floorplan global_place place cts))
$(eval $(call flow_stage,route,$(FLOW_STAMPS)/grt.sha256,$(FLOW_STAMPS)/grt.done,floorplan global_place place cts grt))
$(eval $(call flow_stage,recover,$(FLOW_STAMPS)/route.sha256,$(FLOW_STAMPS)/route.done,floorplan global_place place cts grt route))
$(eval $(call flow_stage,final,$(FLOW_STAMPS)/recover.sha256,$(FLOW_STAMPS)/recover.done,floorplan global_place place cts grt route recover))
$(eval $(call flow_stage,gds,$(FLOW_STAMPS)/final.sha256,$(FLOW_STAMPS)/final.done,floorplan global_place place cts grt route recover final))

# EQUIVALENCE
# A level with spare cells has flops that nothing reads, which the proofs of
# the placed and final netlists must allow.
export SPARE_CELLS := $(if $(shell sed -n 's/^export *RAST_SPARE_TABLE *:*= *//p' $(FLOW_CONFIG)),spare)

# The placed and final netlists are proved equal to the synthesized one, which
# is proved equal to the RTL, so that each proof pairs like with like.
equiv: $(SYNTH_NETLIST)
	$(call prove,$(TOP),$(SYNTH_NETLIST),rtl,$(BUILD)/equiv/synth)

equiv-place: equiv global_place
	$(call prove,$(TOP),$(PLACED_NETLIST),$(SYNTH_NETLIST),$(BUILD)/equiv/place)

# SIGN-OFF
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
SIGNOFF := signoff run -j 4

BENCH_CHECKS := lock,design,bench,coverage,mutants

signoff-bench: | $(BUILD)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

signoff-early: global_place
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# The own checks build what they judge. A fault run of the sign-off sets these
# empty, so that a check judges the damaged files as they stand.
PLACED_DEPS ?= global_place
FINAL_DEPS ?= final

# The core period stands in the flow settings, the design description's clock
# and bench runs, and the sign-off configuration's func mode and further bench
# runs. Every one must give the level's period.
.PHONY: check-period
check-period:
	python3 scripts/check_period.py --settings $(FLOW_CONFIG) --design $(DESIGN_JSON) --signoff $(SIGNOFF_CONFIG)

check-floorplan: $(PLACED_DEPS)
	DESIGN_FILE=$(PLACED_DEF) FLOW_CONFIG=$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

# SPARE TABLE
# The places of the spare groups come from a finished layout's placement,
# which the same netlist, macros and pins largely repeat:
# make LEVEL=rast16 spare-table SPARE_REFERENCE_DEF=... SPARE_REFERENCE='...'
# With SPARE_START=TABLE the groups of that table are moved toward the cells
# of the reference that lie beyond their distance, at the level's distances.
flow_setting = $(shell sed -n 's/^export *$(1) *:*= *//p' $(FLOW_CONFIG))
SPARE_GROUP_CELLS := TIELOx1 NAND2xp33 NAND2xp33 NOR2xp33 NOR2xp33 INVxp33 INVxp33 AOI22xp33 OAI22xp33 XOR2xp5 BUFx2 SDFHx1

.PHONY: spare-table
spare-table:
	@test -f "$(SPARE_REFERENCE_DEF)" || { echo "spare-table: SPARE_REFERENCE_DEF must name the reference layout's final DEF"; exit 1; }
	python3 scripts/spare_grid.py --def $(SPARE_REFERENCE_DEF) --reference '$(SPARE_REFERENCE)' --lef $(FIGURES_LEFS) \
	  --core $(call flow_setting,CORE_AREA) --halo $(call flow_setting,RAST_MACRO_HALO_X) $(call flow_setting,RAST_MACRO_HALO_Y) \
	  --group-cells $(addsuffix _ASAP7_75t_L,$(SPARE_GROUP_CELLS)) --groups $(call flow_setting,RAST_SPARE_GROUPS) \
	  --control $(foreach pattern,$(call flow_setting,RAST_SPARE_CONTROL),'$(pattern)') --control-distance $(call flow_setting,RAST_SPARE_CONTROL_DISTANCE) --margin $(call flow_setting,RAST_SPARE_MARGIN) \
	  $(if $(SPARE_START),--start $(SPARE_START) --start-name '$(SPARE_START_NAME)' --distance $(call flow_setting,RAST_SPARE_DISTANCE),--distance 25) --apb $(foreach pattern,$(call flow_setting,RAST_SPARE_APB),'$(pattern)') --apb-groups $(call flow_setting,RAST_SPARE_APB_GROUPS) \
	  > flow/$(LEVEL)_spares.tsv.part
	mv flow/$(LEVEL)_spares.tsv.part flow/$(LEVEL)_spares.tsv

# MAPS
# Placement density and global-route congestion of one stage's database, as
# pictures for the run records: make maps MAPS_STAGE=3_3_place_gp
MAPS_STAGE ?= 5_1_grt
MAPS_DIR = $(BUILD)/maps/$(MAPS_STAGE)

.PHONY: maps
maps:
	DESIGN_FILE=$(FLOW_RESULTS)/$(MAPS_STAGE).odb MAPS_OUT=$(MAPS_DIR) $(LAYOUT_SCRIPT) scripts/layout_maps.tcl
	for map in density congestion; do \
	  if [ -f $(MAPS_DIR)/$$map.tsv ]; then \
	    python3 scripts/heatmap.py $(MAPS_DIR)/$$map.tsv $(MAPS_DIR)/$$map.png --title "$(LEVEL) $(MAPS_STAGE) $$map" || exit 1; \
	  fi; \
	done

# OWN CHECKS
# These cover the targets that the sign-off command does not measure, on the
# finished layout.
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
CHECKS_DIR := $(BUILD)/checks
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def

check-targets: $(FINAL_DEPS)
	DESIGN_FILE=$(FINAL_DEF) FLOORPLAN_FILE=$(FLOORPLAN_DEF) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) scripts/design_targets.tcl

# Each corner's report is kept in $(CHECKS_DIR)/clocks for the comparison
# tables.
check-clocks: $(FINAL_DEPS)
	mkdir -p $(CHECKS_DIR)/clocks
	for corner in slow fast; do \
	  status=0; DESIGN_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_SCRIPT) scripts/clock_metrics.tcl > $(CHECKS_DIR)/clocks/$$corner.txt 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/clocks/$$corner.txt; test $$status -eq 0 || exit 1; \
	done

# The ports, pin shapes, pin order and outline of a reference layout stand in
# a table, which the final layout must match: release 1.0's for rast, and the
# first full pass on the frozen outline for rast16. make abstract-table
# RELEASE_DEF=... writes the level's table again from that final DEF.
ifeq ($(LEVEL),rast)
ABSTRACT_TABLE := tests/cases/rast_1.0_abstract.tsv
ABSTRACT_RELEASE := 1.0 (commit 4955444)
else
ABSTRACT_TABLE := tests/cases/$(LEVEL)_abstract.tsv
ABSTRACT_RELEASE ?= $(LEVEL) reference layout
endif

check-abstract: $(FINAL_DEPS)
	tclsh scripts/abstract.tcl check $(FINAL_DEF) $(ABSTRACT_TABLE)

abstract-table:
	@test -f "$(RELEASE_DEF)" || { echo "abstract-table: RELEASE_DEF must name the reference layout's final DEF"; exit 1; }
	tclsh scripts/abstract.tcl table $(RELEASE_DEF) '$(ABSTRACT_RELEASE), sha256 '$$(sha256sum < $(RELEASE_DEF) | cut -c1-64) \
	  > $(ABSTRACT_TABLE).part
	mv $(ABSTRACT_TABLE).part $(ABSTRACT_TABLE)

equiv-final: EQUIV_WALL_S = 600
equiv-final: $(FINAL_DEPS)
	$(call prove,$(TOP),$(FINAL_NETLIST),$(SYNTH_NETLIST),$(BUILD)/equiv/final)

check-scan: $(FINAL_DEPS)
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --build $(CHECKS_DIR)/scan \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --cells $(PLATFORM_DIR)/verilog/stdcell

# PATH CLASSES
# Worst slack by path class on the finished layout, one session for each mode
# and corner. Sign-off's own extraction is taken when it is newer than the
# layout, and the flow's otherwise.
PATHS_DIR := $(BUILD)/paths
PATHS_THREADS ?= 2
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
path_spef = $(or $(shell test $(SIGNOFF_PARASITICS)/$(1).spef -nt $(FINAL_ODB) && echo $(CURDIR)/$(SIGNOFF_PARASITICS)/$(1).spef),$(FINAL_SPEF))
path_libs = $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(MACRO_LIBS)

# $(1) mode, $(2) corner, $(3) database, $(4) SPEF or the stage's estimate
define path_session
@echo "path classes: $(1) at $(2)"
@rm -f $(PATHS_DIR)/$(1)_$(2).tsv
@PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_OUT=$(PATHS_DIR)/$(1)_$(2).tsv PATHS_LIBS='$(call path_libs,$(2))' \
  DESIGN_FILE=$(3) SPEF_FILE=$(4) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(PATHS_THREADS) \
  $(LAYOUT_SCRIPT) scripts/path_classes.tcl > $(PATHS_DIR)/$(1)_$(2).log 2>&1 \
  || { grep -h 'FAIL\|rror' $(PATHS_DIR)/$(1)_$(2).log | tail -20; exit 1; }

endef

report-paths: $(FINAL_DEPS)
	@mkdir -p $(PATHS_DIR)
	$(call path_session,func,SS,$(FINAL_ODB),$(call path_spef,SS))
	$(call path_session,func,FF,$(FINAL_ODB),$(call path_spef,FF))
	$(call path_session,shift,SS,$(FINAL_ODB),$(call path_spef,SS))
	$(call path_session,shift,FF,$(FINAL_ODB),$(call path_spef,FF))
	tclsh scripts/path_record.tcl $(PATHS_DIR) > $(PATHS_DIR)/path_classes.rst.part
	mv $(PATHS_DIR)/path_classes.rst.part $(PATHS_DIR)/path_classes.rst
	@echo "path classes: tables in $(PATHS_DIR)/path_classes.rst"

# The functional setup classes before routing, on the detailed placement or
# the global route with estimated parasitics: make report-paths-early
# PATHS_STAGE=3_place (or 5_1_grt)
PATHS_STAGE ?= 5_1_grt

.PHONY: report-paths-early
report-paths-early: PATHS_DIR = $(BUILD)/paths_$(PATHS_STAGE)
report-paths-early:
	@mkdir -p $(PATHS_DIR)
	$(call path_session,func,SS,$(FLOW_RESULTS)/$(PATHS_STAGE).odb,$(if $(filter 5_1_grt,$(PATHS_STAGE)),global_route,placement))

# FIGURES
# Power, leakage and area by kind of cell, hold buffers by place and need, and
# the router's slack against sign-off's endpoint by endpoint, on a finished
# layout that sign-off has judged. Nothing is built here: the variables point
# at the final layout, its sign-off folder and a global-route database, which
# may come from another build.
FIGURES_DIR ?= $(BUILD)/figures
FIGURES_RESULTS ?= $(FLOW_RESULTS)
FIGURES_SIGNOFF ?= $(SIGNOFF_OUT)
FIGURES_GRT_ODB ?= $(FIGURES_RESULTS)/5_1_grt.odb
FIGURES_GRT_SIGNOFF ?= $(FIGURES_SIGNOFF)
FIGURES_THREADS ?= 4
FIGURES_SCAN_EN_FREE ?=
FIGURES_LIMITS := signoff/$(LEVEL).limits.toml
FIGURES_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x256.lef)
FIGURES_INPUTS = $(FIGURES_RESULTS)/6_final.odb $(FIGURES_RESULTS)/6_final.spef $(FIGURES_GRT_ODB) \
  $(FIGURES_SIGNOFF)/report.json $(FIGURES_SIGNOFF)/power/instances.tsv \
  $(foreach mode,$(MODES),$(foreach corner,SS FF,$(FIGURES_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv \
    $(FIGURES_GRT_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

# $(1) stage, $(2) mode, $(3) layout, $(4) parasitics
define figures_session
@echo "figures: router slacks, $(2) at $(1)"
@rm -f $(FIGURES_DIR)/timing/$(1)_$(2).tsv
@FIGURES_MODE=$(2) FIGURES_PARASITICS=$(4) FIGURES_OUT=$(FIGURES_DIR)/timing/$(1)_$(2).tsv \
  FIGURES_SLOW_LIBS='$(call path_libs,SS)' FIGURES_FAST_LIBS='$(call path_libs,FF)' FIGURES_THREADS=$(FIGURES_THREADS) \
  FIGURES_SCAN_EN_FREE=$(if $(filter grt,$(1)),$(FIGURES_SCAN_EN_FREE)) DESIGN_FILE=$(3) PROJECT_DIR=$(CURDIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) scripts/figures_timing.tcl > $(FIGURES_DIR)/timing/$(1)_$(2).log 2>&1 \
  || { grep -h 'FAIL\|rror' $(FIGURES_DIR)/timing/$(1)_$(2).log | tail -20; exit 1; }

endef

# The hold buffers are traced on sign-off's own extraction, which must be newer
# than the layout. The path-class rules take it from a folder named relative
# to the project.
.PHONY: report-figures
report-figures:
	@for file in $(FIGURES_INPUTS) $(FIGURES_LEFS) $(FIGURES_LIMITS); do \
	  test -s $$file || { echo "figures: FAIL missing $$file"; exit 1; }; \
	done
	@for corner in SS FF; do \
	  test $(FIGURES_SIGNOFF)/parasitics/$$corner.spef -nt $(FIGURES_RESULTS)/6_final.odb \
	    || { echo "figures: FAIL no extraction of sign-off at $$corner newer than $(FIGURES_RESULTS)/6_final.odb"; exit 1; }; \
	done
	@mkdir -p $(FIGURES_DIR)/timing
	$(MAKE) --no-print-directory report-paths FINAL_DEPS= FLOW_RESULTS=$(abspath $(FIGURES_RESULTS)) \
	  SIGNOFF_PARASITICS=$(shell realpath -m --relative-to=$(CURDIR) $(FIGURES_SIGNOFF)/parasitics) PATHS_DIR=$(FIGURES_DIR)/paths
	$(call figures_session,routed,func,$(abspath $(FIGURES_RESULTS))/6_final.odb,$(abspath $(FIGURES_RESULTS))/6_final.spef)
	$(call figures_session,routed,shift,$(abspath $(FIGURES_RESULTS))/6_final.odb,$(abspath $(FIGURES_RESULTS))/6_final.spef)
	$(call figures_session,grt,func,$(abspath $(FIGURES_GRT_ODB)),global_route)
	$(call figures_session,grt,shift,$(abspath $(FIGURES_GRT_ODB)),global_route)
	python3 scripts/figures.py --signoff $(FIGURES_SIGNOFF) --grt-signoff $(FIGURES_GRT_SIGNOFF) --limits $(FIGURES_LIMITS) \
	  --lef $(FIGURES_LEFS) --paths $(FIGURES_DIR)/paths --timing $(FIGURES_DIR)/timing --out $(FIGURES_DIR)/figures.tsv

# COMPARISON
# The figures of one layout gathered for scripts/compare_runs.py: sign-off's
# report, the figures and path classes of make report-figures, the clock
# metrics of make check-clocks and the cells by unit of the final netlist.
# make compare-bundle COMPARE_DIR=... after those three.
COMPARE_DIR ?= $(BUILD)/compare
.PHONY: compare-bundle
compare-bundle:
	@for file in $(FIGURES_SIGNOFF)/report.json $(FIGURES_DIR)/figures.tsv $(FIGURES_DIR)/paths/func_SS.tsv \
	    $(CHECKS_DIR)/clocks/slow.txt $(CHECKS_DIR)/clocks/fast.txt $(FINAL_NETLIST); do \
	  test -s $$file || { echo "compare-bundle: FAIL missing $$file"; exit 1; }; \
	done
	mkdir -p $(COMPARE_DIR)
	cp $(FIGURES_SIGNOFF)/report.json $(FIGURES_DIR)/figures.tsv $(FIGURES_DIR)/paths/func_SS.tsv $(COMPARE_DIR)/
	cp $(CHECKS_DIR)/clocks/slow.txt $(CHECKS_DIR)/clocks/fast.txt $(COMPARE_DIR)/
	python3 scripts/unit_cells.py $(FINAL_NETLIST) --lef $(FIGURES_LEFS) > $(COMPARE_DIR)/units.tsv

# OWN GOALS
# The release's own figures against the goals that were set before the first
# recovery run. A miss fails, and stays listed in signoff/pending.
.PHONY: check-own-goals
check-own-goals:
	python3 scripts/own_goals.py --goals signoff/$(LEVEL).own_goals.tsv --figures $(FIGURES_DIR)/figures.tsv

MODELS := model/fakeregfile_128x64.v model/fakeram7_64x256.v model/ICGx1_ASAP7_75t_L.v
XCHECK_TB := tests/xcheck_tb.sv

check-x:
	$(call simulate,xcheck_tb,$(RTL_FILES) $(MODELS) $(XCHECK_TB))

# The same stimulus on the final netlist, with the kit's cell models and the
# macro models. A run that ends without its PASS line fails.
XCHECK_NETLIST_DIR := $(CHECKS_DIR)/xcheck_netlist

check-x-netlist: $(FINAL_DEPS)
	python3 scripts/gate_models.py --netlist $(FINAL_NETLIST) --cells $(PLATFORM_DIR)/verilog/stdcell \
	  --models model/fakeregfile_128x64.v model/fakeram7_64x256.v --out $(XCHECK_NETLIST_DIR)
	status=0; timeout 600 $(call simulate_netlist,xcheck_tb,$$(cat $(XCHECK_NETLIST_DIR)/sources.txt) $(XCHECK_TB)) \
	  > $(XCHECK_NETLIST_DIR)/xcheck.log 2>&1 || status=$$?; \
	  grep -E '^(unknown after reset|XCHECK)' $(XCHECK_NETLIST_DIR)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_NETLIST_DIR)/xcheck.log; then \
	    grep -q '^XCHECK' $(XCHECK_NETLIST_DIR)/xcheck.log || tail -5 $(XCHECK_NETLIST_DIR)/xcheck.log; \
	    echo "XCHECK FAIL on $(FINAL_NETLIST) (exit $$status)"; exit 1; \
	  fi

# The drain run with the second bench on the final netlist, so that the drained
# check sees the placed flop, which sign-off's mutation copy cannot name. The
# clock gates keep their own model, which the second bench binds to.
DRAINED_DIR := $(CHECKS_DIR)/drained_netlist
DRAINED_BENCH_FILES := model/rast_model_pkg.sv tb/rast_tb.sv tb/rast_gate_checks.sv

# The recipe is not echoed, so that its failure message shows only on a
# failure.
check-drained: $(FINAL_DEPS)
	python3 scripts/gate_models.py --netlist $(FINAL_NETLIST) --cells $(PLATFORM_DIR)/verilog/stdcell \
	  --models $(MODELS) --keep ICGx1_ASAP7_75t_L --out $(DRAINED_DIR)
	@status=0; timeout 900 $(call simulate_netlist,rast_tb,$$(cat $(DRAINED_DIR)/sources.txt) $(DRAINED_BENCH_FILES)) \
	  +test=drain +seed=11 +period_ns=$(PERIOD_NS) > $(DRAINED_DIR)/drain.log 2>&1 || status=$$?; \
	  tail -3 $(DRAINED_DIR)/drain.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(DRAINED_DIR)/drain.log \
	    || grep -q 'BENCH FAIL\|[Ee]rror:\|[Aa]ssertion' $(DRAINED_DIR)/drain.log; then \
	    echo "drain run FAIL on $(FINAL_NETLIST) (exit $$status)"; exit 1; \
	  fi; echo "drain run PASS on $(FINAL_NETLIST)"

# SPARE CELLS
# SPARE_PENDING names items of the check that stand in signoff/pending as
# listed misses (rows LEVEL_spare_ITEM); they are printed as failed and do
# not stop make.
SPARE_PENDING ?= $(shell sed -n 's/^$(LEVEL)_spare_\([a-z_]*\)[ \t].*/\1/p' signoff/pending)

# The groups of a level with spares, on the database after the clock tree,
# where the buffer clean-up has run, and on the final DEF. CI reads the
# detailed placement, the first stage whose cells are legal, since global
# placement still leaves cells over the macros. Each run writes a table and
# a map of the groups into $(CHECKS_DIR)/spares/STAGE.
PLACE_DEPS ?= place
CTS_DEPS ?= cts
spare_design_place = $(FLOW_RESULTS)/3_place.odb
spare_design_cts = $(FLOW_RESULTS)/4_cts.odb
spare_design_final = $(FINAL_DEF)

.PHONY: check-spares check-spares-place check-spares-cts check-spares-final test-spare-check
check-spares-place: $(PLACE_DEPS)
check-spares-cts: $(CTS_DEPS)
check-spares-final: $(FINAL_DEPS)
check-spares-place check-spares-cts check-spares-final: check-spares-%:
	mkdir -p $(CHECKS_DIR)/spares/$*
	DESIGN_FILE=$(spare_design_$*) FLOW_CONFIG=$(FLOW_CONFIG) SPARE_OUT=$(CHECKS_DIR)/spares/$* FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(CHECKS_DIR)/spares/$*.log 2>&1 \
	  || { grep -E '^ *(ok|FAIL) |^check_spares' $(CHECKS_DIR)/spares/$*.log || tail -20 $(CHECKS_DIR)/spares/$*.log; \
	       failed=$$(sed -n 's/^ *FAIL  *\([a-z_]*\) .*/\1/p' $(CHECKS_DIR)/spares/$*.log); \
	       test -n "$$failed" -a -n "$(SPARE_PENDING)" || exit 1; \
	       for item in $$failed; do case " $(SPARE_PENDING) " in *" $$item "*) ;; *) exit 1;; esac; done; \
	       echo "check_spares: failed items on the pending list: $$failed"; }
	grep -E '^ *(ok|FAIL) |^check_spares' $(CHECKS_DIR)/spares/$*.log

check-spares: check-spares-cts check-spares-final

# Each kind of bad input is planted in a copy of the detailed placement, and
# the check must fail it on that kind's own items.
test-spare-check: $(PLACE_DEPS)
	LAYOUT_SCRIPT='$(LAYOUT_SCRIPT)' FLOW_HOME=$(FLOW_HOME) SPARE_PENDING='$(SPARE_PENDING)' \
	  tests/spares/run_faults.sh $(spare_design_place) $(FLOW_CONFIG) $(CHECKS_DIR)/spare_faults

checks_rast16 := check-spares
checks: check-x check-x-netlist check-targets check-clocks check-abstract check-scan check-drained $(checks_$(LEVEL))

SIGNOFF_OWN_CHECKS := checks equiv equiv-final report-figures check-own-goals

# A failed sign-off still runs the own checks and proofs, and make then fails.
signoff: gds
	status=0; \
	  $(SIGNOFF) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) > $(BUILD)/signoff-$(LEVEL).log 2>&1 || status=1; \
	  tail -3 $(BUILD)/signoff-$(LEVEL).log; \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	  exit $$status

# DRC DRAWS
# Sign-off's DRC judges a sample of the die's windows in each draw. The whole
# sign-off above holds the default draw, and each seed runs alone into a
# folder of its own, three threads each, so that make -j 4 keeps four side by
# side. drc-windows then counts the windows judged over all draws, and the
# markers per rule, and maps the windows, marking those that lie at least
# half over a macro (scripts/drc_windows.py). It fails
# while any draw is missing. The stream's digest with its dates zeroed
# (scripts/gds_digest.py) keys the seeds: a seed runs unless its folder holds
# a report and the digest of the stream that it judged equals the current
# one, so that a GDS streamed again from the same layout judges nothing anew.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_DIR := $(BUILD)/drc
DRC_LAYOUT := $(DRC_DIR)/layout.digest
DIE_SIZE := $(shell sed -n 's/^export *DIE_AREA *= *0 0 \([0-9.]*\) \([0-9.]*\).*/\1 \2/p' $(FLOW_CONFIG))

$(DRC_LAYOUT): FORCE | gds
	@mkdir -p $(DRC_DIR)
	@python3 scripts/gds_digest.py $(FLOW_RESULTS)/$(result_gds) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: drc-seeds drc-windows $(addprefix drc-seed-,$(DRC_SEEDS))
$(addprefix drc-seed-,$(DRC_SEEDS)): drc-seed-%: $(DRC_LAYOUT)
	@if [ -f $(DRC_DIR)/seed_$*/report.json ] && cmp -s $(DRC_LAYOUT) $(DRC_DIR)/seed_$*/layout.digest; then \
	  echo "DRC seed $*: judged on this stream already"; \
	else \
	  echo "DRC seed $*: signoff run --only drc --seed $*"; \
	  cp $(DRC_LAYOUT) $(DRC_DIR)/seed_$*.digest; \
	  signoff run -j 3 $(SIGNOFF_CONFIG) --only drc --seed $* --out $(DRC_DIR)/seed_$* > $(DRC_DIR)/seed_$*.log 2>&1 \
	    || { tail -5 $(DRC_DIR)/seed_$*.log; exit 1; }; \
	  mv $(DRC_DIR)/seed_$*.digest $(DRC_DIR)/seed_$*/layout.digest; \
	  tail -1 $(DRC_DIR)/seed_$*.log; \
	fi

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))

drc-windows: drc-seeds
	python3 scripts/drc_windows.py --die $(DIE_SIZE) --def $(FLOW_RESULTS)/$(result_final) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef default=$(SIGNOFF_OUT)/drc \
	  $(foreach seed,$(DRC_SEEDS),seed_$(seed)=$(DRC_DIR)/seed_$(seed)/drc) > $(DRC_DIR)/windows.txt
	cat $(DRC_DIR)/windows.txt

# HAND-OFF VIEWS
# The views are built from the flow's final database, sign-off's extraction of
# it under signoff/rast.toml and the chain lengths that the walk after the
# clock tree prints. The scan shift simulation runs first on the same netlist,
# because the view check compares the scan description with it.
VIEWS_DIR := $(BUILD)/views
VIEWS_CHAINS := $(FLOW_DIR)/logs/asap7/rast/base/4_1_cts.log

# A whole sign-off of the same layout leaves its extraction in its report
# folder, and otherwise the extraction alone is run into a folder of its own.
VIEWS_EXTRACTION := $(BUILD)/signoff-parasitics/$(LEVEL)
VIEW_PARASITICS = $(if $(shell test $(SIGNOFF_PARASITICS)/SS.spef -nt $(FINAL_ODB) && echo yes),$(SIGNOFF_PARASITICS),$(VIEWS_EXTRACTION)/parasitics)

$(addprefix $(VIEWS_EXTRACTION)/parasitics/,SS.spef TT.spef FF.spef) &: $(addprefix $(FLOW_RESULTS)/6_final,.def .gds)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only parasitics --out $(VIEWS_EXTRACTION)

.PHONY: views test-view-spares
VIEW_SETTINGS = NETLIST=$(CURDIR)/$(SYNTH_NETLIST) -o $(FLOW_RESULTS)/$(result_final) VIEW_RESULTS=$(FLOW_RESULTS) \
  VIEWS=$(abspath $(VIEWS_DIR)) VIEW_CHECKS=$(abspath $(CHECKS_DIR))/views SCAN_CHECKS=$(abspath $(CHECKS_DIR))/scan \
  VIEW_CHAINS=$(abspath $(VIEWS_CHAINS)) VIEW_PARASITICS=$(abspath $(VIEW_PARASITICS))

views: gds check-scan $(addprefix $(VIEW_PARASITICS)/,SS.spef TT.spef FF.spef)
	$(FLOW) views $(VIEW_SETTINGS)

# A level with spare flops only.
test-view-spares: views
	$(FLOW) test-view-spares $(VIEW_SETTINGS)

# CI
# Each level in a make of its own, side by side.
CI_LEVELS := rast rast16
ci_checks := check-period signoff-bench check-x synth global_place equiv-place signoff-early check-floorplan
ci_checks_rast := check-netlist
ci_checks_rast16 := check-spares-place test-spare-check

.PHONY: ci ci-level $(addprefix ci-,$(CI_LEVELS))
ci: $(addprefix ci-,$(CI_LEVELS))

$(addprefix ci-,$(CI_LEVELS)): ci-%: | $(BUILD)
	$(MAKE) --no-print-directory LEVEL=$* ci-level > $(BUILD)/ci-$*.log 2>&1 || { tail -40 $(BUILD)/ci-$*.log; exit 1; }
	tail -5 $(BUILD)/ci-$*.log

ci-level: $(ci_checks) $(ci_checks_$(LEVEL))

versions:
	@$(TOOL_VERSIONS)

FORCE:
