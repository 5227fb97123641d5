# Equivalence of the last CI netlist with the RTL, included by tools/tools.mk

# Each design proves its own netlist in a folder of its own: build/equiv for the base design
EQUIV_DIR = $(BUILD)/equiv$(if $(filter-out ddc,$(FLOW_BLOCK)),_$(FLOW_BLOCK))
EQUIV_STAGE = 3_place
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 300
EQUIV_TIMEOUT_S = $(shell echo $$(( $(EQUIV_BUDGET_S) + 60 )))
EQUIV_JOB_TEMPLATE = $(TOOLS_DIR)/equiv_job.yaml.in
EQUIV_PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS)

# Design description
design_field = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
EQUIV_TOP = $(call design_field,d["top"])
EQUIV_RTL = $(call design_field,*d["files"])
EQUIV_CLOCKS = $(call design_field,*(clock["port"] for clock in d["clocks"]))

# Functional mode
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out

# Libraries
# Function only, so one corner serves. The netlist mixes all three Vts.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,L R SL, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(EQUIV_LIB_DIR)/$(SYNTH_SRAM).lib

# Job file lists and maps
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))
equiv_map = $(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1))))

# $(call equiv_prepare,NAME,DATABASE) writes the reference, the netlist and the job into
# $(EQUIV_DIR)/NAME. The tool refuses inputs in its working folder, so they go one folder below.
define equiv_prepare
	@rm -rf $(addprefix $(EQUIV_DIR)/$(1)/,in job.yaml run.log eqcheck.log report.json exit_code)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@NETLIST_DB=$(2) NETLIST_FILE=$(EQUIV_DIR)/$(1)/in/$(EQUIV_TOP).v NETLIST_DROP_PORTS='$(EQUIV_REMOVED_PORTS)' \
	    $(EQUIV_PNR_RUN) $(FLOW_LIB)/netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1; }
	@$(SYNTH) ref --top $(EQUIV_TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/$(1)/in/ref_findings.txt \
	    -o $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	@sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
	    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(call equiv_map,$(EQUIV_CONSTANTS))|" \
	    -e "s|@HINTS@|$$(cd -P $(SYNTH_DIR)/stages && pwd)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/$(1)/job.yaml
endef

# $(call equiv_run,NAME) runs the job in the real folder, since the tool refuses a path through
# a symbolic link, and keeps its exit code. Only exit 0 is a proof. Exit 1 is a difference and 2
# is no answer.
define equiv_run
	@echo "equivalence: $(1) netlist against the RTL"
	@cd -P $(EQUIV_DIR)/$(1) && start=$$(date +%s) \
	    && { timeout $(EQUIV_TIMEOUT_S) $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_code; } \
	    && echo "equivalence: $(1) took $$(( $$(date +%s) - start )) s, exit $$(cat exit_code)"
	@if grep -q 'Verdict:' $(EQUIV_DIR)/$(1)/run.log; then \
	    grep -h 'Verdict:\|diagnosis:\|Found difference' $(EQUIV_DIR)/$(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	else \
	    tail -n 5 $(EQUIV_DIR)/$(1)/run.log; \
	fi
endef

equiv-ci: place
	$(call equiv_prepare,ci,$(FLOW_BUILD)/$(EQUIV_STAGE).odb)
	$(call equiv_run,ci)
	@test "$$(cat $(EQUIV_DIR)/ci/exit_code)" = 0

# The same proof on a copy with one gate changed must find a difference (exit 1).
equiv-ci-bad: place
	@mkdir -p $(EQUIV_DIR)/bad
	@CASE_STAGE=$(EQUIV_STAGE) CASE_DB=$(EQUIV_DIR)/bad/gate_swap.odb \
	    $(EQUIV_PNR_RUN) tests/cases/equiv_gate_swap.tcl > $(EQUIV_DIR)/bad/case.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/bad/case.log; exit 1; }
	@grep '^equiv_gate_swap:' $(EQUIV_DIR)/bad/case.log
	$(call equiv_prepare,bad,$(EQUIV_DIR)/bad/gate_swap.odb)
	$(call equiv_run,bad)
	@if [ "$$(cat $(EQUIV_DIR)/bad/exit_code)" != 1 ]; then \
	    echo "equivalence: the changed netlist did not fail with a difference"; exit 1; \
	fi
	@echo "equivalence: the changed netlist failed, as it must"

# The same proof and its twin on the final layout's netlist, in a folder of their own
equiv-final:
	@$(MAKE) --no-print-directory equiv-ci EQUIV_STAGE=$(VIEW_STAGE) EQUIV_DIR=$(EQUIV_DIR)_final

equiv-final-bad:
	@$(MAKE) --no-print-directory equiv-ci-bad EQUIV_STAGE=$(VIEW_STAGE) EQUIV_DIR=$(EQUIV_DIR)_final

.PHONY: equiv-ci equiv-ci-bad equiv-final equiv-final-bad
