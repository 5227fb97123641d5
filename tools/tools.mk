# Command lines of the team's tools. The flow and the top Makefile use only these variables.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8

# Synthesis: a Tcl script with its settings in the environment
SYNTH = gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# A metal-only ECO's cone mapped onto the spare cells' masters; the patch tool fills in the names
ECO_MAP_RUN = $(SYNTH) --top {top} --lib {liberty} -o {netlist} {verilog}

# Layout: OpenROAD Tcl scripts run in batch
PNR = laypnr
PNR_FLAGS = -exit -no_init -no_splash -threads $(FLOW_THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)
export PNR_HOOKS = $(TOOLS_DIR)/layout.tcl
# The timer set to read like sign-off's, for the metal-only ECO stage, beside the hooks
PNR_TIMING = $(TOOLS_DIR)/timing.tcl

# Simulation: four-state, compiled and run in one call. Netlists run from X with the kit's
# cell models and no specify blocks.
SIM = poppy
SIM_FLAGS = sim
SIM_RUN = $(SIM) $(SIM_FLAGS)
SIM_NETLIST_FLAGS = -nospecify
SIM_TOP = --top
SIM_FILE_LIST = -f
SIM_INCLUDE = -I
SIM_DUMP = -vcd

# Equivalence: one job file per proof
EQUIV = eqcheck
EQUIV_FLAGS = --config
EQUIV_RUN = $(EQUIV) $(EQUIV_FLAGS)

# Versions, for the tool table of the tool notes
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions

# Simulator options used by the testbench targets and the power checks
SIM_SEED = --seed
SIM_RANDOM_START = --two-state=random:1 --two-state-module ddc
SIM_ACTIVITY = --activity
SIM_ACTIVITY_SCOPE = --activity-scope

include $(TOOLS_DIR)/equiv.mk
