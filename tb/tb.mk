# Testbench runs and the data path test vectors, included by the top Makefile
# after tools/tools.mk. Every target runs from the project's root.

TB_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TB_MAKEFILE := $(firstword $(MAKEFILE_LIST))
TB_TOP = ddc_tb
# The design's file list and SRAM model come from its design file: design.json for the base
# design, design_wide.json for the wide-memory derivative, each with its own build folder.
TB_DESIGN ?= design.json
TB_BUILD ?= build/tb$(patsubst design%.json,%,$(TB_DESIGN))
TB_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))')
TB_SRAM_MODELS = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(TB_DIR)/cells/" + m + ".v" for m in json.load(open("$(TB_DESIGN)"))["macros"]))')

# The runs that sign-off makes, by name; each is +test=NAME
TB_RUNS = vectors workload throttle idle partial datapath release slot_limits enable registers resets saturation
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 0.941

TB_SOURCES = $(TB_RTL) \
	$(TB_DIR)/cells/ICGx2_ASAP7_75t_L.v \
	$(TB_SRAM_MODELS) \
	$(TB_DIR)/ddc_tb.sv
TB_FILELIST = $(TB_BUILD)/ddc_tb.f
TB_PLUSARGS = +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

$(TB_FILELIST): $(TB_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(TB_SOURCES) > $@

# Simulator: one run, or every run
tb-sim: $(TB_FILELIST)
	$(SIM_RUN) $(SIM_FILE_LIST) $(TB_FILELIST) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) $(SEED) \
		$(TB_PLUSARGS) > $(TB_BUILD)/sim_$(TEST).log 2>&1; \
		tail -n 3 $(TB_BUILD)/sim_$(TEST).log; tail -n 1 $(TB_BUILD)/sim_$(TEST).log | grep -qx 'BENCH PASS'

tb-sim-all:
	@status=0; for run in $(TB_RUNS); do \
		$(MAKE) -f $(TB_MAKEFILE) --no-print-directory tb-sim TEST=$$run || status=1; \
	done; exit $$status

# Simulator from a random start state of the design
tb-sim-random: $(TB_FILELIST)
	$(SIM_RUN) $(SIM_FILE_LIST) $(TB_FILELIST) $(SIM_TOP) $(TB_TOP) $(SIM_SEED) $(SEED) \
		$(SIM_RANDOM_START) $(TB_PLUSARGS) > $(TB_BUILD)/sim_random_$(TEST).log 2>&1; \
		tail -n 3 $(TB_BUILD)/sim_random_$(TEST).log; tail -n 1 $(TB_BUILD)/sim_random_$(TEST).log | grep -qx 'BENCH PASS'

# Verilator, as sign-off builds the bench; the error limit keeps a failing
# run going so that its log lists every failed check.
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module $(TB_TOP)
TB_MODEL = $(TB_BUILD)/verilator/V$(TB_TOP)

$(TB_MODEL): $(TB_FILELIST) $(TB_SOURCES)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/verilator -f $(TB_FILELIST) > $(TB_BUILD)/verilator.log 2>&1 \
		|| (tail -n 40 $(TB_BUILD)/verilator.log; exit 1)

# Verilator's own closing lines start with "- " and are skipped.
tb-run: $(TB_MODEL)
	$(TB_MODEL) $(TB_PLUSARGS) +verilator+error+limit+100 > $(TB_BUILD)/run_$(TEST).log 2>&1; \
		grep -v '^- ' $(TB_BUILD)/run_$(TEST).log | tail -n 3; \
		grep -v '^- ' $(TB_BUILD)/run_$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

tb-run-all: $(TB_MODEL)
	@status=0; for run in $(TB_RUNS); do \
		start=$$(date +%s%N); \
		$(MAKE) -f $(TB_MAKEFILE) --no-print-directory tb-run TEST=$$run > /dev/null 2>&1 && verdict=pass || { verdict=FAIL; status=1; }; \
		echo "$$run $$verdict $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; exit $$status

# Test vectors from the reference model
vectors:
	python3 model/gen_vectors.py

vectors-check:
	python3 model/gen_vectors.py --check

.PHONY: tb-sim tb-sim-all tb-sim-random tb-run tb-run-all vectors vectors-check
