# ----------------------------------------------------------------------------
# power.mk    power of release 1.4 against release 1.3
# ----------------------------------------------------------------------------

# ============================================================================
# Power reports
# ============================================================================

# Every layout is measured by one command in one way: the sustained workload
# on its final netlist, the typical corner with the hand-off parasitics, and
# the same views and bench. A report is made again only when the content
# of one of its inputs changes.
POWER_DIR     := build/power$(VARIANT)
POWER_LIBS     = $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SYNTH_SRAM_LIBS)
POWER_SCRIPTS := scripts/power_report.py scripts/power_report.tcl scripts/idle_ratio.py scripts/netlist.py \
                 scripts/checks_common.tcl
POWER_INPUTS   = $(POWER_SCRIPTS) $(POWER_LIBS) $(IDLE_BENCH) $(CHECK_MODELS) $(DESIGN)

POWER_MEASURE  = python3 scripts/power_report.py measure --top $(TOP) --design $(DESIGN) \
                 $(POWER_LIBS:%=--liberty %) $(CHECK_CLOCKS:%=--clock %) $(CHECK_MODELS:%=--model %) \
                 --bench $(IDLE_BENCH) --bench-top $(IDLE_BENCH_TOP) --scope $(IDLE_SCOPE) \
                 --arguments '$(CHECK_RANDOM_START) $(IDLE_ARGUMENTS)' --simulate '$(CHECK_SIMULATE)' \
                 --activity '$(CHECK_ACTIVITY)' --layout '$(CHECK_LAYOUT_TOOL)' --script scripts/power_report.tcl

# $(call power_measure,FOLDER,LABEL,FLOW,SPEF,SDC) measures one final layout
define power_measure
	@rm -f $(1)/report.txt
	$(POWER_MEASURE) --out $(1) --label '$(2)' --layout-db $(3)/final.odb --netlist $(3)/final.v \
	    --spef $(4) --sdc $(5) > $(1)/measure.log 2>&1 || { tail -30 $(1)/measure.log; exit 1; }
	@sed -n '/^2 Groups/,/^Idle over/p' $(1)/report.txt; tail -1 $(1)/report.txt
endef

.PHONY: power-baseline power-report power-loads

# Release 1.3 in each outline
define rel13_power
$(1)/rel13/sums/measure.sum: FORCE $(call rel13_final,$(2)) $(call rel13_spef,$(2)) $(POWER_LIBS)
	$$(call checksum,$$(POWER_INPUTS) $(call rel13_final,$(2)) $(call rel13_flow,$(2))/final.v \
	    $(call rel13_spef,$(2)) $(REL13_TREE)/$(FUNC_SDC))

$(1)/rel13/report.txt: $(1)/rel13/sums/measure.sum
	$$(call power_measure,$(1)/rel13,release 1.3 $(2),$(call rel13_flow,$(2)),$(call rel13_spef,$(2)),$(REL13_TREE)/$(FUNC_SDC))
endef

$(eval $(call rel13_power,build/power,base))
$(eval $(call rel13_power,build/power_compact,compact))

# The current layout of the outline
$(POWER_DIR)/current/sums/measure.sum: FORCE $(FLOW)/final.odb $(HANDOFF)/$(TOP)_tt_025C_1v80.spef $(POWER_LIBS)
	$(call checksum,$(POWER_INPUTS) $(FLOW)/final.odb $(FLOW)/final.v $(HANDOFF)/$(TOP)_tt_025C_1v80.spef $(FUNC_SDC))

$(POWER_DIR)/current/report.txt: $(POWER_DIR)/current/sums/measure.sum
	$(call power_measure,$(POWER_DIR)/current,$(shell git describe --always --dirty) $(OUTLINE),$(FLOW),$(HANDOFF)/$(TOP)_tt_025C_1v80.spef,$(FUNC_SDC))

ifneq ($(filter 100,$(GRADE))$(filter 1024,$(PLAN)),)
# The 100 MHz grade: full-load energy per clk_smp cycle, and so per sample,
# at most 5 % over release 1.4's in release 1.0's outline, and idle at most
# 15 % of full load. Release 1.4 is measured at its own 12.5 ns. The
# 1,024-slot derivative: full-load power at most 5 % over release 1.4's in
# release 1.0's outline, both at 12.5 ns, and idle at most 15 % of full load.

GRADE_ENERGY_PCT := 105
PER_CYCLE := $(if $(filter 100,$(GRADE)),--per-cycle,--idle-share-only)

$(POWER_DIR)/rel14/report.txt: DESIGN := design.json
$(POWER_DIR)/rel14/report.txt: IDLE_ARGUMENTS := +test=workload

$(POWER_DIR)/rel14/sums/measure.sum: FORCE $(REL14_FLOW)/final.odb $(REL14_SPEF) $(POWER_LIBS)
	$(call checksum,$(POWER_INPUTS) $(REL14_FLOW)/final.odb $(REL14_FLOW)/final.v $(REL14_SPEF) \
	    $(REL14_TREE)/constraints/dwelltrack_func.sdc)

