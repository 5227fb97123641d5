# Scan chains for pattern generation: a DEF SCANCHAINS section and a table, traced from the
# final netlist and read back by the router into the final layout

FLOW_BUILD_DIR ?= build/flow/ddc
FLOW_BLOCK_DIR ?= flow/ddc
VIEWS_DIR ?= build/views
FINAL_NETLIST ?= $(FLOW_BUILD_DIR)/7_eco.v
FINAL_DEF ?= $(FLOW_BUILD_DIR)/7_eco.def
SCAN_CHAINS ?= $(FLOW_BUILD_DIR)/scan_chains.rpt
SPARES ?= $(basename $(FINAL_NETLIST))_spares.txt
CHECK_PYTHON ?= python3

SCAN_VIEW_DEF = $(VIEWS_DIR)/$(FLOW_BLOCK)_scan.def
SCAN_VIEW_TABLE = $(VIEWS_DIR)/$(FLOW_BLOCK)_scan_chains.txt
SCAN_TRACE = flow/lib/scan_chains.py
SCAN_TRACE_DIR ?= $(BUILD)/dft/scan_chains
SCAN_BREAK_CASE ?= tests/cases/scan_chain_break.txt
SCAN_UNSTITCH_CASE ?= tests/cases/scan_chain_unstitched.txt
SCAN_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(SYNTH_SRAM).lef)

# $(call scan_trace,NETLIST,DEF,TABLE) traces the chains of NETLIST against the stitch report. The
# free spare flops of the layout's spare table are on no chain, and only they may be.
scan_trace = $(CHECK_PYTHON) $(SCAN_TRACE) trace --netlist $(1) --lef $(SCAN_LEFS) --layout $(FINAL_DEF) \
	--chains $(SCAN_CHAINS) $(if $(SPARES),--spares $(SPARES)) --sram $(SYNTH_SRAM) --def $(2) --table $(3)

$(SCAN_VIEW_DEF) $(SCAN_VIEW_TABLE) &: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(SCAN_TRACE) signoff/gatesim.py
	$(call scan_trace,$(FINAL_NETLIST),$(SCAN_VIEW_DEF),$(SCAN_VIEW_TABLE))

# The router reads the chains into the final layout and writes them out again, and both DEFs
# must list what the table lists.
scan-chains: private FLOW_THREADS = 4
scan-chains: $(SCAN_VIEW_DEF) $(SCAN_VIEW_TABLE)
	$(if $(strip $(PNR_RUN)),,$(error PNR_RUN is not set; tools/tools.mk must define it))
	@mkdir -p $(SCAN_TRACE_DIR)
	@rm -f $(SCAN_TRACE_DIR)/layout_scan.def
	FLOW_BLOCK_DIR=$(FLOW_BLOCK_DIR) FINAL_DEF=$(FINAL_DEF) SCAN_VIEW_DEF=$(SCAN_VIEW_DEF) \
	    SCAN_READBACK_DEF=$(SCAN_TRACE_DIR)/layout_scan.def \
	    $(PNR_RUN) flow/lib/read_scan_def.tcl > $(SCAN_TRACE_DIR)/read_scan_def.log 2>&1 \
	    || { tail -n 20 $(SCAN_TRACE_DIR)/read_scan_def.log; echo "the router cannot read $(SCAN_VIEW_DEF)"; exit 1; }
	$(CHECK_PYTHON) $(SCAN_TRACE) readback --def $(SCAN_VIEW_DEF) $(SCAN_TRACE_DIR)/layout_scan.def \
	    --table $(SCAN_VIEW_TABLE)

# Each damaged copy of the netlist must fail with every fault that its test case makes. The
# unstitched copy has one flop left out of its chain, which the spare table does not list.
scan_break_faults = '^scan_chains: chain 3: stops after 799 flops' \
	'^scan_chains: chain 5: [0-9]* flops, the chain report says' \
	'^scan_chains: chain 1: mixes clocks'
scan_unstitch_faults = '^scan_chains: 1 scan flops are on no chain' \
	'^scan_chains: chain 4: [0-9]* flops, the chain report says'

# $(call scan_expect_failure,NAME,CASE,FAULTS) damages a copy by CASE into NAME and traces it
define scan_expect_failure
	$(CHECK_PYTHON) $(SCAN_TRACE) damage --netlist $(FINAL_NETLIST) --lef $(SCAN_LEFS) \
	    --case $(2) $(if $(SPARES),--spares $(SPARES)) --out $(SCAN_TRACE_DIR)/$(1)/netlist.v
	@if $(call scan_trace,$(SCAN_TRACE_DIR)/$(1)/netlist.v,$(SCAN_TRACE_DIR)/$(1)/ddc_scan.def,$(SCAN_TRACE_DIR)/$(1)/ddc_scan_chains.txt) \
	        > $(SCAN_TRACE_DIR)/$(1)/trace.log 2>&1; then \
	    cat $(SCAN_TRACE_DIR)/$(1)/trace.log; echo "the damaged netlist passed"; exit 1; \
	fi
	@cat $(SCAN_TRACE_DIR)/$(1)/trace.log
	@for fault in $(3); do \
	    grep -q "$$fault" $(SCAN_TRACE_DIR)/$(1)/trace.log || { echo "the trace failed, but not with: $$fault"; exit 1; }; \
	done
	@echo "the trace failed on the $(1) netlist, as it must"
endef

scan-chains-bad: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(SCAN_TRACE)
	$(call scan_expect_failure,bad,$(SCAN_BREAK_CASE),$(scan_break_faults))
	$(call scan_expect_failure,unstitched,$(SCAN_UNSTITCH_CASE),$(scan_unstitch_faults))

.PHONY: scan-chains scan-chains-bad
