# ddc_wide: the DDC with one fakeram_256x128 per carrier, built and signed off at 941 ps only

# Synthesis
# The top module stays ddc, so the netlist goes to a folder of its own.
DESIGN_FILE = design_wide.json
SYNTH_DIR = $(BUILD)/synth_wide
SYNTH_SRAM = fakeram_256x128
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no file list in $(DESIGN_FILE))
endif

# Constraints
# Only the files that the 941 ps flow and the derivative's views read
SDC_FILES = $(addprefix constraints/,ddc_wide_flow.sdc ddc_clocks.sdc ddc_boundary.sdc ddc_ports.sdc \
    ddc_func.sdc ddc_func_common.sdc ddc_shift.sdc ddc_views.sdc ddc_views_common.sdc)
SYNTH_SDC = constraints/ddc_wide_flow.sdc
FLOW_SDC = constraints/ddc_wide_flow.sdc

# Block scripts that stand on the base design's
BLOCK_SETUP += flow/ddc/setup.tcl
BLOCK_FLOORPLAN += $(FLOW_BLOCK_DIR)/pin_table.tcl $(FLOW_BLOCK_DIR)/pins.tsv
BLOCK_CLOCK += flow/ddc/clock.tcl
BLOCK_ECO += flow/ddc/eco.tcl

# Own checks
# In folders of their own, on the derivative's SRAM model, at its one clock
DFT_DIR = $(BUILD)/dft/$(FLOW_BLOCK)
SCAN_TRACE_DIR = $(BUILD)/dft/$(FLOW_BLOCK)/scan_chains
CHECK_SRAM = $(SYNTH_SRAM)
POWER_PERIOD_NS = $(call grade_period_ns,$(DESIGN_FILE))
RESET_X_PERIOD_NS = $(call grade_period_ns,$(DESIGN_FILE))
# One grade, so one power run; the LEF comparison holds the views to the base design's
LAYOUT_CHECKS = scan-shift reset-x vt-mix power-ratio scan-shift-bad reset-x-bad views-check-bad scan-chains-bad \
    lef-compare lef-compare-bad

# Views
# One grade, 1.0625 GHz, timed from the base design's views constraints. The views take the
# derivative's name, which the scripts give the LEF, Liberty, netlist and mode files, and the
# copy below the GDS and SPEF.
VIEW_GRADES = plain
VIEW_MODES = func shift
VIEW_DESIGN_plain = design_wide.json
VIEWS_STAMP = $(VIEWS_DIR)/$(FLOW_BLOCK)_views.md5
VIEWS_CHECK_REPORT = $(VIEWS_DIR)/$(FLOW_BLOCK)_views_check
VIEW_COPY = $(PYTHON_EXE) $(FLOW_LIB)/rename_view.py --top $(DESIGN_TOP) --name $(FLOW_BLOCK)
VIEW_INPUTS = $(FLOW_LIB)/rename_view.py

# Checks
FLOW_TESTS = $(BUILD)/tests/$(FLOW_BLOCK)

# Pin table
# The outline and pins come from the base design's final layout. The check holds the committed
# table to that layout, or to the base design's placed layout where it has not been routed (as
# in CI), and fails when they differ or when neither is there.
PIN_TABLE = $(FLOW_BLOCK_DIR)/pins.tsv
PIN_TABLE_DEF = $(BUILD)/flow/$(DESIGN_TOP)/7_eco.def
PIN_TABLE_CHECK_DEF = $(firstword $(wildcard $(PIN_TABLE_DEF)) $(BUILD)/flow/$(DESIGN_TOP)/3_place.def)

pin-table:
	$(PYTHON_EXE) $(FLOW_LIB)/pin_table.py $(PIN_TABLE_DEF) --out $(PIN_TABLE)

pin-table-check:
	$(PYTHON_EXE) $(FLOW_LIB)/pin_table.py $(PIN_TABLE_CHECK_DEF) --check $(PIN_TABLE)

.PHONY: pin-table pin-table-check

# LEF comparison
# The derivative takes the base design's place on a chip, so its abstract must have the same
# outline, pins and supply pins. Only the macro's name and its OBS may differ. Both read the views
# as they stand and rebuild nothing.
LEF_COMPARE_BASE = $(VIEWS_DIR)/$(DESIGN_TOP).lef
LEF_COMPARE_VIEW = $(VIEWS_DIR)/$(FLOW_BLOCK).lef
LEF_COMPARE_BAD_DIR = $(DFT_DIR)/lef_compare_bad

lef-compare:
	$(PYTHON_EXE) $(FLOW_LIB)/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_VIEW) --report $(DFT_DIR)/lef_compare.txt

# The same on a copy of the derivative's LEF with frame_strobe moved by one track, which must fail
# on that pin alone
lef-compare-bad:
	@rm -rf $(LEF_COMPARE_BAD_DIR)
	$(PYTHON_EXE) tests/cases/lef_moved_pin.py --lef $(LEF_COMPARE_VIEW) --out $(LEF_COMPARE_BAD_DIR)/$(FLOW_BLOCK).lef
	@if $(PYTHON_EXE) $(FLOW_LIB)/compare_lef.py $(LEF_COMPARE_BASE) $(LEF_COMPARE_BAD_DIR)/$(FLOW_BLOCK).lef \
	        --report $(LEF_COMPARE_BAD_DIR)/lef_compare.txt > $(LEF_COMPARE_BAD_DIR)/compare.log 2>&1; then \
	    cat $(LEF_COMPARE_BAD_DIR)/compare.log; echo "the LEF comparison passed a moved pin"; exit 1; \
	fi
	@cat $(LEF_COMPARE_BAD_DIR)/compare.log
	@grep -q '^lef_compare: difference: pin frame_strobe: shapes differ' $(LEF_COMPARE_BAD_DIR)/compare.log \
	    && grep -q '^lef_compare: result: FAIL, 1 difference$$' $(LEF_COMPARE_BAD_DIR)/compare.log \
	    || { echo "the LEF comparison failed, but not on frame_strobe alone"; exit 1; }
	@echo "the LEF comparison failed on the moved frame_strobe, as it must"

.PHONY: lef-compare lef-compare-bad
