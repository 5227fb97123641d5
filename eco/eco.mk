# Functional ECO on the released routed layout. Its RTL and testbench changes are the patches
# eco/*.patch, applied to a copy under the build folder, and eco/changed_registers.txt lists the
# released registers whose next state changes. The targets here run only when asked for, since
# the release itself carries no ECO. Included by the top Makefile after tools/tools.mk.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB_FILE = $(ECO_SRC)/tb/ddc_tb.sv
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_CHANGED = eco/changed_registers.txt
# Names of new cells and nets start with ECO_NAME, and bench runs that the ECO adds are listed
# in ECO_RUNS as +test=NAME. ECO_MODE is metal for a change on the free spare cells alone, with
# every base layer kept, or function for one that may add, remove and place cells.
ECO_NAME ?= eco1
ECO_RUNS ?=
ECO_MODE ?= metal

# One copy for every patch, remade when any source or patch changes
$(ECO_BUILD)/sources.md5: $(RTL_FILES) tb/ddc_tb.sv $(ECO_PATCHES) design.json eco/design.py FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no ECO: eco/ holds no patch"; exit 1; }
	$(call stamp,patch -p1 $(ECO_RUNS))

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.md5
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp $(RTL_FILES) $(ECO_SRC)/rtl/ && cp tb/ddc_tb.sv $(ECO_SRC)/tb/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@$(PYTHON_EXE) eco/design.py design.json --src $(ECO_SRC) --out $(ECO_BUILD)/design.json \
	    $(addprefix --run ,$(ECO_RUNS))
	@touch $@
	@echo "ECO sources in $(ECO_SRC)"

eco-sources: $(ECO_BUILD)/sources.done

.PHONY: eco-sources

# Synthesis of the patched RTL, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(FLOW_BLOCK).v

eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth

# Gate-level patch: the new netlist's cones of the new and changed registers, on the released
# layout's nets
ECO_FLOW = $(ECO_BUILD)/flow
ECO_PATCH = $(ECO_BUILD)/patch.tcl
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(addprefix $(ECO_LIB_DIR)/,asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
ECO_RELEASED_DIR = $(BUILD)/flow/$(FLOW_BLOCK)
ECO_RELEASED = $(ECO_RELEASED_DIR)/7_eco

# The netlist is remade by the synthesis stamp in a make of its own, so it is always checked.
# That make has the ECO's synthesis folder as its own and keeps the synthesis rule.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): eco-synth ;
endif

# A metal-only patch maps its logic onto the masters of the free spares, with the synthesis
# command of tools/ and a Liberty file of those masters alone.
ECO_METAL_FLAGS = --spares $(ECO_RELEASED)_spares.txt --map-command '$(ECO_MAP_RUN)' --work $(ECO_BUILD)/map
ECO_PATCH_FLAGS = $(if $(filter metal,$(ECO_MODE)),$(ECO_METAL_FLAGS))

$(ECO_BUILD)/patch.md5: $(ECO_NETLIST) $(ECO_RELEASED).v $(ECO_RELEASED).def $(ECO_RELEASED)_spares.txt $(ECO_CHANGED) \
        eco/make_patch.py FORCE
	$(call stamp,$(PYTHON_EXE) $(ECO_NAME) $(ECO_MODE) $(ECO_MAP_RUN))

$(ECO_PATCH): $(ECO_BUILD)/patch.md5
	$(PYTHON_EXE) eco/make_patch.py --new $(ECO_NETLIST) --released $(ECO_RELEASED).v --def $(ECO_RELEASED).def \
	    --changed $(ECO_CHANGED) --liberty $(ECO_LIBERTY) --prefix $(ECO_NAME)_ --tcl $@ --report $(ECO_BUILD)/patch.rpt \
	    $(ECO_PATCH_FLAGS)

# The ECO stage on the released routed layout. The metal-only stage also writes the nets that it
# routed again and the spares that it used.
ECO_STAGE = $(if $(filter metal,$(ECO_MODE)),metal_eco,function_eco)

$(ECO_FLOW)/8_eco.md5: $(ECO_RELEASED).odb $(ECO_RELEASED).spef $(ECO_PATCH) $(FLOW_LIB)/$(ECO_STAGE).tcl $(PNR_TIMING) \
        $(FLOW_LIB)/chain_report.tcl $(ECO_RELEASED_DIR)/scan_chains.rpt \
        $(FLOW_LIB)/merge_gds.py $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(PYTHON_EXE) $(ECO_STAGE))

