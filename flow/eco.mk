# ECO 2
# Release 4.2's metal stage: revision 2 made on release 4.1's routed database
# in metal only. Its RTL and test changes are patches in eco/, applied to a
# copy of the sources in the build folder. The Makefile includes this file at
# commit 76f3f7f, whose sources rebuild release 4.1 before this stage; the
# sources after it build release 4.3 and 2.1, and nothing includes it.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/* tb/* model/*)) tests/xcheck_tb.sv
ECO_TABLE := eco/$(LEVEL)_patch.tsv
ECO_RELEASE_SUM := eco/$(LEVEL)_release.sha256
ECO_DESIGN_JSON := eco/$(LEVEL).json
ECO_SIGNOFF_CONFIG := signoff/$(LEVEL)_eco.toml
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff/$(LEVEL)_eco
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FIGURES_LEFS)

.PHONY: eco-src eco-synth eco-base eco-precheck eco-release eco-patch eco-route eco-final eco-map eco

# SOURCES
$(ECO_SRC)/inputs.sha256: FORCE | $(BUILD)
	@$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,rtl tb model tests)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/xcheck_tb.sv $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "ECO: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-src: $(ECO_SRC)/done

# SYNTHESIS OF REVISION 2
# The same script and settings as the release, on the patched copy.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/done FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(TOP) $(RTL_DEFINES) $(RAST_CORE_PERIOD) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(TOP),$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(SYNTH_PARAMETERS),$(SYNTH_SDC))

eco-synth: $(ECO_SYNTH_NETLIST)

# PRE-CHECK
# Every register outside the APB registers must keep its fan-in cone, by cell
# type and connection, for the resynthesis to stand in for the patched
# release netlist. The report's last line says which held.
ECO_PRECHECK := $(ECO_DIR)/precheck/cones.txt

$(ECO_DIR)/precheck/inputs.sha256: $(SYNTH_DIR)/inputs.sha256 $(ECO_SYNTH_DIR)/inputs.sha256 FORCE
	@$(call stamp,$@,$(SYNTH_DIR)/inputs.sha256 $(ECO_SYNTH_DIR)/inputs.sha256 scripts/eco_cones.py,precheck)

$(ECO_PRECHECK): $(ECO_DIR)/precheck/inputs.sha256 $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	status=0; python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) --revised $(ECO_SYNTH_NETLIST) --outside u_apb_regs. \
	  --lef $(FIGURES_LEFS) --report $@.part || status=$$?; \
	  test $$status -le 1 || { echo "ECO: the pre-check could not read its netlists"; exit 1; }
	mv $@.part $@
	tail -1 $@

eco-precheck: $(ECO_PRECHECK)

# Bad copies of release 4.1's netlist, each of which the pre-check must fail.
.PHONY: test-eco-cones
test-eco-cones: $(SYNTH_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) tests/eco/cones_fault.sh $(SYNTH_NETLIST) $(ECO_DIR)/cones_faults

# RELEASE NETLIST WITH THE PATCH
# The patch table applied to release 4.1's synthesized netlist by the stage
# that patches the routed database.
ECO_BASE_NETLIST := $(ECO_DIR)/base/$(TOP).v

$(ECO_DIR)/base/inputs.sha256: $(SYNTH_DIR)/inputs.sha256 FORCE
	@$(call stamp,$@,$(SYNTH_DIR)/inputs.sha256 $(ECO_TABLE) flow/eco_patch.tcl,base)

$(ECO_BASE_NETLIST): $(ECO_DIR)/base/inputs.sha256 $(SYNTH_NETLIST)
	ECO_PATCH_TABLE=$(ECO_TABLE) ECO_START_NETLIST=$(SYNTH_NETLIST) ECO_TOP=$(TOP) ECO_LEFS='$(ECO_LEFS)' \
	  ECO_NETLIST_OUT=$(CURDIR)/$@.part $(LAYOUT_SCRIPT) flow/eco_patch.tcl > $(ECO_DIR)/base/patch.log 2>&1 \
	  || { grep -h 'ERROR\|rror' $(ECO_DIR)/base/patch.log | tail -5; exit 1; }
	grep -h '^eco_patch' $(ECO_DIR)/base/patch.log
	mv $@.part $@

