# Project checks beside sign-off: scan shift, reset unknowns, Vt mix and power ratios.
# The simulator and router command lines come from tools/tools.mk.

FLOW_BUILD_DIR ?= build/flow/ddc
FINAL_NETLIST ?= $(FLOW_BUILD_DIR)/7_eco.v
FINAL_DEF ?= $(FLOW_BUILD_DIR)/7_eco.def
FINAL_SPEF ?= $(FLOW_BUILD_DIR)/7_eco.spef
SCAN_CHAINS ?= $(FLOW_BUILD_DIR)/scan_chains.rpt
SPARES ?= $(basename $(FINAL_NETLIST))_spares.txt

DFT_DIR ?= $(BUILD)/dft
DFT_TIMEOUT ?= 1800
POWER_TIMEOUT ?= 7200
POWER_SDC ?= constraints/ddc_func.sdc
# clk_dsp period of a grade in ns, from its design file; $(call grade_period_ns,FILE)
grade_period_ns = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
# The power runs take the period of the grade that they stand for: the bench's clock and the
# constraints that give the clock pins their frequency.
POWER_PERIOD_NS ?= $(call grade_period_ns,design.json)
POWER_RESULTS ?= $(DFT_DIR)/power_ratio.txt
# The four-state reset run is the layout's and runs once, at the faster grade's clock
RESET_X_PERIOD_NS ?= $(call grade_period_ns,design_fast.json)

CHECK_PYTHON ?= python3
# The design's SRAM macro, whose simulation model stands in tb/cells
CHECK_SRAM ?= fakeram_256x64
POWER_BENCH ?= tb/ddc_tb.sv
SCAN_SPREAD ?= 1

# Tool variables that these checks need
dft_need = $(foreach name,$(1),$(if $(strip $($(name))),,$(error $(name) is not set; tools/tools.mk must define it)))
dft_sim_tools = $(call dft_need,SIM_RUN SIM_NETLIST_FLAGS SIM_TOP SIM_FILE_LIST)