$(POWER_DIR)/rel14/report.txt: $(POWER_DIR)/rel14/sums/measure.sum
	$(call power_measure,$(POWER_DIR)/rel14,release 1.4 base,$(REL14_FLOW),$(REL14_SPEF),$(REL14_TREE)/constraints/dwelltrack_func.sdc)

$(POWER_DIR)/comparison.txt: $(POWER_DIR)/rel14/report.txt $(POWER_DIR)/current/report.txt
	python3 scripts/power_report.py compare --baseline $(POWER_DIR)/rel14/summary.json \
	    --current $(POWER_DIR)/current/summary.json $(PER_CYCLE) --ratio $(GRADE_ENERGY_PCT) \
	    --idle-share $(IDLE_RATIO_PCT) --out $@
else
# Full load at most 85 % of release 1.3's in the same outline, idle at most
# release 1.3's and at most 15 % of full load
POWER_RATIO_PCT := 85

$(POWER_DIR)/comparison.txt: $(POWER_DIR)/rel13/report.txt $(POWER_DIR)/current/report.txt
	python3 scripts/power_report.py compare --baseline $(POWER_DIR)/rel13/summary.json \
	    --current $(POWER_DIR)/current/summary.json --ratio $(POWER_RATIO_PCT) --idle-share $(IDLE_RATIO_PCT) --out $@
endif

power-report: $(POWER_DIR)/comparison.txt

# ============================================================================
# Load enables of release 1.3
# ============================================================================

# The locked bench's workload on release 1.3's RTL with the load probes bound
# into its units. A missing probe fails the report.
POWER_PROBES ?= tests/power/load_enables_control.sv tests/power/load_enables_datapath.sv
LOAD_COUNTER := tests/power/load_counter.sv
LOADS_DIR    := build/power/rel13_loads

$(LOADS_DIR)/sums/loads.sum: FORCE $(REL13_TREE)/Makefile
	$(call checksum,$(POWER_SCRIPTS) $(IDLE_BENCH) $(CHECK_MODELS) $(LOAD_COUNTER) $(POWER_PROBES) \
	    $(REL13_TREE)/design.json $(addprefix $(REL13_TREE)/,$(shell git show $(REL13):design.json | \
	    python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')))

$(LOADS_DIR)/report.txt: $(LOADS_DIR)/sums/loads.sum
	@rm -f $@
	python3 scripts/power_report.py loads --out $(LOADS_DIR) --label 'release 1.3' --design $(REL13_TREE)/design.json \
	    --counter $(LOAD_COUNTER) $(POWER_PROBES:%=--probe %) $(CHECK_MODELS:%=--model %) --bench $(IDLE_BENCH) \
	    --bench-top $(IDLE_BENCH_TOP) --scope $(IDLE_SCOPE) --arguments '$(CHECK_RANDOM_START) $(IDLE_ARGUMENTS)' \
	    --simulate '$(CHECK_SIMULATE)' > $(LOADS_DIR)/loads.txt 2>&1 || { tail -30 $(LOADS_DIR)/loads.txt; exit 1; }
	@cat $@

power-loads: $(LOADS_DIR)/report.txt

power-baseline: build/power/rel13/report.txt build/power_compact/rel13/report.txt $(LOADS_DIR)/report.txt

# ============================================================================
# Bad inputs
# ============================================================================

# A probe that prints an unreadable line, a probe that breaks the run, and a
# summary without a section must each fail with its message.
POWER_CASE_DIR := tests/cases/power
POWER_LOADS     = python3 scripts/power_report.py loads --label 'release 1.3' --design $(REL13_TREE)/design.json \
                  --counter $(LOAD_COUNTER) $(CHECK_MODELS:%=--model %) --bench $(IDLE_BENCH) \
                  --bench-top $(IDLE_BENCH_TOP) --scope $(IDLE_SCOPE) --arguments '$(CHECK_RANDOM_START) $(IDLE_ARGUMENTS)' \
                  --simulate '$(CHECK_SIMULATE)'

.PHONY: power-selftest

power-selftest: CHECK_DIR := build/power
power-selftest: $(REL13_TREE)/Makefile
	$(call expect_failure,load_unreadable,cannot be read: LOAD,$(POWER_LOADS) --out build/power/cases/unreadable \
	    --probe $(POWER_CASE_DIR)/load_unreadable.sv)
	$(call expect_failure,load_broken,failed|entry_load_enable is not declared,$(POWER_LOADS) --out build/power/cases/broken \
	    --probe $(POWER_CASE_DIR)/load_broken.sv)
	$(call expect_failure,summary_no_clock,has no clock section,python3 scripts/power_report.py compare \
	    --baseline $(POWER_CASE_DIR)/summary_no_clock.json --current $(POWER_CASE_DIR)/summary_no_clock.json)