eco-base: $(ECO_BASE_NETLIST)

# METAL STAGE
# The ECO applies only to release 4.1's layout, so the rebuilt final DEF must
# equal r39's byte for byte before any edit.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RESULTS := $(CURDIR)/$(ECO_FLOW_DIR)/results/asap7/rast/base
ECO_LOGS := $(CURDIR)/$(ECO_FLOW_DIR)/logs/asap7/rast/base

$(ECO_STAMPS)/release.done: $(FLOW_STAMPS)/gds.done $(ECO_RELEASE_SUM)
	@mkdir -p $(ECO_STAMPS)
	@$(MAKE) --no-print-directory eco-check-release
	touch $@

eco-release: $(ECO_STAMPS)/release.done

.PHONY: eco-check-release
eco-check-release:
	@sha256sum --quiet -c $(ECO_RELEASE_SUM) || { \
	  echo "ECO: the rebuilt release 4.1 final DEF differs from r39's ($(ECO_RELEASE_SUM)), so the patch does not apply to it"; exit 1; }
	@echo "ECO: the rebuilt release 4.1 final DEF equals r39's"

# $(1) step, $(2) stamp before it, $(3) inputs
define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(2) FORCE
	@$$(call stamp,$$@,$(2) $(3),$(1))
endef

$(eval $(call eco_stamp,patch,$(ECO_RELEASE_SUM),$(ECO_TABLE) flow/eco_patch.tcl))

$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.sha256 $(ECO_STAMPS)/release.done
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/eco_1_patch.def $(ECO_RESULTS)/eco_nets.txt
	ECO_PATCH_TABLE=$(ECO_TABLE) ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_NETS=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_PATCHED_DEF=$(ECO_RESULTS)/eco_1_patch.def $(LAYOUT_SCRIPT) flow/eco_patch.tcl > $(ECO_LOGS)/eco_1_patch.log 2>&1 \
	  || { grep -h 'ERROR\|rror' $(ECO_LOGS)/eco_1_patch.log | tail -5; exit 1; }
	grep -h '^eco_patch' $(ECO_LOGS)/eco_1_patch.log
	touch $@

eco-patch: $(ECO_STAMPS)/patch.done

# ROUTING
# Only the nets whose pins changed are routed, on M2 to M5, with every other
# net's wiring held as it is.
$(eval $(call eco_stamp,route,$(ECO_STAMPS)/patch.sha256,flow/eco_route.tcl scripts/def_nets.py))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sha256 $(ECO_STAMPS)/patch.done
	rm -f $(ECO_RESULTS)/eco_2_route.def
	ECO_PATCHED_DEF=$(ECO_RESULTS)/eco_1_patch.def ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_2_route.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) RAST_PIN_EDGE_KEEPOUT=$(call flow_setting,RAST_PIN_EDGE_KEEPOUT) \
	  $(LAYOUT_SCRIPT) flow/eco_route.tcl > $(ECO_LOGS)/eco_2_route.log 2>&1 \
	  || { grep -h 'FAIL\|ERROR\|rror' $(ECO_LOGS)/eco_2_route.log | tail -10; exit 1; }
	grep -h '^eco_route' $(ECO_LOGS)/eco_2_route.log
	test -s $(ECO_RESULTS)/eco_2_route.def
	touch $@

eco-route: $(ECO_STAMPS)/route.done

# FINISHING
# The routed DEF becomes the routed database of the ECO's own flow folder,
# with release 4.1's constraints, and the flow's own finishing steps write
# the final DEF, netlist, extraction and stream from it.
ECO_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_WORK=$(CURDIR)/$(ECO_FLOW_DIR)

