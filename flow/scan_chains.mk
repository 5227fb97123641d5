# Scan chains for pattern generation: a DEF SCANCHAINS section and a table, traced from the
# final netlist and read back by the router into the final layout

FLOW_BUILD_DIR ?= build/flow/ddc
FLOW_BLOCK_DIR ?= flow/ddc
VIEWS_DIR ?= build/views
FINAL_NETLIST ?= $(FLOW_BUILD_DIR)/7_eco.v
FINAL_DEF ?= $(FLOW_BUILD_DIR)/7_eco.def
SCAN_CHAINS ?= $(FLOW_BUILD_DIR)/scan_chains.rpt
CHECK_PYTHON ?= python3

SCAN_VIEW_DEF = $(VIEWS_DIR)/ddc_scan.def
SCAN_VIEW_TABLE = $(VIEWS_DIR)/ddc_scan_chains.txt
SCAN_TRACE = flow/lib/scan_chains.py
SCAN_TRACE_DIR ?= build/dft/scan_chains
SCAN_BREAK_CASE ?= tests/cases/scan_chain_break.txt
SCAN_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

# $(call scan_trace,NETLIST,DEF,TABLE) traces the chains of NETLIST against the stitch report
scan_trace = $(CHECK_PYTHON) $(SCAN_TRACE) trace --netlist $(1) --lef $(SCAN_LEFS) --layout $(FINAL_DEF) \
	--chains $(SCAN_CHAINS) --def $(2) --table $(3)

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

# A damaged copy of the netlist must fail with each fault that the test case makes
scan_break_faults = '^scan_chains: chain 3: stops after 799 flops' \
	'^scan_chains: chain 5: [0-9]* flops, the chain report says' \
	'^scan_chains: chain 1: mixes clocks'

scan-chains-bad: $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(SCAN_TRACE)
	$(CHECK_PYTHON) $(SCAN_TRACE) damage --netlist $(FINAL_NETLIST) --lef $(SCAN_LEFS) \
	    --case $(SCAN_BREAK_CASE) --out $(SCAN_TRACE_DIR)/bad/netlist.v
	@if $(call scan_trace,$(SCAN_TRACE_DIR)/bad/netlist.v,$(SCAN_TRACE_DIR)/bad/ddc_scan.def,$(SCAN_TRACE_DIR)/bad/ddc_scan_chains.txt) \
	        > $(SCAN_TRACE_DIR)/bad/trace.log 2>&1; then \
	    cat $(SCAN_TRACE_DIR)/bad/trace.log; echo "the damaged netlist passed"; exit 1; \
	fi
	@cat $(SCAN_TRACE_DIR)/bad/trace.log
	@for fault in $(scan_break_faults); do \
	    grep -q "$$fault" $(SCAN_TRACE_DIR)/bad/trace.log || { echo "the trace failed, but not with: $$fault"; exit 1; }; \
	done
	@echo "the trace failed on the damaged netlist, as it must"

.PHONY: scan-chains scan-chains-bad
