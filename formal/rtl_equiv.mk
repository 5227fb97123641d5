# RTL equivalence of this tree's RTL with a released one, each clock gate read as a load enable.
# Included by the top Makefile. Yosys reads both trees, formal/rtl_equiv.py turns the gates into
# enables and pairs the registers, and Yosys proves one induction step from any matching state.

# Release 1.4, the commit of its release run (release 1.5 keeps its RTL)
RTL_EQUIV_REFERENCE ?= 1f96ebdfc24c27e36cf39ad32ba7549cfeadc622

# The tree under test holds rtl/, design.json and the enable list.
RTL_EQUIV_REVISION ?= .
RTL_EQUIV_ENABLES = formal/rtl_equiv_enables.txt
RTL_EQUIV_TWINS ?= $(sort $(wildcard tests/cases/rtl_equiv_*.patch))

RTL_EQUIV_DIR = $(BUILD)/rtl_equiv
RTL_EQUIV_TIMEOUT_S ?= 600
RTL_EQUIV_CELLS = tb/cells/fakeram_256x64.v tb/cells/ICGx2_ASAP7_75t_L.v
RTL_EQUIV_CLOCKS = $(shell $(PYTHON_EXE) -c 'import json; print(*(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# Functional mode, as in the netlist equivalence. Scan would open every gate.
RTL_EQUIV_HOLD = scan_en=0 test_mode=0

RTL_EQUIV_PYTHON = $(PYTHON_EXE) formal/rtl_equiv.py
RTL_EQUIV_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# $(call rtl_equiv_read,TREE,OUT) reads one tree's RTL into OUT/design.json and its clock gate
# wrapper into OUT/wrapper.json.
define rtl_equiv_read
	@mkdir -p $(2)
	@RTL_EQUIV_ROOT=$(1) RTL_EQUIV_OUT=$(2) RTL_EQUIV_CELLS='$(RTL_EQUIV_CELLS)' \
	    timeout $(RTL_EQUIV_TIMEOUT_S) yosys -q -l $(2)/read.log -c formal/rtl_equiv_read.tcl > /dev/null 2>&1 \
	    || { grep -h -m 5 'ERROR\|error:' $(2)/read.log; echo "rtl-equiv: ERROR, the RTL of $(1) could not be read"; exit 1; }
	@warnings=$$(grep -c 'warning:' $(2)/read.log); \
	    if [ "$$warnings" != 0 ]; then echo "rtl-equiv: $$warnings front-end warnings on $(1), see $(2)/read.log"; fi
endef

# $(call rtl_equiv_prove,NAME,TREE) proves TREE against the reference in $(RTL_EQUIV_DIR)/NAME and
# leaves the one-line verdict in its verdict.txt. A proof that fails or does not finish exits 1.
define rtl_equiv_prove
	@rm -rf $(RTL_EQUIV_DIR)/$(1) && mkdir -p $(RTL_EQUIV_DIR)/$(1)/proof
	$(call rtl_equiv_read,$(2),$(RTL_EQUIV_DIR)/$(1)/revision)
	@$(RTL_EQUIV_PYTHON) prepare --out $(RTL_EQUIV_DIR)/$(1)/proof \
	    --reference $(RTL_EQUIV_DIR)/reference/design.json --reference-wrapper $(RTL_EQUIV_DIR)/reference/wrapper.json \
	    --revision $(RTL_EQUIV_DIR)/$(1)/revision/design.json --revision-wrapper $(RTL_EQUIV_DIR)/$(1)/revision/wrapper.json \
	    --enables $(2)/$(RTL_EQUIV_ENABLES) $(addprefix --clock ,$(RTL_EQUIV_CLOCKS)) $(addprefix --hold ,$(RTL_EQUIV_HOLD)) \
	    | tee $(RTL_EQUIV_DIR)/$(1)/verdict.txt; test $${PIPESTATUS[0]} = 0
	@cd $(RTL_EQUIV_DIR)/$(1)/proof && start=$$(date +%s) \
	    && { timeout $(RTL_EQUIV_TIMEOUT_S) yosys -q -l prove.log -s $(CURDIR)/formal/rtl_equiv_prove.ys > /dev/null 2>&1; \
	         echo $$? > exit_code; } \
	    && echo "rtl-equiv: $(1) proof took $$(( $$(date +%s) - start )) s"
	@$(RTL_EQUIV_PYTHON) summary --out $(RTL_EQUIV_DIR)/$(1)/proof --log $(RTL_EQUIV_DIR)/$(1)/proof/prove.log \
	    --exit-code $$(cat $(RTL_EQUIV_DIR)/$(1)/proof/exit_code) | tee $(RTL_EQUIV_DIR)/$(1)/verdict.txt; \
	    test $${PIPESTATUS[0]} = 0
endef

# Reference tree from git, read once for the proof and its twins
rtl-equiv-reference:
	@git rev-parse --verify --quiet '$(RTL_EQUIV_REFERENCE)^{commit}' > /dev/null \
	    || { echo "rtl-equiv: ERROR, no commit $(RTL_EQUIV_REFERENCE)"; exit 1; }
	@rm -rf $(RTL_EQUIV_DIR)/reference && mkdir -p $(RTL_EQUIV_DIR)/reference/tree
	@git archive $(RTL_EQUIV_REFERENCE) rtl design.json | tar -x -C $(RTL_EQUIV_DIR)/reference/tree
	$(call rtl_equiv_read,$(RTL_EQUIV_DIR)/reference/tree,$(RTL_EQUIV_DIR)/reference)

rtl-equiv: rtl-equiv-reference
	$(call rtl_equiv_prove,revision,$(RTL_EQUIV_REVISION))

# Each twin is the tree under test with one patch, and its proof must fail on an unproven point,
# not on a setup error.
rtl-equiv-bad: rtl-equiv-reference
	@test -n "$(RTL_EQUIV_TWINS)" || { echo "rtl-equiv: ERROR, no twin patches"; exit 1; }
	@for patch in $(RTL_EQUIV_TWINS); do \
	    twin=$(RTL_EQUIV_DIR)/twins/$$(basename $$patch .patch); \
	    rm -rf $$twin && mkdir -p $$twin/tree/formal \
	    && cp -r $(RTL_EQUIV_REVISION)/rtl $(RTL_EQUIV_REVISION)/design.json $$twin/tree \
	    && cp $(RTL_EQUIV_REVISION)/$(RTL_EQUIV_ENABLES) $$twin/tree/formal \
	    && patch -s -p1 -d $$twin/tree < $$patch || { echo "rtl-equiv: ERROR, $$patch does not apply"; exit 1; }; \
	done
	@status=0; for patch in $(RTL_EQUIV_TWINS); do \
	    name=$$(basename $$patch .patch); \
	    $(MAKE) -f $(RTL_EQUIV_MAKEFILE) --no-print-directory rtl-equiv-twin RTL_EQUIV_TWIN=$$name \
	        > $(RTL_EQUIV_DIR)/twins/$$name/run.log 2>&1; \
	    verdict=$$(grep '^rtl-equiv: [A-Z]*,' $(RTL_EQUIV_DIR)/twins/$$name/run.log | tail -n 1); \
	    case "$$verdict" in \
	        "rtl-equiv: FAIL, "*) echo "$$name: failed, as it must. $$verdict" ;; \
	        *) echo "$$name: did not fail on an unproven point. $$verdict"; status=1 ;; \
	    esac; \
	done; exit $$status

rtl-equiv-twin:
	$(call rtl_equiv_prove,twins/$(RTL_EQUIV_TWIN)/proof_run,$(RTL_EQUIV_DIR)/twins/$(RTL_EQUIV_TWIN)/tree)

.PHONY: rtl-equiv-reference rtl-equiv rtl-equiv-bad rtl-equiv-twin
