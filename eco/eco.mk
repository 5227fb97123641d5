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
# in ECO_RUNS as +test=NAME.
ECO_NAME ?= eco1
ECO_RUNS ?=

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

$(ECO_BUILD)/patch.md5: $(ECO_NETLIST) $(ECO_RELEASED).v $(ECO_RELEASED).def $(ECO_CHANGED) \
        eco/make_patch.py FORCE
	$(call stamp,$(PYTHON_EXE) $(ECO_NAME))

$(ECO_PATCH): $(ECO_BUILD)/patch.md5
	$(PYTHON_EXE) eco/make_patch.py --new $(ECO_NETLIST) --released $(ECO_RELEASED).v --def $(ECO_RELEASED).def \
	    --changed $(ECO_CHANGED) --liberty $(ECO_LIBERTY) --prefix $(ECO_NAME)_ --tcl $@ --report $(ECO_BUILD)/patch.rpt

# The ECO stage on the released routed layout
$(ECO_FLOW)/8_eco.md5: $(ECO_RELEASED).odb $(ECO_RELEASED).spef $(ECO_PATCH) $(FLOW_LIB)/function_eco.tcl \
        $(FLOW_LIB)/chain_report.tcl $(ECO_RELEASED_DIR)/scan_chains.rpt \
        $(FLOW_LIB)/merge_gds.py $(STAGE_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(PYTHON_EXE))

$(ECO_FLOW)/8_eco.odb $(ECO_FLOW)/8_eco.def $(ECO_FLOW)/8_eco.v $(ECO_FLOW)/8_eco.gds $(ECO_FLOW)/scan_chains.rpt \
        $(ECO_FLOW)/8_eco.spef &: $(ECO_FLOW)/8_eco.md5
	@mkdir -p $(ECO_FLOW)/logs
	@echo "stage function_eco"
	@FLOW_BUILD_DIR=$(ECO_FLOW) ECO_START_DB=$(ECO_RELEASED).odb ECO_START_SPEF=$(ECO_RELEASED).spef \
	    ECO_PATCH=$(ECO_PATCH) ECO_START_CHAINS=$(ECO_RELEASED_DIR)/scan_chains.rpt $(PNR_RUN) $(FLOW_LIB)/function_eco.tcl > $(ECO_FLOW)/logs/function_eco.log 2>&1 \
	    || { tail -n 30 $(ECO_FLOW)/logs/function_eco.log; exit 1; }

eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_FLOW)/8_eco.gds

.PHONY: eco-patch eco-layout

# Views and own checks of the ECO's layout, from the release's targets pointed at it. The patch
# puts each new flop into the chain that runs nearest, so the clk_dsp chains may differ by as
# many flops as it adds (ECO_SCAN_SPREAD), and the chain report gives each chain's length.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_DFT = $(ECO_BUILD)/dft
ECO_SCAN_SPREAD ?= 12
ECO_SETTINGS = FLOW_BUILD=$(ECO_FLOW) VIEW_STAGE=8_eco VIEWS_DIR=$(ECO_VIEWS) \
	FINAL_NETLIST=$(ECO_FLOW)/8_eco.v FINAL_DEF=$(ECO_FLOW)/8_eco.def FINAL_SPEF=$(ECO_FLOW)/8_eco.spef \
	SCAN_CHAINS=$(ECO_FLOW)/scan_chains.rpt SCAN_SPREAD=$(ECO_SCAN_SPREAD) DFT_DIR=$(ECO_DFT) \
	SCAN_TRACE_DIR=$(ECO_DFT)/scan_chains POWER_BENCH=$(ECO_TB_FILE) VIEW_CASES_DIR=$(ECO_BUILD)/tests/views

eco-views: eco-layout eco-sources
	@$(MAKE) --no-print-directory views $(ECO_SETTINGS)

eco-own-checks: eco-views
	@$(MAKE) --no-print-directory own-checks $(ECO_SETTINGS)

eco-power-ratio: eco-layout eco-sources
	@$(MAKE) --no-print-directory power-ratio $(ECO_SETTINGS)

.PHONY: eco-views eco-own-checks eco-power-ratio

# Close-up of the densest part of the patch, the new cells highlighted. ECO_PICTURE_CELLS may
# add the names of new registers.
ECO_PICTURE_CELLS ?=
eco-picture: $(ECO_FLOW)/8_eco.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW)/eco_cells.png PICTURE_MARGIN=10 \
	    PICTURE_CELLS='$(ECO_NAME)_* $(ECO_PICTURE_CELLS)' \
	    openroad -gui -exit $(FLOW_LIB)/eco_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	convert $(ECO_FLOW)/eco_cells.png -resize 700x700 -colors 64 $(ECO_FLOW)/eco_cells.png

.PHONY: eco-picture