$(eval $(call eco_stamp,final,$(ECO_STAMPS)/route.sha256,flow/eco_load.tcl flow/final_pre.tcl flow/flow.mk $(FLOW_CONFIG)))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sha256 $(ECO_STAMPS)/route.done
	rm -f $(addprefix $(ECO_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds)
	ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_2_route.def ECO_STAGE_ODB=$(ECO_RESULTS)/5_route.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_SCRIPT) flow/eco_load.tcl > $(ECO_LOGS)/eco_3_load.log 2>&1 \
	  || { grep -h 'ERROR\|rror' $(ECO_LOGS)/eco_3_load.log | tail -5; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) final gds NETLIST=$(CURDIR)/$(SYNTH_NETLIST) -o $(ECO_RESULTS)/5_route.def
	touch $@

eco-final: $(ECO_STAMPS)/final.done
eco: eco-final

# A map of the APB area with the used spares and the wiring of the changed
# nets, for the run records.
ECO_MAP_AREA ?= 84 24 98 52

eco-map: eco-final
	python3 scripts/eco_map.py --def $(ECO_RESULTS)/6_final.def --table $(ECO_TABLE) --lef $(FIGURES_LEFS) \
	  --area $(ECO_MAP_AREA) --title "RELEASE 4.2 APB AREA" --out $(ECO_DIR)/eco_map.png

# OWN CHECKS OF RELEASE 4.2
# The level's own checks, run in a make of their own on the ECO's final
# files, the patched sources and the ECO's sign-off folder, so that no
# setting of the copy reaches the release's stamps. The floorplan, the global
# route and its sign-off stay release 4.1's, since the metal stage changes
# neither.
ECO_CHECK_VARIABLES = FINAL_DEPS= PLACE_DEPS= CTS_DEPS= FLOW_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks \
  FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  FIGURES_DIR=$(ECO_DIR)/figures FIGURES_GRT_ODB=$(FLOW_RESULTS)/5_1_grt.odb FIGURES_GRT_SIGNOFF=$(SIGNOFF_OUT) \
  RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) XCHECK_TB=$(ECO_SRC)/tests/xcheck_tb.sv \
  MODELS='$(addprefix $(ECO_SRC)/,$(MODELS))' DRAINED_BENCH_FILES='$(addprefix $(ECO_SRC)/,$(DRAINED_BENCH_FILES))' \
  SPARE_PATCH=$(ECO_TABLE) SPARE_PENDING='$(ECO_SPARE_PENDING)' PATHS_DIR=$(ECO_DIR)/paths

# Items of the spare check that release 4.2 misses by its plan's own rule,
# each a row of signoff/pending.
ECO_SPARE_PENDING := $(shell sed -n 's/^$(LEVEL)_eco_spare_\([a-z_]*\)[ \t].*/\1/p' signoff/pending)

# The spare check alone on the final DEF as it stands, for the faults.
.PHONY: eco-check-spares
eco-check-spares:
	$(MAKE) --no-print-directory check-spares-final $(ECO_CHECK_VARIABLES)

ECO_CHECKS := check-x check-x-netlist check-targets check-clocks check-abstract check-scan check-drained check-spares-final

.PHONY: eco-checks eco-equiv eco-equiv-base eco-equiv-final eco-figures eco-own-goals eco-signoff
eco-checks: eco-final eco-src
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARIABLES)

# PROOFS
# The resynthesis against the patched RTL, release 4.1's netlist with the
# patch table against the resynthesis, and the final netlist against the
# netlist that sign-off's equivalence check takes.
eco-equiv: $(ECO_SYNTH_NETLIST) eco-src
	$(MAKE) --no-print-directory eco-prove-synth

eco-equiv-base: $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eco-prove-base

eco-equiv-final: eco-final $(ECO_BASE_NETLIST)
	$(MAKE) --no-print-directory eco-prove-final

# The proofs run in a make of their own, so that their settings for the
# patched sources never reach the release's stamps.
.PHONY: eco-prove-synth eco-prove-base eco-prove-final
eco-prove-synth eco-prove-base eco-prove-final: RTL_FILES := $(ECO_RTL_FILES)
eco-prove-synth eco-prove-base eco-prove-final: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-prove-final: EQUIV_WALL_S = 600
eco-prove-base eco-prove-final: export SPARE_PATCH := $(ECO_TABLE)

