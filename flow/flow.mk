# Synthesis and layout stages of the DDC, after tools/tools.mk

FLOW_BLOCK ?= ddc
export FLOW_BLOCK
PYTHON_EXE ?= python3
export PYTHON_EXE
NUM_CARRIERS ?= 4
BUILD ?= build

FLOW_BUILD = $(BUILD)/flow/$(FLOW_BLOCK)
FLOW_LIB = flow/lib
FLOW_BLOCK_DIR = flow/$(FLOW_BLOCK)

# Base design
# A derivative keeps the top module and sets what differs in flow/BLOCK/block.mk. Constraints
# named after a derivative are its own and stay out of the base stamps.
DESIGN_TOP = ddc
DESIGN_FILE = design.json
SYNTH_DIR = $(BUILD)/synth
SYNTH_SRAM = fakeram_256x64
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILES = $(filter-out constraints/ddc_wide_% constraints/ddc_landscape_%,$(sort $(wildcard constraints/*.sdc)))
SYNTH_SDC = constraints/ddc_flow.sdc
FLOW_SDC = constraints/ddc_flow.sdc
BLOCK_SETUP = $(FLOW_BLOCK_DIR)/setup.tcl
BLOCK_FLOORPLAN = $(FLOW_BLOCK_DIR)/floorplan.tcl
BLOCK_CLOCK = $(FLOW_BLOCK_DIR)/clock.tcl
BLOCK_ECO = $(FLOW_BLOCK_DIR)/eco.tcl
# Speed grades by their name part in the views: none for 1.0625 GHz, _fast for 1.2288 GHz. Each
# has Liberty at both corners from its own views constraints, and its functional SDC.
VIEW_GRADES = plain _fast
VIEW_MODES = func fast_func shift
VIEW_DESIGN_plain = design.json
VIEW_DESIGN__fast = design_fast.json
VIEWS_STAMP = $(VIEWS_DIR)/views.md5
VIEWS_CHECK_REPORT = $(VIEWS_DIR)/views_check
VIEW_COPY = cp
VIEW_INPUTS =
VIEW_EXTRAS = scan-chains
FLOW_TESTS = $(BUILD)/tests

ifneq ($(FLOW_BLOCK),$(DESIGN_TOP))
include $(FLOW_BLOCK_DIR)/block.mk
endif

NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP
export NUM_CARRIERS FLOW_THREADS
export SYNTH_DIR SYNTH_SRAM SYNTH_SDC
export RTL_FILES
export FLOW_SDC
export FLOW_BLOCK_DIR
export FLOW_BUILD_DIR = $(FLOW_BUILD)
export FLOW_NETLIST = $(NETLIST)
export FLOW_SCAN_REPLACE = $(FLOW_LIB)/scan_replace.tcl
export FLOW_SCAN_STITCH = $(FLOW_LIB)/scan_stitch.tcl

STAGE_COMMON = $(FLOW_LIB)/common.tcl $(FLOW_LIB)/spares.tcl $(BLOCK_SETUP) $(PNR_HOOKS) $(SDC_FILES)

.DELETE_ON_ERROR:
FORCE:

# Stamp of the prerequisites' checksums and of the command line given as argument. It is
# rewritten only when a sum differs, so a stage runs again on a change of content, not of date.
# Parallel sub-makes can write the same stamp at once, so each writes its own temporary file
# (named by the shell's process ID) and replaces the stamp in one rename.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { md5sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "changed: $@"; fi
endef

# Layout stage from its script in flow/lib, with the log kept beside the results
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "stage $(1)"
	@$(PNR_RUN) $(FLOW_LIB)/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# Synthesis
$(SYNTH_DIR)/inputs.md5: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_RUN) NUM_CARRIERS=$(NUM_CARRIERS) SYNTH_SRAM=$(SYNTH_SRAM))

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	@mkdir -p $(SYNTH_DIR)/stages
	@echo "synthesis"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(NETLIST)

# Floorplan, power grid and placement
$(FLOW_BUILD)/1_floorplan.md5: $(NETLIST) $(FLOW_LIB)/floorplan.tcl $(BLOCK_FLOORPLAN) \
        $(FLOW_SCAN_REPLACE) $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/1_floorplan.def &: $(FLOW_BUILD)/1_floorplan.md5
	$(call run_stage,floorplan)

$(FLOW_BUILD)/2_pdn.md5: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_LIB)/pdn.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/2_pdn.def &: $(FLOW_BUILD)/2_pdn.md5
	$(call run_stage,pdn)

$(FLOW_BUILD)/3_place.md5: $(FLOW_BUILD)/2_pdn.odb $(FLOW_LIB)/place.tcl $(FLOW_SCAN_STITCH) $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def &: $(FLOW_BUILD)/3_place.md5
	$(call run_stage,place)

# Clock tree, routing and the final layout
$(FLOW_BUILD)/4_cts.md5: $(FLOW_BUILD)/3_place.odb $(FLOW_LIB)/cts.tcl $(BLOCK_CLOCK) $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts.def &: $(FLOW_BUILD)/4_cts.md5
	$(call run_stage,cts)

$(FLOW_BUILD)/5_groute.md5: $(FLOW_BUILD)/4_cts.odb $(FLOW_LIB)/groute.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/5_groute.odb $(FLOW_BUILD)/5_groute.def &: $(FLOW_BUILD)/5_groute.md5
	$(call run_stage,groute)

$(FLOW_BUILD)/5_route.md5: $(FLOW_BUILD)/5_groute.odb $(FLOW_LIB)/route.tcl $(FLOW_LIB)/power_recovery.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.def &: $(FLOW_BUILD)/5_route.md5
	$(call run_stage,route)

$(FLOW_BUILD)/6_final.md5: $(FLOW_BUILD)/5_route.odb $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/merge_gds.py $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(PYTHON_EXE))
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds \
        $(FLOW_BUILD)/6_final.spef &: $(FLOW_BUILD)/6_final.md5
	$(call run_stage,finish)

# ECO on the final layout
$(FLOW_BUILD)/7_eco.md5: $(FLOW_BUILD)/6_final.odb $(FLOW_LIB)/eco.tcl $(BLOCK_ECO) \
        $(FLOW_LIB)/merge_gds.py $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(PYTHON_EXE))
$(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.def $(FLOW_BUILD)/7_eco.v $(FLOW_BUILD)/7_eco.gds \
        $(FLOW_BUILD)/7_eco.spef &: $(FLOW_BUILD)/7_eco.md5
	$(call run_stage,eco)

# Hand-off views
# They come from the ECO's layout once that stage has been run, and from the final stage until
# then. Naming the ECO's database as a prerequisite keeps it in step with the final stage. The
# views target chooses the stage in a make of its own, so that an ECO run earlier in the same
# call (make eco views) is seen.
VIEWS_DIR = $(BUILD)/views
VIEW_STAGE = $(if $(wildcard $(FLOW_BUILD)/7_eco.odb),7_eco,6_final)
VIEW_CORNERS = ss ff
export VIEWS_DIR VIEW_STAGE
view_grade = $(filter-out plain,$(1))
VIEW_LIBS = $(foreach grade,$(VIEW_GRADES),$(VIEW_CORNERS:%=$(call view_grade,$(grade))_%.lib))
VIEW_OUTPUTS = $(addprefix $(VIEWS_DIR)/$(FLOW_BLOCK),.gds .lef .v .spef $(VIEW_LIBS) $(VIEW_MODES:%=_%.sdc))
# clk_dsp period of each grade in ps, from its design file
VIEW_PERIOD_PS = $(shell $(PYTHON_EXE) -c 'import json; print(round(1000 * json.load(open("$(1)"))["clocks"][0]["period_ns"], 3))')

$(VIEWS_STAMP): $(FLOW_BUILD)/$(VIEW_STAGE).odb $(FLOW_BUILD)/$(VIEW_STAGE).gds $(FLOW_BUILD)/$(VIEW_STAGE).spef \
        $(FLOW_LIB)/model.tcl $(FLOW_LIB)/abstract.tcl $(FLOW_LIB)/modes.tcl $(VIEW_INPUTS) $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(VIEW_STAGE))
$(VIEW_OUTPUTS) &: $(VIEWS_STAMP)
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "views of $(VIEW_STAGE)"
	@$(VIEW_COPY) $(FLOW_BUILD)/$(VIEW_STAGE).gds $(VIEWS_DIR)/$(FLOW_BLOCK).gds
	@$(VIEW_COPY) $(FLOW_BUILD)/$(VIEW_STAGE).spef $(VIEWS_DIR)/$(FLOW_BLOCK).spef
	@cp $(FLOW_BUILD)/$(VIEW_STAGE)_spares.txt $(VIEWS_DIR)/$(FLOW_BLOCK)_spares.txt
	@$(PNR_RUN) $(FLOW_LIB)/abstract.tcl > $(FLOW_BUILD)/logs/abstract.log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/logs/abstract.log; exit 1; }
	@for grade in $(foreach grade,$(VIEW_GRADES),'$(call view_grade,$(grade))'); do for corner in $(VIEW_CORNERS); do \
	    VIEW_GRADE=$$grade VIEW_SDC=constraints/$(DESIGN_TOP)$${grade}_views.sdc VIEW_CORNER=$$corner \
	        $(PNR_RUN) $(FLOW_LIB)/model.tcl > $(FLOW_BUILD)/logs/model$${grade}_$$corner.log 2>&1 \
	        || { tail -n 30 $(FLOW_BUILD)/logs/model$${grade}_$$corner.log; exit 1; }; \
	done; done
	@for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(PNR_RUN) $(FLOW_LIB)/modes.tcl > $(FLOW_BUILD)/logs/modes_$$mode.log 2>&1 \
	        || { tail -n 30 $(FLOW_BUILD)/logs/modes_$$mode.log; exit 1; }; \
	done
	@ls $(VIEWS_DIR)

# Views read back
# The check reads the views as the chip integrator will, two instances of the block in a chip
# netlist and one session a corner, and holds their port timing, pin capacitances, pins and
# supply pins to the routed layout, which is timed flat from the views' own constraints, and the
# LEF's symmetry to the orientations that the integration notes allow. It checks the views as
# they stand and rebuilds nothing. The defaults below check build/views.
# VIEW_CHECK_GRADE (plain or _fast) names the grade whose Liberty and constraints are read.
VIEW_CHECK_GRADE = plain
VIEW_CHECK_VIEWS = $(VIEWS_DIR)
VIEW_CHECK_DIR = $(FLOW_BUILD)/views_check$(call view_grade,$(VIEW_CHECK_GRADE))
VIEW_CHECK_RST = $(VIEWS_CHECK_REPORT)$(call view_grade,$(VIEW_CHECK_GRADE)).rst
VIEW_CHECK_NOTES = doc/integration.rst
VIEW_CHECK_TIMEOUT = 900

# The sessions are short, and more threads gain nothing.
views-check: FLOW_THREADS = 4
views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.txt $(VIEW_CHECK_RST)
	@$(PYTHON_EXE) $(FLOW_LIB)/check_views.py netlist --interface doc/interface.rst --out $(VIEW_CHECK_DIR) --block $(FLOW_BLOCK)
	@for side in flat chip; do for corner in $(VIEW_CORNERS); do \
	    VIEW_CHECK=$$side VIEW_CORNER=$$corner VIEWS_DIR=$(VIEW_CHECK_VIEWS) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) \
	    VIEW_GRADE='$(call view_grade,$(VIEW_CHECK_GRADE))' \
	    VIEW_SDC=constraints/$(DESIGN_TOP)$(call view_grade,$(VIEW_CHECK_GRADE))_views.sdc \
	    VIEW_PERIOD_PS=$(call VIEW_PERIOD_PS,$(VIEW_DESIGN_$(VIEW_CHECK_GRADE))) \
	        timeout $(VIEW_CHECK_TIMEOUT) $(PNR_RUN) $(FLOW_LIB)/check_views.tcl > $(VIEW_CHECK_DIR)/$${side}_$$corner.log 2>&1 \
	        || { tail -n 30 $(VIEW_CHECK_DIR)/$${side}_$$corner.log; echo "views check: the $$side session at $$corner failed"; exit 1; }; \
	done; done
	@$(PYTHON_EXE) $(FLOW_LIB)/check_views.py compare --interface doc/interface.rst --notes $(VIEW_CHECK_NOTES) \
	    --views $(VIEW_CHECK_VIEWS) --work $(VIEW_CHECK_DIR) --layout $(FLOW_BUILD)/$(VIEW_STAGE).def --rst $(VIEW_CHECK_RST) \
	    --grade='$(call view_grade,$(VIEW_CHECK_GRADE))' --block $(FLOW_BLOCK) --files $(notdir $(VIEW_OUTPUTS))


# The check must fail on each damaged copy of the views that tests/cases/damaged_views.py makes:
# a pin moved, an arc shifted by 30 ps, the LEF's symmetry dropped or widened, a reset arc
# shifted or turned into a recovery arc, and a pin capacitance doubled.
VIEW_CASES_DIR = $(FLOW_TESTS)/views

# $(call views_check_expect_failure,CASE,PATTERN) passes only if the check fails on CASE with PATTERN
views_check_expect_failure = rm -rf $(VIEW_CASES_DIR)/$(1); \
	$(PYTHON_EXE) tests/cases/damaged_views.py --case $(1) --block $(FLOW_BLOCK) --views $(VIEWS_DIR) --out $(VIEW_CASES_DIR)/$(1)/views || exit 1; \
	if $(MAKE) --no-print-directory views-check VIEW_CHECK_VIEWS=$(VIEW_CASES_DIR)/$(1)/views \
	        VIEW_CHECK_DIR=$(VIEW_CASES_DIR)/$(1)/check VIEW_CHECK_RST=$(VIEW_CASES_DIR)/$(1)/views_check.rst \
	        > $(VIEW_CASES_DIR)/$(1)/check.log 2>&1; then \
	    cat $(VIEW_CASES_DIR)/$(1)/check.log; echo "the views check passed the damaged $(1) case"; exit 1; \
	fi; \
	grep '^FAIL' $(VIEW_CASES_DIR)/$(1)/check.log; \
	grep -q '$(2)' $(VIEW_CASES_DIR)/$(1)/check.log \
	    || { echo "the views check failed, but not with: $(2)"; exit 1; }; \
	echo "the views check failed on the damaged $(1) case, as it must"

views-check-bad:
	@$(call views_check_expect_failure,pin,^FAIL link_valid is on the east edge on M4 in the LEF)
	@$(call views_check_expect_failure,arc,^FAIL u_ddc0 link_data\[5\] setup ss)
	@$(call views_check_expect_failure,symmetry,^FAIL u_ddc1 is placed FN)
	@$(call views_check_expect_failure,mirror,^FAIL SYMMETRY X Y in the LEF allows FN)
	@$(call views_check_expect_failure,reset,^FAIL u_ddc0 dsp_rst_n setup to clk_dsp ss: Liberty)
	@$(call views_check_expect_failure,recovery,^FAIL u_ddc0 presetn to pclk ss: recovery checks in the Liberty view)
	@$(call views_check_expect_failure,capacitance,^FAIL u_ddc0 dsp_rst_n capacitance ff: Liberty)

.PHONY: views-check views-check-bad

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
groute: $(FLOW_BUILD)/5_groute.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.gds
eco: $(FLOW_BUILD)/7_eco.gds
views:
	@$(MAKE) --no-print-directory view-files
	@$(foreach target,$(VIEW_EXTRAS),$(MAKE) --no-print-directory $(target) &&) true
	@$(foreach grade,$(VIEW_GRADES),$(MAKE) --no-print-directory views-check VIEW_CHECK_GRADE=$(grade) &&) true
view-files: $(VIEWS_DIR)/$(FLOW_BLOCK).gds

# Checks
# flow-ci stops after placement on any fault of constraints, macros or supplies, and holds
# the placed layout to the floorplan and scan plan.
flow-check: $(FLOW_BUILD)/3_place.odb
	@CHECK_STAGE=3_place CHECK_SPARES=$(FLOW_BUILD)/3_place_spares.txt \
	    $(PNR_RUN) $(FLOW_LIB)/check.tcl > $(FLOW_BUILD)/logs/check.log 2>&1 \
	    || { grep -A2 '^FAULT\|rror' $(FLOW_BUILD)/logs/check.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/check.log

floorplan-check: $(FLOW_BUILD)/3_place.def
	@CHECK_DEF=$(FLOW_BUILD)/3_place.def CHECK_SPARES=$(FLOW_BUILD)/3_place_spares.txt \
	    $(PNR_RUN) $(FLOW_BLOCK_DIR)/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 \
	    || { grep '^FAULT\|rror' $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep '^PASS\|^FIGURE' $(FLOW_BUILD)/logs/check_floorplan.log

flow-ci: flow-check floorplan-check

# The floorplan check must fail on a placed layout with one SRAM turned the wrong way.
floorplan-check-test: $(FLOW_BUILD)/3_place.def
	@mkdir -p $(FLOW_TESTS)
	@CASE_DEF=$(FLOW_TESTS)/flipped_macro.def CASE_STAGE=3_place \
	    $(PNR_RUN) tests/cases/flipped_macro.tcl > $(FLOW_TESTS)/flipped_macro.log 2>&1
	@if CHECK_DEF=$(FLOW_TESTS)/flipped_macro.def CHECK_SPARES=$(FLOW_BUILD)/3_place_spares.txt \
	        $(PNR_RUN) $(FLOW_BLOCK_DIR)/check_floorplan.tcl \
	        > $(FLOW_TESTS)/check_flipped_macro.log 2>&1; then \
	    echo "floorplan check passed a flipped SRAM"; exit 1; \
	fi
	@grep '^FAULT' $(FLOW_TESTS)/check_flipped_macro.log
	@echo "floorplan check failed on the flipped SRAM, as it must"

# Spare table of the last layout: free spares 1 to 2% of placed cells, and every core point
# outside the SRAM halos within SPARE_MAX_DISTANCE of a cluster (the base design's farthest point
# is 32.6 um from one). It reads the layout as it stands and builds nothing.
SPARE_MAX_DISTANCE = 33
SPARE_CHECK_DIR = $(FLOW_TESTS)/spare_check
spare_check = $(PYTHON_EXE) $(FLOW_LIB)/spare_check.py --def $(FLOW_BUILD)/$(VIEW_STAGE).def --table $(1) \
    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/$(SYNTH_SRAM).lef \
    --sram $(SYNTH_SRAM) --halo 1.0 --row-height 0.27 --min-percent 1 --max-percent 2 --max-distance $(SPARE_MAX_DISTANCE) \
    --report $(2)

spare-check:
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(call spare_check,$(FLOW_BUILD)/$(VIEW_STAGE)_spares.txt,$(SPARE_CHECK_DIR)/spare_check.txt)

# The same on a copy of the table without the clusters between the SRAMs' halo edges, which must
# fail on the distance
spare-check-bad:
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(PYTHON_EXE) tests/cases/spares_west_only.py --def $(FLOW_BUILD)/$(VIEW_STAGE).def \
	    --table $(FLOW_BUILD)/$(VIEW_STAGE)_spares.txt --sram $(SYNTH_SRAM) --sram-width 16.72 --halo 1.0 \
	    --out $(SPARE_CHECK_DIR)/west_only_spares.txt
	@if $(call spare_check,$(SPARE_CHECK_DIR)/west_only_spares.txt,$(SPARE_CHECK_DIR)/west_only.txt) \
	        > $(SPARE_CHECK_DIR)/west_only.log 2>&1; then \
	    cat $(SPARE_CHECK_DIR)/west_only.log; echo "the spare check passed a table without the middle band's clusters"; exit 1; \
	fi
	@grep '^FAIL' $(SPARE_CHECK_DIR)/west_only.log
	@grep -q '^FAIL core point .* from the nearest cluster' $(SPARE_CHECK_DIR)/west_only.log \
	    || { echo "the spare check failed, but not on the distance"; exit 1; }
	@echo "the spare check failed on the table without the middle band's clusters, as it must"

# Hold buffers of the last layout by the class of path that they serve and the stage that added them
hold-classes: $(FLOW_BUILD)/$(VIEW_STAGE).def
	$(PYTHON_EXE) $(FLOW_LIB)/hold_classes.py $< --stage "Clock tree=$(FLOW_BUILD)/4_cts.def" \
	    --stage "Global route=$(FLOW_BUILD)/5_groute.def" --stage "Route=$(FLOW_BUILD)/5_route.def"

# Clock arrivals at the scan hops and SRAM inputs at FF in shift and functional mode, and at the
# worst setup paths at SS, of the last layout
# It reads the layout as it stands and builds nothing, so it may run with fewer threads.
CLOCK_REPORT_DIR = $(FLOW_BUILD)/reports
clock-report: FLOW_THREADS = 4
clock-report:
	@test -f $(FLOW_BUILD)/$(VIEW_STAGE).odb || { echo "no layout $(FLOW_BUILD)/$(VIEW_STAGE).odb"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for run in shift:ff func:ff func:ss; do \
	    REPORT_STAGE=$(VIEW_STAGE) REPORT_MODE=$${run%:*} REPORT_CORNER=$${run#*:} REPORT_DIR=$(CLOCK_REPORT_DIR) \
	        $(PNR_RUN) $(FLOW_LIB)/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_$${run%:*}_$${run#*:}.log 2>&1 \
	        || { tail -n 20 $(FLOW_BUILD)/logs/clock_report_$${run%:*}_$${run#*:}.log; exit 1; }; \
	done
	@cat $(CLOCK_REPORT_DIR)/scan_hops_shift_ff.txt | head -8

# Setup slack at every clock gate's enable pin of the last layout, at SS in functional mode
gate-timing: FLOW_THREADS = 4
gate-timing:
	@test -f $(FLOW_BUILD)/$(VIEW_STAGE).odb || { echo "no layout $(FLOW_BUILD)/$(VIEW_STAGE).odb"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@REPORT_STAGE=$(VIEW_STAGE) REPORT_MODE=func REPORT_CORNER=ss REPORT_FILE=$(CLOCK_REPORT_DIR)/gate_enables_func_ss.txt \
	    $(PNR_RUN) $(FLOW_LIB)/gate_timing.tcl > $(FLOW_BUILD)/logs/gate_timing.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/gate_timing.log; exit 1; }
	@head -6 $(CLOCK_REPORT_DIR)/gate_enables_func_ss.txt

# Hold at FF through the RVT XOR2 and XNOR2 cells in sign-off's reading of a finished sign-off
# run, in both modes. The router does not time one of their FF timing groups.
XOR_HOLD_RUN ?= $(BUILD)/signoff/$(FLOW_BLOCK)
xor-hold:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for mode in func shift; do \
	    XOR_HOLD_RUN=$(XOR_HOLD_RUN) XOR_HOLD_MODE=$$mode XOR_HOLD_REPORT=$(CLOCK_REPORT_DIR)/xor_hold_$$mode.txt \
	        sta -no_init -no_splash -exit $(FLOW_LIB)/xor_hold.tcl > $(FLOW_BUILD)/logs/xor_hold_$$mode.log 2>&1 \
	        || { tail -n 20 $(FLOW_BUILD)/logs/xor_hold_$$mode.log; exit 1; }; \
	    grep '^xor_hold:' $(FLOW_BUILD)/logs/xor_hold_$$mode.log; \
	done

# Setup endpoints of a sign-off run's timing below a slack (by default the failing ones), by path
# class, with each class's worst path, at a grade's functional constraints (by default the
# 1.2288 GHz grade's, on the run's SS files)
PATH_CLASS_RUN ?= $(BUILD)/signoff/$(FLOW_BLOCK)_fast
PATH_CLASS_SDC ?= constraints/$(FLOW_BLOCK)_fast_func.sdc
PATH_CLASS_NAME ?= func_ss
PATH_CLASS_SLACK_MAX ?= 0
path-classes:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@PATH_CLASS_RUN=$(PATH_CLASS_RUN) PATH_CLASS_SLACK_MAX=$(PATH_CLASS_SLACK_MAX) PATH_CLASS_MODE=func PATH_CLASS_CORNER=SS PATH_CLASS_SDC=$(PATH_CLASS_SDC) \
	    PATH_CLASS_SRAM=$(SYNTH_SRAM) \
	    PATH_CLASS_OUT=$(CLOCK_REPORT_DIR)/path_classes_$(PATH_CLASS_NAME) \
	    $(PNR_RUN) $(FLOW_LIB)/path_classes.tcl > $(FLOW_BUILD)/logs/path_classes.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/path_classes.log; exit 1; }
	@grep '^path_classes:' $(FLOW_BUILD)/logs/path_classes.log
	@column -t -s "$$(printf '\t')" $(CLOCK_REPORT_DIR)/path_classes_$(PATH_CLASS_NAME).classes.tsv | cut -c 1-160

# Early sign-off on the placed layout, in its own folder
flow-early: $(FLOW_BUILD)/3_place.def
	signoff run signoff/$(FLOW_BLOCK).toml --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff/$(FLOW_BLOCK).early

# Layout picture of the last stage built, 600 pixels wide, with the spare cells highlighted and
# its colours reduced to keep the file small enough for the README. Highlighting needs the GUI,
# which runs offscreen.
flow-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(lastword $(sort $(wildcard $(FLOW_BUILD)/[0-9]_*.def))) \
	    PICTURE_PNG=$(FLOW_BUILD)/layout.png PICTURE_CELLS='spare_*' \
	    openroad -gui -exit $(FLOW_LIB)/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	convert $(FLOW_BUILD)/layout.png -colors 64 $(FLOW_BUILD)/layout.png

.PHONY: FORCE synth floorplan pdn place cts groute route finish eco views view-files flow-check floorplan-check flow-ci \
        floorplan-check-test flow-early flow-picture hold-classes clock-report gate-timing xor-hold path-classes \
        spare-check spare-check-bad