$(ECO_FLOW)/8_eco.odb $(ECO_FLOW)/8_eco.def $(ECO_FLOW)/8_eco.v $(ECO_FLOW)/8_eco.gds $(ECO_FLOW)/scan_chains.rpt \
        $(ECO_FLOW)/8_eco.spef &: $(ECO_FLOW)/8_eco.md5
	@mkdir -p $(ECO_FLOW)/logs
	@echo "stage $(ECO_STAGE)"
	@FLOW_BUILD_DIR=$(ECO_FLOW) ECO_START_DB=$(ECO_RELEASED).odb ECO_START_SPEF=$(ECO_RELEASED).spef \
	    ECO_PATCH=$(ECO_PATCH) ECO_START_CHAINS=$(ECO_RELEASED_DIR)/scan_chains.rpt \
	    $(PNR_RUN) $(FLOW_LIB)/$(ECO_STAGE).tcl > $(ECO_FLOW)/logs/$(ECO_STAGE).log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/$(ECO_STAGE).log; exit 1; }

eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_FLOW)/8_eco.gds

.PHONY: eco-patch eco-layout

# Views and own checks of the ECO's layout, from the release's targets pointed at it. A
# functional patch puts each new flop into the chain that runs nearest, so the clk_dsp chains
# may differ by as many flops as it adds (ECO_SCAN_SPREAD), and the chain report gives each
# chain's length. A metal-only patch leaves the chains as they were.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_DFT = $(ECO_BUILD)/dft
ECO_SCAN_SPREAD ?= $(if $(filter metal,$(ECO_MODE)),1,12)
ECO_SETTINGS = FLOW_BUILD=$(ECO_FLOW) VIEW_STAGE=8_eco VIEWS_DIR=$(ECO_VIEWS) \
	FINAL_NETLIST=$(ECO_FLOW)/8_eco.v FINAL_DEF=$(ECO_FLOW)/8_eco.def FINAL_SPEF=$(ECO_FLOW)/8_eco.spef \
	SCAN_CHAINS=$(ECO_FLOW)/scan_chains.rpt SCAN_SPREAD=$(ECO_SCAN_SPREAD) DFT_DIR=$(ECO_DFT) \
	SCAN_TRACE_DIR=$(ECO_DFT)/scan_chains POWER_BENCH=$(ECO_TB_FILE) VIEW_CASES_DIR=$(ECO_BUILD)/tests/views

eco-views: eco-layout eco-sources
	@$(MAKE) --no-print-directory views $(ECO_SETTINGS)
	@if [ -f $(ECO_FLOW)/8_eco_spares_used.txt ]; then \
	    cp $(ECO_FLOW)/8_eco_spares_used.txt $(ECO_VIEWS)/$(FLOW_BLOCK)_spares_used.txt; fi

# Only the layout checks: the placement-stage twins belong to the release's own placed layout
eco-own-checks: eco-views eco-gds-layers eco-gds-layers-bad eco-stage-bad
	@$(MAKE) --no-print-directory layout-checks $(ECO_SETTINGS)

eco-power-ratio: eco-layout eco-sources
	@$(MAKE) --no-print-directory power-ratio $(ECO_SETTINGS)

.PHONY: eco-views eco-own-checks eco-power-ratio

# Close-up of the densest part of the patch, the new cells highlighted, or for a metal-only
# patch the spares that it used. ECO_PICTURE_CELLS may add the names of new registers.
ECO_PICTURE_CELLS ?=
ECO_PICTURE_MARGIN = $(if $(filter metal,$(ECO_MODE)),25,10)
eco_picture_cells = $(if $(filter metal,$(ECO_MODE)),$$(awk '!/^#/ && $$1 != "instance" {print $$1}' \
	$(ECO_FLOW)/8_eco_spares_used.txt),$(ECO_NAME)_*) $(ECO_PICTURE_CELLS)
eco-picture: $(ECO_FLOW)/8_eco.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW)/eco_cells.png PICTURE_MARGIN=$(ECO_PICTURE_MARGIN) \
	    PICTURE_CELLS="$(eco_picture_cells)" \
	    $(if $(filter metal,$(ECO_MODE)),PICTURE_NETS="$$(grep -v '^#' $(ECO_FLOW)/8_eco_rerouted.txt)") \
	    openroad -gui -exit $(FLOW_LIB)/eco_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	convert $(ECO_FLOW)/eco_cells.png -resize 700x700 -colors 64 $(ECO_FLOW)/eco_cells.png