eco-prove-synth:
	$(call prove,$(TOP),$(ECO_SYNTH_NETLIST),rtl,$(ECO_DIR)/equiv/synth)

eco-prove-base:
	$(call prove,$(TOP),$(ECO_BASE_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_DIR)/equiv/base)

eco-prove-final:
	$(call prove,$(TOP),$(ECO_RESULTS)/6_final.v,$(ECO_BASE_NETLIST),$(ECO_DIR)/equiv/final)

eco-figures:
	$(MAKE) --no-print-directory report-figures $(ECO_CHECK_VARIABLES) FIGURES_RESULTS=$(ECO_RESULTS)

eco-own-goals:
	$(MAKE) --no-print-directory check-own-goals $(ECO_CHECK_VARIABLES)

# Bad patched layouts, each of which the spare check must fail on its own
# item: a used spare that the table lacks, and a listed spare left tied.
.PHONY: test-spare-eco-check
test-spare-eco-check: eco-final
	LAYOUT_SCRIPT='$(LAYOUT_SCRIPT)' FLOW_HOME=$(FLOW_HOME) \
	  tests/spares/run_eco_faults.sh $(ECO_RESULTS)/6_final.def $(FLOW_CONFIG) $(ECO_DIR)/checks/spare_faults $(ECO_TABLE)

# Each new term of revision 2 inverted or stuck, one mutant at a time, in a
# copy of the patched sources: the bench must catch every one.
.PHONY: check-eco-mutants
check-eco-mutants:
	SIMULATE='$(call simulate,rast_tb,)' RTL_FILES='$(RTL_FILES)' MODEL_FILES='$(MODELS)' PERIOD_NS=$(PERIOD_NS) \
	  MUTANT_WORK=$(ECO_DIR)/mutants tests/eco/run_mutants.sh

# The ECO configuration's source checks on the patched copy, for CI.
.PHONY: eco-signoff-bench
eco-signoff-bench: eco-src
	$(SIGNOFF) $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(ECO_DIR)/signoff-bench

# HAND-OFF VIEWS OF RELEASE 4.2
# Built from the ECO's final database and its sign-off extraction, with the
# chain lengths of release 4.1's clock-tree walk, which the patch keeps.
.PHONY: eco-views
eco-views: eco-final
	$(MAKE) --no-print-directory views test-view-spares FINAL_DEPS= FLOW_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks \
	  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) VIEWS_DIR=$(ECO_DIR)/views \
	  VIEWS_EXTRACTION=$(ECO_DIR)/signoff-parasitics/$(LEVEL)_eco

# The masks that differ from release 4.1: library cell placements, via cells
# and the shapes of the top cell, layer by layer.
.PHONY: eco-masks
eco-masks: eco-final
	python3 scripts/gds_layers.py $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds > $(ECO_DIR)/masks.txt
	cat $(ECO_DIR)/masks.txt

# DRC draws of release 4.2's stream, as the level's: make -j 4 LEVEL=rast16
# eco-drc-windows DRC_SEEDS='1 2 ... 12'
.PHONY: eco-drc-windows
eco-drc-windows: eco-final
	$(MAKE) --no-print-directory drc-windows DRC_DIR=$(ECO_DIR)/drc FLOW_RESULTS=$(ECO_RESULTS) \
	  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) DRC_SEEDS='$(DRC_SEEDS)'

# SIGN-OFF OF RELEASE 4.2
ECO_OWN_CHECKS := eco-precheck eco-masks eco-checks eco-equiv eco-equiv-base eco-equiv-final test-spare-eco-check check-eco-mutants \
  eco-figures eco-own-goals

eco-signoff: eco-final eco-src $(ECO_BASE_NETLIST)
	status=0; \
	  $(SIGNOFF) $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) > $(BUILD)/signoff-$(LEVEL)_eco.log 2>&1 || status=1; \
	  tail -3 $(BUILD)/signoff-$(LEVEL)_eco.log; \
	  $(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) || status=1; \
	  exit $$status
