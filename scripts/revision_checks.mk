# ----------------------------------------------------------------------------
# revision_checks.mk    own checks of metal revision 1's patched layout
# ----------------------------------------------------------------------------

# ============================================================================
# Patched layout under check
# ============================================================================

# The checks read the layout that the ECO stage writes from the committed
# patch, so a new patch rebuilds it first.
REVISION_CHECKS := $(REVISION)/checks
REVISION_USED   := $(REVISION)/reports/eco_patch.txt
BASE_12_SCAN    := $(BASE_12_FLOW)/reports/scan_chains.txt

# The gate check under tb/gates binds into the RTL's hierarchy, which a
# netlist does not have, so only the bench itself runs on the netlist.
NETLIST_BENCH    = $(wildcard tb/*.sv)
MASKS_RUN       := +test=masks +period_ns=12.5

REVISION_MASKS = python3 scripts/netlist_bench.py --name revision_masks --netlist $(1) --out $(2) \
                 $(CHECK_MODELS:%=--model %) --bench $(NETLIST_BENCH) --top tb_dwelltrack --runs '$(MASKS_RUN)' \
                 --start= --start='$(CHECK_RANDOM_START)' --simulate '$(CHECK_SIMULATE)'

REVISION_SCAN  = python3 scripts/revision_scan.py --netlist $(1) --out $(2) --base-netlist $(BASE_12_FLOW)/final.v \
                 --base-report $(BASE_12_SCAN) --used $(REVISION_USED) --top $(TOP) $(CHECK_SLOW_LIBS:%=--liberty %) \
                 $(CHECK_MODELS:%=--model %) --clocks $(CHECK_CLOCKS) --hold $(SCAN_HOLDS) --simulate '$(CHECK_SIMULATE)'

# Spares are read with the settings of the release that placed them.
CHECK_SPARE_USE = python3 scripts/check_spare_use.py --settings $(BASE_12)/flow/settings.tcl --outline compact \
                  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) --used $(REVISION_USED)

.PHONY: revision-1-checks revision-masks revision-scan revision-spares spare-flop-row \
        revision-checks-selftest revision-masks-selftest revision-scan-selftest revision-spares-selftest

# The patched layout is built once, then every check runs even when one
# fails, and any failure fails the target.
REVISION_TARGETS := revision-masks revision-scan revision-spares revision-trunk spare-flop-row revision-checks-selftest \
                    revision-eco-cases

revision-1-checks: $(REVISION)/final.odb
	@status=0; for target in $(REVISION_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

# ============================================================================
# Masks run on the patched netlist
# ============================================================================

revision-masks: CHECK_DIR := $(REVISION_CHECKS)
revision-masks: $(REVISION)/final.odb
	$(call run_check,revision_masks,$(call REVISION_MASKS,$(REVISION)/final.v,$(REVISION_CHECKS)/masks))

# ============================================================================
# Scan shift through the patched chains
# ============================================================================

revision-scan: CHECK_DIR := $(REVISION_CHECKS)
revision-scan: $(REVISION)/final.odb $(SRAM_LIBS)
	$(call run_check,revision_scan,$(call REVISION_SCAN,$(REVISION)/final.v,$(REVISION_CHECKS)/scan))

# ============================================================================
# Connections of the spares
# ============================================================================

revision-spares: $(REVISION)/final.odb
	@mkdir -p $(REVISION_CHECKS)
	@$(CHECK_SPARE_USE) $(REVISION)/final.def > $(REVISION_CHECKS)/spare_use.txt 2>&1; status=$$?; \
	cat $(REVISION_CHECKS)/spare_use.txt; exit $$status

# ============================================================================
# Spare flop under load
# ============================================================================

# The flop's row of the spare drive table in specification section 14.2
spare-flop-row:
	@mkdir -p $(REVISION_CHECKS)
	@LIBERTY=$(CELL_LIB) OUT=$(REVISION_CHECKS)/flop_row sta -no_init -no_splash -exit scripts/spare_flop_row.tcl \
	    > $(REVISION_CHECKS)/spare_flop_row.txt 2>&1; cat $(REVISION_CHECKS)/spare_flop_row.txt
	@grep -q '^sdfrtp_2 (CLK, Q) ' $(REVISION_CHECKS)/spare_flop_row.txt

# ============================================================================
# Self-test
# ============================================================================

# Each case is a sed script on the patched netlist or DEF whose first line
# names a text that the check must fail with.
REVISION_CASES := $(REVISION_CHECKS)/cases

# $(call revision_case,CASE,INPUT,EDITED,COMMAND)
define revision_case
	expect=$$(sed -n '1s/^# expect: //p' $(1)); \
	sed -f $(1) $(2) > $(3); \
	if cmp -s $(3) $(2); then echo "FAIL $(1) changes nothing"; exit 1; fi; \
	if $(4) > $(3).txt 2>&1; then echo "FAIL $(1) passed"; exit 1; fi; \
	grep -E '^(FAIL|FAULT) ' $(3).txt | grep -qF -- "$$expect" \
	    || { cat $(3).txt; echo "FAIL $(1) did not report: $$expect"; exit 1; }; \
	echo "ok   $(1) fails: $$expect"
endef

revision-checks-selftest: revision-masks-selftest revision-scan-selftest revision-spares-selftest

revision-masks-selftest: $(REVISION)/final.odb
	@mkdir -p $(REVISION_CASES)
	@for case in $(wildcard tests/cases/revision_masks/*.sed); do \
	    name=$$(basename $$case .sed); \
	    $(call revision_case,$$case,$(REVISION)/final.v,$(REVISION_CASES)/$$name.v, \
	        $(call REVISION_MASKS,$(REVISION_CASES)/$$name.v,$(REVISION_CASES)/$$name)); \
	done

revision-scan-selftest: $(REVISION)/final.odb $(SRAM_LIBS)
	@mkdir -p $(REVISION_CASES)
	@for case in $(wildcard tests/cases/revision_scan/*.sed); do \
	    name=$$(basename $$case .sed); \
	    $(call revision_case,$$case,$(REVISION)/final.v,$(REVISION_CASES)/$$name.v, \
	        $(call REVISION_SCAN,$(REVISION_CASES)/$$name.v,$(REVISION_CASES)/$$name)); \
	done

revision-spares-selftest: $(REVISION)/final.odb
	@mkdir -p $(REVISION_CASES)
	@for case in $(wildcard tests/cases/spare_use/*.sed); do \
	    name=$$(basename $$case .sed); \
	    $(call revision_case,$$case,$(REVISION)/final.def,$(REVISION_CASES)/$$name.def, \
	        $(CHECK_SPARE_USE) $(REVISION_CASES)/$$name.def); \
	    rm -f $(REVISION_CASES)/$$name.def; \
	done

# ============================================================================
# Patches that the ECO stage must refuse
# ============================================================================

# Each Tcl case under tests/cases/eco is a bad patch of release 1.2's compact
# layout, and the stage must stop on it with the message that its first line
# names.
ECO_PATCH_CASES := $(wildcard tests/cases/eco/*.tcl)

.PHONY: revision-eco-cases

revision-eco-cases: $(BASE_12_FLOW)/final.def
	@for case in $(ECO_PATCH_CASES); do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    folder=$(REVISION)_cases/$$(basename $$case .tcl); \
	    rm -rf $$folder && mkdir -p $$folder/logs && cp -r $(BASE_12_FLOW)/lef $(BASE_12_FLOW)/lib $$folder/; \
	    if ECO_DIR=$$folder PATCH=$$case $(call layout_at,eco_metal,$(BASE_12_FLOW)) > $$folder/logs/eco.log 2>&1; then \
	        echo "FAIL $$case passed the ECO stage"; exit 1; \
	    elif ! grep -qF "$$expect" $$folder/logs/eco.log; then \
	        tail -5 $$folder/logs/eco.log; echo "FAIL $$case did not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done

# ============================================================================
# Clock trunk of the patched layout
# ============================================================================

# Insertion and skew with the nine spare flops on their leaves, from the
# patched layout's ss parasitics. Revision 1 keeps release 1.2's rules, with
# the clk_smp gates within 1.0 ns of the pin and no tighter insertion bound.
.PHONY: revision-trunk

REVISION_GATE_LIMITS = clk_smp {$(REGION_GATES) 1.0}

revision-trunk: $(REVISION)/final.odb $(HANDOFF_R1)/$(TOP)_ss_100C_1v60.spef $(SRAM_LIBS)
	@mkdir -p $(REVISION_CHECKS)
	@CHECK_NAME=trunk_report $(CHECK_TIMING) CHECK_DB=$(REVISION)/final.odb \
	    CHECK_SPEF=$(HANDOFF_R1)/$(TOP)_ss_100C_1v60.spef CHECK_SDC=$(FUNC_SDC) \
	    CHECK_CLOCK_LIMITS='$(TRUNK_LIMITS_$(OUTLINE))' CHECK_GATE_LIMITS='$(REVISION_GATE_LIMITS)' \
	    $(call check_layout,scripts/clock_report.tcl) > $(REVISION_CHECKS)/trunk_report.log 2>&1; \
	grep -Ev '$(CHECK_TOOL_NOISE)' $(REVISION_CHECKS)/trunk_report.log > $(REVISION_CHECKS)/trunk_report.txt; \
	grep -A4 '^Insertion delay' $(REVISION_CHECKS)/trunk_report.txt; \
	grep '^CHECK trunk_report' $(REVISION_CHECKS)/trunk_report.txt || echo "CHECK trunk_report FAIL not-run"; \
	grep -q '^CHECK trunk_report PASS' $(REVISION_CHECKS)/trunk_report.txt