.PHONY: eco-picture

# Equivalence of the ECO's netlist, spares included, with the patched RTL, helped by the stages
# of the patched RTL's synthesis
eco-equiv: eco-layout eco-sources
	@$(MAKE) --no-print-directory eco-equiv-run EQUIV_RTL="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

eco-equiv-run:
	$(call equiv_prepare,eco,$(ECO_FLOW)/8_eco.odb)
	$(call equiv_run,eco)
	@test "$$(cat $(EQUIV_DIR)/eco/exit_code)" = 0

.PHONY: eco-equiv eco-equiv-run

# GDS layers that differ from the start layout's, for the integration notes. A metal-only ECO
# must change routing layers alone, and the comparison must fail on a copy with one cell moved.
ECO_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO_GDS_LAYERS = $(ECO_BUILD)/gds_layers.txt

eco-gds-layers: eco-layout
	$(PYTHON_EXE) $(FLOW_LIB)/gds_layers.py --before $(ECO_RELEASED).gds --after $(ECO_FLOW)/8_eco.gds \
	    --layers $(ECO_LAYER_MAP) --out $(ECO_GDS_LAYERS)

eco-gds-layers-bad: eco-layout
	@mkdir -p $(ECO_BUILD)/tests
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py --gds $(ECO_FLOW)/8_eco.gds --out $(ECO_BUILD)/tests/moved_cell.gds
	@if $(PYTHON_EXE) $(FLOW_LIB)/gds_layers.py --before $(ECO_RELEASED).gds --after $(ECO_BUILD)/tests/moved_cell.gds \
	        --layers $(ECO_LAYER_MAP) --out $(ECO_BUILD)/tests/moved_cell_layers.txt > $(ECO_BUILD)/tests/moved_cell.log 2>&1; then \
	    cat $(ECO_BUILD)/tests/moved_cell.log; echo "the layer comparison passed a moved cell"; exit 1; \
	fi
	@grep '^gds_layers: FAIL base layers differ' $(ECO_BUILD)/tests/moved_cell.log
	@echo "the layer comparison failed on the moved cell, as it must"

.PHONY: eco-gds-layers eco-gds-layers-bad

# The metal-only stage must stop on a patch that moves a cell, on one that takes the wires off
# a net whose connections stay, and on a slack under the floor, here set to 1 ns
# $(call eco_stage_expect_failure,CASE,PATCH,FLOOR,PATTERN)
eco_stage_expect_failure = mkdir -p $(ECO_BUILD)/tests/$(1); \
	if FLOW_BUILD_DIR=$(ECO_BUILD)/tests/$(1) ECO_START_DB=$(ECO_RELEASED).odb ECO_START_SPEF=$(ECO_RELEASED).spef \
	        ECO_PATCH=$(2) ECO_GOOD_PATCH=$(ECO_PATCH) ECO_SLACK_FLOOR=$(3) \
	        ECO_START_CHAINS=$(ECO_RELEASED_DIR)/scan_chains.rpt \
	        $(PNR_RUN) $(FLOW_LIB)/metal_eco.tcl > $(ECO_BUILD)/tests/$(1)/stage.log 2>&1; then \
	    echo "the metal-only stage passed the $(1) case"; exit 1; \
	fi; \
	grep '$(4)' $(ECO_BUILD)/tests/$(1)/stage.log \
	    || { tail -n 5 $(ECO_BUILD)/tests/$(1)/stage.log; echo "the stage failed, but not with: $(4)"; exit 1; }; \
	echo "the metal-only stage stopped on the $(1) case, as it must"

eco-stage-bad: $(ECO_PATCH) $(ECO_RELEASED).odb
	@$(call eco_stage_expect_failure,moved_cell,tests/cases/eco_patch_moves_cell.tcl,0,ECO: 1 cells added, removed, moved or resized)
	@$(call eco_stage_expect_failure,stripped_net,tests/cases/eco_patch_strips_net.tcl,0,ECO: the router changed the wires of 1 nets)
	@$(call eco_stage_expect_failure,slack_floor,$(ECO_PATCH),1000,ECO: setup at ss is .* ps, under 1000.0 ps)

.PHONY: eco-stage-bad