# $(call dft_sim,TOP,FILE_LIST,LOG) simulates a netlist from an unknown start
dft_sim = timeout $(DFT_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(SIM_TOP) $(1) $(SIM_FILE_LIST) $(2) \
	> $(3) 2>&1 || { tail -n 20 $(3); echo "simulation failed or timed out, see $(3)"; exit 1; }

# $(call dft_expect_failure,COMMAND,LOG,PATTERN) passes only if COMMAND fails with PATTERN in its output
dft_expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "the damaged netlist passed"; exit 1; fi; \
	cat $(2); grep -q '$(3)' $(2) || { echo "the failure is not the expected one: $(3)"; exit 1; }

# Scan shift through every chain. The free spare flops of the layout's spare table are on no
# chain, and are left out of the expected lengths.
scan-shift: $(FINAL_NETLIST)
	$(dft_sim_tools)
	$(CHECK_PYTHON) signoff/scan_shift.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/scan_shift \
		$(if $(SPARES),--spares $(SPARES))
	$(call dft_sim,scan_shift_bench,$(DFT_DIR)/scan_shift/files.f,$(DFT_DIR)/scan_shift/sim.log)
	$(CHECK_PYTHON) signoff/scan_shift.py check --out $(DFT_DIR)/scan_shift \
		--log $(DFT_DIR)/scan_shift/sim.log $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --spread $(SCAN_SPREAD)

# The same on a copy with one flop bypassed, on one with a flop left out of its chain, which is
# no spare, and on one with a clock gate's test enable tied low. All three must fail.
scan-shift-bad: $(FINAL_NETLIST)
	$(dft_sim_tools)
	$(CHECK_PYTHON) signoff/scan_shift.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/scan_shift_bad \
		--case tests/cases/scan_chain_skip.txt $(if $(SPARES),--spares $(SPARES))
	$(call dft_sim,scan_shift_bench,$(DFT_DIR)/scan_shift_bad/files.f,$(DFT_DIR)/scan_shift_bad/sim.log)
	$(call dft_expect_failure,$(CHECK_PYTHON) signoff/scan_shift.py check --out $(DFT_DIR)/scan_shift_bad \
		--log $(DFT_DIR)/scan_shift_bad/sim.log $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --spread $(SCAN_SPREAD),$(DFT_DIR)/scan_shift_bad/check.log,^scan_shift: clk_dsp chains hold)
	$(CHECK_PYTHON) signoff/scan_shift.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/scan_shift_unstitched \
		--case tests/cases/scan_chain_unstitched.txt $(if $(SPARES),--spares $(SPARES))
	$(call dft_sim,scan_shift_bench,$(DFT_DIR)/scan_shift_unstitched/files.f,$(DFT_DIR)/scan_shift_unstitched/sim.log)
	$(call dft_expect_failure,$(CHECK_PYTHON) signoff/scan_shift.py check --out $(DFT_DIR)/scan_shift_unstitched \
		--log $(DFT_DIR)/scan_shift_unstitched/sim.log $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --spread $(SCAN_SPREAD),$(DFT_DIR)/scan_shift_unstitched/check.log,^scan_shift: clk_dsp chains hold)
	$(CHECK_PYTHON) signoff/scan_shift.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/scan_shift_gate_closed \
		--case tests/cases/scan_gate_test_enable_low.txt $(if $(SPARES),--spares $(SPARES))
	$(call dft_sim,scan_shift_bench,$(DFT_DIR)/scan_shift_gate_closed/files.f,$(DFT_DIR)/scan_shift_gate_closed/sim.log)
	$(call dft_expect_failure,$(CHECK_PYTHON) signoff/scan_shift.py check --out $(DFT_DIR)/scan_shift_gate_closed \
		--log $(DFT_DIR)/scan_shift_gate_closed/sim.log $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --spread $(SCAN_SPREAD),$(DFT_DIR)/scan_shift_gate_closed/check.log,^scan_shift: chain [0-9]*: scan_out\[[0-9]*\] never follows)

# Control outputs known after reset, from an unknown start
reset-x: $(FINAL_NETLIST)
	$(dft_sim_tools)
	$(CHECK_PYTHON) signoff/reset_x.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/reset_x \
		--period-ns $(RESET_X_PERIOD_NS)
	$(call dft_sim,reset_x_bench,$(DFT_DIR)/reset_x/files.f,$(DFT_DIR)/reset_x/sim.log)
	$(CHECK_PYTHON) signoff/reset_x.py check --out $(DFT_DIR)/reset_x --log $(DFT_DIR)/reset_x/sim.log

# The same with the clk_dsp reset pin cut off, which must fail
reset-x-bad: $(FINAL_NETLIST)
	$(dft_sim_tools)
	$(CHECK_PYTHON) signoff/reset_x.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --out $(DFT_DIR)/reset_x_bad \
		--case tests/cases/reset_dsp_tied_off.txt --period-ns $(RESET_X_PERIOD_NS)
	$(call dft_sim,reset_x_bench,$(DFT_DIR)/reset_x_bad/files.f,$(DFT_DIR)/reset_x_bad/sim.log)
	$(call dft_expect_failure,$(CHECK_PYTHON) signoff/reset_x.py check --out $(DFT_DIR)/reset_x_bad \
		--log $(DFT_DIR)/reset_x_bad/sim.log,$(DFT_DIR)/reset_x_bad/check.log,^reset_x: m_axis_tvalid unknown)

# SLVT share of the final layout
vt-mix: $(FINAL_DEF)
	$(CHECK_PYTHON) signoff/vt_mix.py $(FINAL_DEF) --sram $(CHECK_SRAM) --results $(DFT_DIR)/vt_mix.txt

# Power of the idle and partial runs against the workload, on the final netlist. The
# activity files come from the simulator's command line, not from the testbench. A run that
# finishes with failed checks still gives its activity, and the ratio check then fails on it.
POWER_DIR := $(DFT_DIR)/power
power_runs := workload idle partial

$(POWER_DIR)/files.f: $(FINAL_NETLIST) $(wildcard signoff/*.py) tb/cells/$(CHECK_SRAM).v $(POWER_BENCH)
	$(CHECK_PYTHON) signoff/power_ratio.py prepare --netlist $(FINAL_NETLIST) --sram $(CHECK_SRAM) --bench $(POWER_BENCH) --out $(POWER_DIR)

$(POWER_DIR)/%.saif: $(POWER_DIR)/files.f $(wildcard tb/*.sv tb/*.svh)
	$(dft_sim_tools)
	$(call dft_need,SIM_INCLUDE SIM_ACTIVITY SIM_ACTIVITY_SCOPE)
	timeout $(POWER_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(SIM_TOP) ddc_tb $(SIM_FILE_LIST) $< \
		$(SIM_INCLUDE) tb +test=$* +period_ns=$(POWER_PERIOD_NS) $(SIM_ACTIVITY) $@.part $(SIM_ACTIVITY_SCOPE) ddc_tb.dut \
		> $(POWER_DIR)/$*.sim.log 2>&1; \
		grep -qxE 'BENCH (PASS|FAIL)' $(POWER_DIR)/$*.sim.log && test -s $@.part \
		|| { tail -n 20 $(POWER_DIR)/$*.sim.log; echo "the $* run did not finish"; exit 1; }
	mv $@.part $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(FINAL_DEF) $(FINAL_SPEF) $(POWER_SDC) signoff/power_report.tcl \
        signoff/power_setup.tcl
	$(call dft_need,PNR_RUN)
	POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$< \
		POWER_SCOPE=ddc_tb/dut POWER_REPORT=$@.part timeout $(POWER_TIMEOUT) \
		$(PNR_RUN) signoff/power_report.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/$*.power.log; exit 1; }
	mv $@.part $@

power-ratio: $(foreach run,$(power_runs),$(POWER_DIR)/$(run).power)
	$(CHECK_PYTHON) signoff/power_ratio.py check --out $(POWER_DIR) --results $(POWER_RESULTS) \
		--netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF)

# The same at the 1.2288 GHz grade's clock and constraints, in a folder of its own. The locked
# bench drives the link valid on 49,152 of 53,125 cycles at either clock, so at 813.8 ps its full
# load lies above the 983.04 MS/s link and the ratios are lower bounds.
power-ratio-fast:
	$(MAKE) --no-print-directory power-ratio POWER_DIR=$(DFT_DIR)/power_fast \
		POWER_SDC=constraints/ddc_fast_func.sdc POWER_PERIOD_NS=$(call grade_period_ns,design_fast.json) \
		POWER_RESULTS=$(DFT_DIR)/power_ratio_fast.txt

# Full-load power by group and by unit, on the same layout and activity as power-ratio
power-breakdown: $(POWER_DIR)/workload.saif $(FINAL_DEF) $(FINAL_SPEF) $(POWER_SDC) flow/lib/power_breakdown.tcl \
        signoff/power_setup.tcl
	$(call dft_need,PNR_RUN)
	POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$< \
		POWER_SCOPE=ddc_tb/dut POWER_BREAKDOWN=$(POWER_DIR)/workload.breakdown timeout $(POWER_TIMEOUT) \
		$(PNR_RUN) flow/lib/power_breakdown.tcl > $(POWER_DIR)/workload.breakdown.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/workload.breakdown.log; exit 1; }
	cat $(POWER_DIR)/workload.breakdown

# Clock edges that reach each register group against the cycles in which its value changes,
# with the group's clock pin and leaf tree power, on the same layout and activity
clock-activity: $(POWER_DIR)/workload.saif $(FINAL_DEF) $(FINAL_SPEF) $(POWER_SDC) flow/lib/clock_activity.tcl \
        signoff/power_setup.tcl
	$(call dft_need,PNR_RUN)
	POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$< \
		POWER_SCOPE=ddc_tb/dut CLOCK_ACTIVITY=$(POWER_DIR)/workload.clock_activity timeout $(POWER_TIMEOUT) \
		$(PNR_RUN) flow/lib/clock_activity.tcl > $(POWER_DIR)/workload.clock_activity.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/workload.clock_activity.log; exit 1; }

.SECONDARY: $(foreach run,$(power_runs),$(POWER_DIR)/$(run).saif)

dft-checks: scan-shift scan-shift-bad reset-x reset-x-bad vt-mix power-ratio power-ratio-fast

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad vt-mix power-ratio power-ratio-fast power-breakdown \
        clock-activity dft-checks
