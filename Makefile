# Riverview DDC: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
BUILD := build
PYTHON_EXE ?= python3

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tb/compare.mk
include signoff/checks.mk
include flow/scan_chains.mk
include eco/eco.mk
include formal/rtl_equiv.mk

SIGNOFF_CONFIG = signoff/ddc.toml
# The 1.2288 GHz grade: the same layout, its own limits, design file and functional constraints
SIGNOFF_FAST_CONFIG = signoff/ddc_fast.toml

# Hand-off of the three designs: layout views and the power reports of idle, one-carrier and full load
all: layouts
	$(MAKE) -j4 power-ratio power-ratio-fast power-ratio-wide power-ratio-landscape

power-ratio-wide:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide power-ratio

power-ratio-landscape:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape power-ratio

# Checks run on every landing. Sign-off's bench, coverage and mutant checks take most of the
# time, building the testbench for each, so the layout checks run beside them.
ci:
	$(MAKE) -j6 ci-checks

ci-checks: model-check ci-signoff ci-signoff-fast flow-ci equiv-ci ci-early ci-early-fast grade-design-check \
        floorplan-check-test rtl-checks ci-signoff-wide ci-flow-wide ci-pin-table port-compare ci-signoff-landscape \
        ci-flow-landscape

model-check: vectors-check
	$(PYTHON_EXE) model/gen_sincos_table.py --check
	cd model && $(PYTHON_EXE) gen_halfband.py --check

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# The 1.2288 GHz grade's testbench runs at its own clock
ci-signoff-fast:
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_fast

ci-early: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff/early

ci-early-fast: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff/early_fast

# The wide-memory derivative: its testbench runs, coverage and mutants, and its flow through
# placement with the equivalence proof, the floorplan check's twin and the early sign-off, in a
# make of its own beside the base design's
WIDE_SIGNOFF_CONFIG = signoff/ddc_wide.toml

ci-signoff-wide:
	signoff run $(WIDE_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_wide

ci-flow-wide:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide flow-ci equiv-ci floorplan-check-test ci-early-block

ci-early-block: $(FLOW_BUILD)/3_place.def
	signoff run signoff/$(FLOW_BLOCK).toml --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff/early_$(FLOW_BLOCK)

# The landscape derivative: its lock and configuration (its RTL and bench are the base design's),
# and its flow through placement with the equivalence proof, the floorplan check and its twin,
# and the early sign-off
LANDSCAPE_SIGNOFF_CONFIG = signoff/ddc_landscape.toml

ci-signoff-landscape:
	signoff run $(LANDSCAPE_SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_landscape

# The pin table check reads the placed DEF, which the first make builds.
ci-flow-landscape:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape flow-ci equiv-ci floorplan-check-test ci-early-block
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape pin-table-check

# The derivative's pin table against the base design's placed pins
ci-pin-table: flow-ci
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide pin-table-check

# Each grade's design file is design.json with only clk_dsp's period changed. The check must
# fail on design.json read as the 1.2288 GHz grade's file.
grade-design-check:
	$(PYTHON_EXE) signoff/grade_design.py --period-ns 0.941 --out design.json --check
	$(PYTHON_EXE) signoff/grade_design.py --period-ns 0.8138 --out design_fast.json --check
	@if $(PYTHON_EXE) signoff/grade_design.py --period-ns 0.8138 --out design.json --check; then \
	    echo "the grade check passed design.json as the 1.2288 GHz grade's file"; exit 1; fi
	@echo "the grade check failed on design.json as the 1.2288 GHz grade's file, as it must"

# Full sign-off from a clean build: every stage and the closing timing ECO, the command, and the
# project's own checks on the layout. RECORD=1 renews runs/signoff.csv from the run. RELEASE=1
# applies the release bars, under which nothing may be open and the figures must match the
# committed record, so a release is a run of its own after the record has been committed.
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 compares with the committed record, so it cannot be given with RECORD=1)
endif
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# The three designs' layouts are built side by side. The views of each follow its ECO in a make
# of their own: under -j a views make that starts beside the ECO takes the final stage's layout
# and runs the stages that the ECO is running. The own checks run beside the sign-off command,
# since they are mostly single-threaded simulations.
signoff: layouts
	$(MAKE) -j6 signoff-runs own-checks own-checks-wide own-checks-landscape

layouts:
	$(MAKE) -j3 layout-base layout-wide layout-landscape

layout-base:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views

layout-wide:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide eco
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide views

layout-landscape:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape eco
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape views

# Both grades sign off the base design's one layout, then each derivative signs off its own, one
# run after the other.
signoff-runs:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc
	signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc_fast
	signoff run $(WIDE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc_wide
	signoff run $(LANDSCAPE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ddc_landscape

# Checks of a routed layout and their damaged twins, which an ECO's layout runs too, and the
# twins of the placement-stage checks, which only the release's own placed layout has. A
# derivative names its own list in its flow/BLOCK/block.mk.
LAYOUT_CHECKS ?= scan-shift reset-x vt-mix power-ratio power-ratio-fast scan-shift-bad reset-x-bad views-check-bad \
        scan-chains-bad
layout-checks: $(LAYOUT_CHECKS)

placement-checks: floorplan-check-test equiv-ci-bad

# This tree's RTL against release 1.4's, with its damaged twins. It reads only the RTL.
rtl-checks: rtl-equiv rtl-equiv-bad

own-checks: layout-checks placement-checks rtl-checks

# The derivative's layout and placement checks with their twins, its pin table, and its ports
# against the base design's
own-checks-wide:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_wide layout-checks placement-checks pin-table-check
	$(MAKE) --no-print-directory port-compare port-compare-bad

# The landscape derivative's layout and placement checks with their twins, the spare table's among
# them, and its pin table
own-checks-landscape:
	$(MAKE) --no-print-directory FLOW_BLOCK=ddc_landscape layout-checks placement-checks pin-table-check

.PHONY: all ci ci-checks model-check ci-signoff ci-signoff-fast ci-early ci-early-fast grade-design-check signoff signoff-runs layout-checks \
        ci-signoff-wide ci-flow-wide ci-early-block ci-pin-table layouts layout-base layout-wide own-checks-wide power-ratio-wide \
        placement-checks rtl-checks own-checks ci-signoff-landscape ci-flow-landscape layout-landscape own-checks-landscape \
        power-ratio-landscape
