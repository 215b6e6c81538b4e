# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# LAYOUT
LAYOUT_SCRIPT = $(PNR) -no_init -exit -threads 4

# LIBRARIES
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= 3

# $(1) top, $(2) output folder, $(3) sources, $(4) parameters, $(5) constraints
define synthesize
@echo "synthesis of $(1) into $(2)"
@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_PARAMETERS='$(4)' SYNTH_SDC='$(5)' SYNTH_DEFINES='$(RTL_DEFINES)' \
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR='$(PLATFORM_DIR)' \
$(SYNTH) tools/synth.tcl > '$(2)/synth.log' 2>&1 || { tail -20 '$(2)/synth.log'; exit 1; }
@grep -h '\[FLOW-040\]' '$(2)/synth.log'
endef

# SIMULATION
# $(1) top, $(2) sources
define simulate
$(SIM) sim -I rtl $(addprefix -D ,$(RTL_DEFINES)) --top $(1) --seed 1 --threads 4 $(2)
endef

# The netlist carries no delays, so the cell models run without their specify
# blocks. NETLIST leaves out the testbench's probes, which need the RTL
# hierarchy.
# $(1) top, $(2) sources
define simulate_netlist
$(SIM) sim --top $(1) --seed 1 --threads 4 -nospecify --timescale 1ns/1ps -D NETLIST $(addprefix -D ,$(RTL_DEFINES)) $(2)
endef

# EQUIVALENCE
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 4

# $(1) top, $(2) netlist, $(3) golden netlist or rtl, $(4) job folder
define prove
@echo "equivalence of $(2) with $(3)"
@CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' PARAMETERS='$(SYNTH_PARAMETERS)' DEFINES='$(RTL_DEFINES)' HINTS='$(SYNTH_DIR)/stages' \
REMOVED_PORTS=scan_out WALL_S=$(EQUIV_WALL_S) THREADS=$(EQUIV_THREADS) \
tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' $(RTL_FILES)
endef

# REPAIR OPTIONS
# The router's own options for the flow's hooks. Hold repair pads only the
# ends that miss the margin, and keeps nothing in hand at the others.
export RAST_HOLD_REPAIR_OPTIONS = -hold_missed_only
export RAST_RECOVER_POWER_OPTIONS =

# TIMER SETTINGS
# The path report times each input of a gate on its own, as sign-off's timer
# does. The router's default model of inputs that switch together read single
# ends up to 33 ps worse than sign-off on release 2.0 (r26).
export RAST_TIMER_SETTINGS = set_joint_inputs 0
