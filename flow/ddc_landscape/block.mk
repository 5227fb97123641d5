# ddc_landscape: the base design in a landscape slot, built and signed off at 941 ps only

# Synthesis
# The base design's file list, built against 941 ps into a folder of its own, because the base
# design's netlist is built against the faster grade's clock.
DESIGN_FILE = design.json
SYNTH_DIR = $(BUILD)/synth_landscape
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no file list in $(DESIGN_FILE))
endif

# Constraints
# Only the files that the 941 ps flow and the views read
SDC_FILES = $(addprefix constraints/,ddc_landscape_flow.sdc ddc_clocks.sdc ddc_boundary.sdc ddc_ports.sdc \
    ddc_func.sdc ddc_func_common.sdc ddc_shift.sdc ddc_views.sdc ddc_views_common.sdc)
SYNTH_SDC = constraints/ddc_landscape_flow.sdc
FLOW_SDC = constraints/ddc_landscape_flow.sdc

# Block scripts that stand on the base design's
BLOCK_SETUP += flow/ddc/setup.tcl
BLOCK_CLOCK += flow/ddc/clock.tcl
BLOCK_ECO += flow/ddc/eco.tcl

# Own checks
# In folders of their own, at the one clock
DFT_DIR = $(BUILD)/dft/$(FLOW_BLOCK)
SCAN_TRACE_DIR = $(BUILD)/dft/$(FLOW_BLOCK)/scan_chains
POWER_PERIOD_NS = $(call grade_period_ns,$(DESIGN_FILE))
RESET_X_PERIOD_NS = $(call grade_period_ns,$(DESIGN_FILE))
LAYOUT_CHECKS = scan-shift reset-x vt-mix power-ratio scan-shift-bad reset-x-bad views-check-bad scan-chains-bad \
    spare-check spare-check-bad equiv-final equiv-final-bad

# Views
# One grade, 1.0625 GHz, timed from the base design's views constraints, under the derivative's
# name
VIEW_GRADES = plain
VIEW_MODES = func shift
VIEW_DESIGN_plain = design.json
VIEWS_STAMP = $(VIEWS_DIR)/$(FLOW_BLOCK)_views.md5
VIEWS_CHECK_REPORT = $(VIEWS_DIR)/$(FLOW_BLOCK)_views_check
VIEW_COPY = $(PYTHON_EXE) $(FLOW_LIB)/rename_view.py --top $(DESIGN_TOP) --name $(FLOW_BLOCK)
VIEW_INPUTS = $(FLOW_LIB)/rename_view.py

# Checks
FLOW_TESTS = $(BUILD)/tests/$(FLOW_BLOCK)

# Pin table
# The integration notes' table of the derivative's pins, written from its final layout. The pins
# are fixed from the floorplan on, so the check holds the committed table to the final layout,
# or to the placed layout where there is no final one (as in CI).
PIN_TABLE = doc/ddc_landscape_pins.rst
PIN_TABLE_DEF = $(FLOW_BUILD)/7_eco.def
PIN_TABLE_CHECK_DEF = $(firstword $(wildcard $(PIN_TABLE_DEF)) $(FLOW_BUILD)/3_place.def)

pin-table:
	$(PYTHON_EXE) $(FLOW_LIB)/pin_table.py $(PIN_TABLE_DEF) --rst --out $(PIN_TABLE)

pin-table-check:
	$(PYTHON_EXE) $(FLOW_LIB)/pin_table.py $(PIN_TABLE_CHECK_DEF) --rst --check $(PIN_TABLE)

.PHONY: pin-table pin-table-check
