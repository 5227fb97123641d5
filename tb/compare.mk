# Port comparison of the wide-memory derivative against the base design, run from the project's root

COMPARE_MAKEFILE := $(firstword $(MAKEFILE_LIST))
BUILD ?= build
COMPARE_DIR = $(BUILD)/compare
COMPARE_PYTHON ?= python3
COMPARE_JOBS ?= 6
COMPARE_TIMEOUT ?= 900
COMPARE_SEED = 1
COMPARE_PERIOD_NS = 0.941
COMPARE_RUNS = vectors workload throttle idle partial datapath release slot_limits enable registers resets saturation

# File lists. The derivative's is the base design's with its own SRAM wrapper and slot buffer.
# The hazard probe names signals that only the derivative's slot buffer has.
compare_base_rtl = $(shell $(COMPARE_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
compare_wide_rtl = $(patsubst rtl/ddc_sram.sv,rtl/wide/ddc_sram.sv,\
	$(patsubst rtl/ddc_slot_buffer.sv,$(1),$(compare_base_rtl)))
COMPARE_BASE_FILES = $(compare_base_rtl) tb/cells/ICGx2_ASAP7_75t_L.v tb/cells/fakeram_256x64.v tb/ddc_port_trace.sv
COMPARE_WIDE_FILES = $(call compare_wide_rtl,rtl/wide/ddc_slot_buffer.sv) tb/cells/ICGx2_ASAP7_75t_L.v \
	tb/cells/fakeram_256x128.v tb/ddc_port_trace.sv tb/ddc_slot_hazards.sv
COMPARE_BAD_FILES = $(call compare_wide_rtl,$(COMPARE_DIR)/bad/ddc_slot_buffer.sv) tb/cells/ICGx2_ASAP7_75t_L.v \
	tb/cells/fakeram_256x128.v tb/ddc_port_trace.sv tb/ddc_slot_hazards.sv
COMPARE_BAD_PATCH = tests/cases/port_compare_write_rule.patch

compare_need = $(foreach name,SIM_RUN SIM_FILE_LIST SIM_TOP SIM_SEED,$(if $(strip $($(name))),,\
	$(error $(name) is not set; tools/tools.mk must define it)))

# $(call compare_list,FILES,LIST) writes a file list, and fails on a file that is not there
compare_list = mkdir -p $(dir $(2)) && ls $(1) > /dev/null && printf '%s\n' $(1) > $(2)

# $(call compare_sim,SIDE,RUN) runs one bench run on one side's file list, with the same plusargs
# and seed on every side. The exit status and the wall time go to RUN.status, so that the
# comparison can tell a failed run from a difference.
compare_bench = $(if $(filter cases,$(2)),tb/ddc_port_cases.sv $(SIM_TOP) ddc_port_cases,\
	tb/ddc_tb.sv $(SIM_TOP) ddc_tb +test=$(2))
compare_sim = $(compare_need) echo "simulating $(1)/$(2)"; \
	mkdir -p $(COMPARE_DIR)/$(1) && rm -f $(COMPARE_DIR)/$(1)/$(2).* && start=$$(date +%s%N); \
	timeout $(COMPARE_TIMEOUT) $(SIM_RUN) $(SIM_FILE_LIST) $(COMPARE_DIR)/$(1).f $(call compare_bench,$(1),$(2)) \
		$(SIM_SEED) $(COMPARE_SEED) +seed=$(COMPARE_SEED) +period_ns=$(COMPARE_PERIOD_NS) \
		+port_trace=$(COMPARE_DIR)/$(1)/$(2).trace +slot_hazards=$(COMPARE_DIR)/$(1)/$(2).hazards \
		> $(COMPARE_DIR)/$(1)/$(2).log 2>&1; \
	status=$$?; \
	echo "exit $$status ms $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(COMPARE_DIR)/$(1)/$(2).status

compare_pass_line = $(if $(filter cases,$(1)),CASES PASS,BENCH PASS)

# Lists and runs are made again on every call.
$(COMPARE_DIR)/base.f: compare-always
	@$(call compare_list,$(COMPARE_BASE_FILES),$@)

$(COMPARE_DIR)/wide.f: compare-always
	@$(call compare_list,$(COMPARE_WIDE_FILES),$@)

$(COMPARE_DIR)/base/%.status: $(COMPARE_DIR)/base.f
	@$(call compare_sim,base,$*)

$(COMPARE_DIR)/wide/%.status: $(COMPARE_DIR)/wide.f
	@$(call compare_sim,wide,$*)

# Only the directed cases are held to the hazard counts.
$(COMPARE_DIR)/%.result: $(COMPARE_DIR)/base/%.status $(COMPARE_DIR)/wide/%.status
	@$(COMPARE_PYTHON) tb/port_compare.py compare --name $* --base $(COMPARE_DIR)/base/$* \
		--other $(COMPARE_DIR)/wide/$* --pass-line '$(call compare_pass_line,$*)' \
		$(if $(filter cases,$*),--hazards $(COMPARE_DIR)/wide/cases.hazards) --result $@

# $(call compare_results,RUN...) compares runs in parallel, then tables them; it fails on any
# run that differs, fails or has no result.
compare_results = rm -f $(foreach run,$(1),$(COMPARE_DIR)/$(run).result); \
	$(MAKE) -f $(COMPARE_MAKEFILE) --no-print-directory -k -j$(COMPARE_JOBS) \
		$(foreach run,$(1),$(COMPARE_DIR)/$(run).result); \
	$(COMPARE_PYTHON) tb/port_compare.py summary --dir $(COMPARE_DIR) $(1)

port-compare:
	@$(call compare_results,$(COMPARE_RUNS) cases)

port-compare-cases:
	@$(call compare_results,cases)

# The damaged twin: the derivative's slot buffer with its write rule broken. It passes only if the
# directed cases find a difference at a port. The patch is given the copy's real path, since it
# will not write through a linked build folder.
port-compare-bad:
	mkdir -p $(COMPARE_DIR)/bad
	rm -f $(COMPARE_DIR)/bad/ddc_slot_buffer.sv*
	cp rtl/wide/ddc_slot_buffer.sv $(COMPARE_DIR)/bad/ddc_slot_buffer.sv
	patch -s $$(realpath $(COMPARE_DIR)/bad/ddc_slot_buffer.sv) $(COMPARE_BAD_PATCH)
	$(call compare_list,$(COMPARE_BAD_FILES),$(COMPARE_DIR)/bad.f)
	$(MAKE) -f $(COMPARE_MAKEFILE) --no-print-directory -j2 $(COMPARE_DIR)/base/cases.status \
		$(COMPARE_DIR)/bad/cases.status
	$(COMPARE_PYTHON) tb/port_compare.py compare --name cases --base $(COMPARE_DIR)/base/cases \
		--other $(COMPARE_DIR)/bad/cases --other-label damaged --pass-line 'CASES PASS' --expect-difference \
		--result $(COMPARE_DIR)/bad_cases.result

$(COMPARE_DIR)/bad/%.status: compare-always
	@$(call compare_sim,bad,$*)

compare-always:

# A failed comparison keeps its result file, which the table reads.
.PRECIOUS: $(COMPARE_DIR)/%.result
.SECONDARY: $(foreach side,base wide bad,$(foreach run,$(COMPARE_RUNS) cases,$(COMPARE_DIR)/$(side)/$(run).status))
.PHONY: port-compare port-compare-cases port-compare-bad compare-always
