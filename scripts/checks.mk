# ----------------------------------------------------------------------------
# checks.mk    own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

CHECK_DIR ?= build/checks$(VARIANT)

# ============================================================================
# Design under check
# ============================================================================

# The final layout with the parasitics of the hand-off views. The placed
# layout can stand in (CHECK_LAYOUT, CHECK_NETLIST, and no SPEF): checks that
# need a built clock tree or extracted parasitics then fail and say why, and
# the idle ratio is marked as an estimate.
CHECK_LAYOUT       ?= $(FLOW)/final.odb
CHECK_NETLIST      ?= $(FLOW)/final.v
CHECK_SPEF_SLOW    ?= $(HANDOFF)/$(TOP)_ss_100C_1v60.spef
CHECK_SPEF_TYPICAL ?= $(HANDOFF)/$(TOP)_tt_025C_1v80.spef
CHECK_SCAN_REPORT  ?= $(FLOW)/reports/scan_chains.txt

CHECK_SLOW_LIBS    = $(CELL_LIB) $(SRAM_LIBS)
CHECK_TYPICAL_LIBS = $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
CHECK_LEFS         = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHECK_MODELS       = $(PDK_CELLS)/verilog/primitives.v $(PDK_CELLS)/verilog/sky130_fd_sc_hd.v $(SRAMS:%=tests/models/%.v)
CHECK_RC_SCRIPT    = $(PLATFORM)/setRC.tcl

# ============================================================================
# Targets of the specification
# ============================================================================

REGION_CLOCK    := clk_smp
REGION_GATES    := g_*.u_icg

# Clock bounds of each outline in ns, at ss with the SDC's derates
# (specification, sections 9, 12.4, 13.5 and 17.5). The grade takes those of
# release 1.0's outline, the derivative the same without the tighter clk_smp
# insertion.

# Insertion and skew budgets
TRUNK_LIMITS_base     := clk_smp {3.5 0.6} clk_fab {3.0 0.5} clk_cfg {3.0 0.5}
TRUNK_LIMITS_compact  := clk_smp {3.3 0.6} clk_fab {2.8 0.5} clk_cfg {2.8 0.5}
TRUNK_LIMITS_plan1024 := $(TRUNK_LIMITS_base)

# Insertion held within the budget
INSERTION_BOUND_base     := clk_smp 3.32
INSERTION_BOUND_compact  := clk_smp 3.25
INSERTION_BOUND_plan1024 :=

# Regional gates of each clock and their clock pin arrival after the clock pin
FAB_GATE := u_record_stream.g_fab.u_icg
CFG_GATE := u_register_port.g_cfg.u_icg
GATE_LIMITS_base     := clk_smp {$(REGION_GATES) 0.8} clk_fab {$(FAB_GATE) 0.8} clk_cfg {$(CFG_GATE) 0.8}
GATE_LIMITS_compact  := clk_smp {$(REGION_GATES) 0.45} clk_fab {$(FAB_GATE) 0.4} clk_cfg {$(CFG_GATE) 0.4}
GATE_LIMITS_plan1024 := $(GATE_LIMITS_base)

# Regional gate clock pin to its latest leaf
LEAF_LIMITS_base     :=
LEAF_LIMITS_compact  := clk_smp 2.85 clk_fab 2.4 clk_cfg 2.4
LEAF_LIMITS_plan1024 :=

CLOCK_SLEW_NS   := 0.4
LEAF_DRIVE      := 8
GATED_SHARE_PCT := 85
IDLE_RATIO_PCT  := 15

MODE_SDC_func   = $(FUNC_SDC)
MODE_SDC_shift  = $(SHIFT_SDC)

FINE_GATES      := *.fg_*.u_icg
ENABLE_PIN      := GATE
TEST_PORTS      := scan_en test_mode
CHECK_CLOCKS    := clk_smp clk_fab clk_cfg

# Sustained workload of the testbench
IDLE_BENCH      = $(wildcard tb/*.sv)
IDLE_BENCH_TOP  := tb_dwelltrack
IDLE_SCOPE      := tb_dwelltrack/dut
IDLE_ARGUMENTS  := $(strip +test=$(BENCH_CASES)workload $(BENCH_PERIOD))

# Scan shift
SCAN_HOLDS      := scan_en=1 test_mode=1 rst_smp_n=1 rst_fab_n=1 rst_cfg_n=1

# ============================================================================
# Runner
# ============================================================================

# $(call run_check,NAME,COMMAND) keeps the whole log under reports/ and shows
# the report. Only an exit of 0 together with a PASS line passes.
define run_check
	@mkdir -p $(CHECK_DIR)/reports
	@$(2) > $(CHECK_DIR)/reports/$(1).log 2>&1; status=$$?; \
	grep -Ev '$(CHECK_TOOL_NOISE)' $(CHECK_DIR)/reports/$(1).log > $(CHECK_DIR)/reports/$(1).txt; \
	cat $(CHECK_DIR)/reports/$(1).txt; \
	grep -q '^CHECK $(1) ' $(CHECK_DIR)/reports/$(1).txt || echo "CHECK $(1) FAIL not-run"; \
	test $$status -eq 0 && grep -q '^CHECK $(1) PASS' $(CHECK_DIR)/reports/$(1).txt
endef

# Settings of the layout scripts, shared by the checks and their self-test
CHECK_TIMING = CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" \
               CHECK_REGION_CLOCK=$(REGION_CLOCK) CHECK_REGION_GATES='$(REGION_GATES)'

# Rules of the trunk report for an outline, $(call trunk_rules,OUTLINE)
trunk_rules  = CHECK_CLOCK_LIMITS='$(TRUNK_LIMITS_$(1))' CHECK_INSERTION_BOUND='$(INSERTION_BOUND_$(1))' \
               CHECK_GATE_LIMITS='$(GATE_LIMITS_$(1))' CHECK_LEAF_LIMITS='$(LEAF_LIMITS_$(1))' \
               CHECK_FINE_GATES='$(FINE_GATES)' CHECK_CLOCK_SLEW=$(CLOCK_SLEW_NS) CHECK_LEAF_DRIVE=$(LEAF_DRIVE) \
               CHECK_PORT_REGISTERS='$(PORT_REGISTERS)'
CHECK_TRUNK  = $(call trunk_rules,$(OUTLINE))

.PHONY: own-checks check-trunk check-gated-share check-idle-ratio check-gate-enables \
        check-gate-enables-func check-gate-enables-shift check-scan-shift check-reset-states \
        check-reset-states-rtl check-reset-states-synth check-gate-mutants checks-selftest

own-checks: check-trunk check-gated-share check-idle-ratio check-gate-enables check-scan-shift check-reset-states \
            check-gate-mutants

# ============================================================================
# Clock trunk
# ============================================================================

check-trunk: $(CHECK_LAYOUT) $(CHECK_SPEF_SLOW) $(SRAM_LIBS)
	$(call run_check,trunk_report,CHECK_NAME=trunk_report $(CHECK_TIMING) \
	    CHECK_DB=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF_SLOW) CHECK_SDC=$(FUNC_SDC) $(CHECK_TRUNK) \
	    $(call check_layout,scripts/clock_report.tcl))

# ============================================================================
# Gated share
# ============================================================================

check-gated-share: $(CHECK_LAYOUT) $(SRAM_LIBS)
	$(call run_check,gated_share,python3 scripts/gated_share.py --netlist $(CHECK_NETLIST) \
	    $(CHECK_SLOW_LIBS:%=--liberty %) --clock $(REGION_CLOCK) --gates '$(REGION_GATES)' \
	    --fine '$(FINE_GATES)' --minimum $(GATED_SHARE_PCT))

# ============================================================================
# Idle power
# ============================================================================

check-idle-ratio: $(CHECK_LAYOUT) $(CHECK_SPEF_TYPICAL) $(SRAM_LIBS)
	$(call run_check,idle_ratio,CHECK_LIBS="$(CHECK_TYPICAL_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" \
	    CHECK_DB=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF_TYPICAL) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_RC_SCRIPT=$(CHECK_RC_SCRIPT) CHECK_CLOCKS="$(CHECK_CLOCKS)" CHECK_SCOPE=$(IDLE_SCOPE) \
	    CHECK_IDLE_LIMIT=$(IDLE_RATIO_PCT) \
	    python3 scripts/idle_ratio.py --out $(CHECK_DIR)/idle --netlist $(CHECK_NETLIST) --top $(TOP) \
	    $(CHECK_MODELS:%=--model %) --bench $(IDLE_BENCH) --bench-top $(IDLE_BENCH_TOP) \
	    --arguments '$(CHECK_RANDOM_START) $(IDLE_ARGUMENTS)' --scope $(IDLE_SCOPE) \
	    --simulate '$(CHECK_SIMULATE)' --activity '$(CHECK_ACTIVITY)' \
	    --layout '$(CHECK_LAYOUT_TOOL)' --script scripts/idle_power.tcl)

# ============================================================================
# Gate enables
# ============================================================================

# Every regional and fine gate enable, in each mode at each corner of the
# hand-off, with that corner's cells and parasitics
CHECK_SPEF_DIR    ?= $(HANDOFF)
ENABLE_MODES      := func shift
ENABLE_CHECKS     := $(foreach mode,$(ENABLE_MODES),$(CORNERS:%=$(mode)-%))
CHECK_ENABLE_RULE  = CHECK_FINE_GATES='$(FINE_GATES)' CHECK_CLOCKS='$(CHECK_CLOCKS)' \
                     CHECK_ENABLE_PIN=$(ENABLE_PIN) CHECK_TEST_PORTS='$(TEST_PORTS)'

check-gate-enables: check-gate-enables-func check-gate-enables-shift

check-gate-enables-func:  $(CORNERS:%=check-gate-enables-func-%)
check-gate-enables-shift: $(CORNERS:%=check-gate-enables-shift-%)

.PHONY: $(ENABLE_CHECKS:%=check-gate-enables-%)

$(ENABLE_CHECKS:%=check-gate-enables-%): check-gate-enables-%: $(CHECK_LAYOUT) $(SRAM_LIBS)
	$(call run_check,gate_enables_$(subst -,_,$*),CHECK_NAME=gate_enables_$(subst -,_,$*) \
	    CHECK_MODE=$(firstword $(subst -, ,$*)) CHECK_CORNER=$(lastword $(subst -, ,$*)) \
	    CHECK_LIBS="$(PDK_CELLS)/lib/sky130_fd_sc_hd__$(lastword $(subst -, ,$*)).lib $(SRAM_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" \
	    CHECK_REGION_CLOCK=$(REGION_CLOCK) CHECK_REGION_GATES='$(REGION_GATES)' CHECK_DB=$(CHECK_LAYOUT) \
	    CHECK_SPEF=$(CHECK_SPEF_DIR)/$(TOP)_$(lastword $(subst -, ,$*)).spef \
	    CHECK_SDC=$(MODE_SDC_$(firstword $(subst -, ,$*))) $(CHECK_ENABLE_RULE) \
	    $(call check_layout,scripts/gate_enables.tcl))

# ============================================================================
# Scan shift
# ============================================================================

check-scan-shift: $(CHECK_LAYOUT) $(SRAM_LIBS)
	$(call run_check,scan_shift,python3 scripts/scan_shift.py run --out $(CHECK_DIR)/scan \
	    --netlist $(CHECK_NETLIST) --top $(TOP) $(CHECK_SLOW_LIBS:%=--liberty %) \
	    $(CHECK_MODELS:%=--model %) --report $(CHECK_SCAN_REPORT) --clocks $(CHECK_CLOCKS) \
	    --hold $(SCAN_HOLDS) --simulate '$(CHECK_SIMULATE)')

# ============================================================================
# Reset states
# ============================================================================

# The RTL and the synthesized netlist, each from an unknown start
check-reset-states: check-reset-states-rtl check-reset-states-synth

check-reset-states-rtl:
	$(call run_check,reset_states_rtl,python3 scripts/reset_states.py --name reset_states_rtl \
	    --out $(CHECK_DIR)/reset_rtl --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) \
	    --bench scripts/reset_bench.sv --simulate '$(CHECK_SIMULATE)')

check-reset-states-synth: $(NETLIST)
	$(call run_check,reset_states_synth,python3 scripts/reset_states.py --name reset_states_synth \
	    --out $(CHECK_DIR)/reset_synth --design $(NETLIST) $(CHECK_MODELS:%=--model %) \
	    --bench scripts/reset_bench.sv --simulate '$(CHECK_SIMULATE)')

# ============================================================================
# Gate-hold mutants
# ============================================================================

# The bench's gate check on the RTL in every run, and on each mutant under
# tests/cases/mutants that holds a regional gate open
GATE_BENCH   = $(wildcard tb/*.sv) $(wildcard tb/gates/*.sv)
GATE_RUNS    = $(shell python3 -c 'import json; print(" ".join("\x27%s +period_ns=$(SMP_PERIOD_NS)\x27" % run for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
GATE_MUTANTS = $(wildcard tests/cases/mutants/*.sed)

check-gate-mutants:
	$(call run_check,gate_mutants,python3 scripts/gate_mutants.py --out $(CHECK_DIR)/gate_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs $(GATE_RUNS) --mutant-run '+test=$(BENCH_CASES)workload +period_ns=$(SMP_PERIOD_NS)' --mutants $(GATE_MUTANTS) \
	    --simulate '$(CHECK_SIMULATE)')

# ============================================================================
# Self-test
# ============================================================================

# Each bad input under tests/cases/checks must make its check fail with
# every message listed, separated by |.
comma      := ,
CASE_DIR   := tests/cases/checks
CASE_BUILD := $(CHECK_DIR)/cases
CASES      := trunk_slow trunk_wide trunk_fine trunk_bound trunk_gates enable_slow enable_fine idle_busy

define expect_failure
	@mkdir -p $(CHECK_DIR)/selftest
	@log=$(CHECK_DIR)/selftest/$(1).log; \
	if $(3) > $$log 2>&1; then \
	    grep -Ev '$(CHECK_TOOL_NOISE)' $$log; echo "FAIL $(1) passes on its bad input"; exit 1; \
	fi; \
	missing=""; texts='$(2)'; IFS='|'; \
	for text in $$texts; do grep -qF -- "$$text" $$log || missing="$$missing [$$text]"; done; \
	unset IFS; \
	if [ -n "$$missing" ] || ! grep -q '^CHECK .* FAIL' $$log; then \
	    grep -Ev '$(CHECK_TOOL_NOISE)' $$log; echo "FAIL $(1) does not report$$missing"; exit 1; \
	fi; \
	echo "ok   $(1) fails: $(2)"
endef

$(CASE_BUILD)/%.odb: $(CASE_DIR)/%.v $(CASE_DIR)/build_case.tcl $(SRAM_LIBS)
	@mkdir -p $(@D)
	CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" CHECK_RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	    CASE_TRACKS=$(PLATFORM)/make_tracks.tcl CASE_NETLIST=$< CASE_TOP=$* CASE_OUT=$(CASE_BUILD)/$* \
	    $(call check_layout,$(CASE_DIR)/build_case.tcl) > $(CASE_BUILD)/$*.log 2>&1 \
	    || { tail -20 $(CASE_BUILD)/$*.log; exit 1; }

# $(call trunk_case,CASE,OUTLINE) runs the trunk report on a case with the
# rules of an outline.
trunk_case = CHECK_NAME=trunk_report $(CHECK_TIMING) CHECK_DB=$(CASE_BUILD)/$(1).odb \
             CHECK_SPEF=$(CASE_BUILD)/$(1).spef CHECK_SDC=$(CASE_DIR)/clocks.sdc $(call trunk_rules,$(2)) \
             $(call check_layout,scripts/clock_report.tcl)

# trunk_bound stays within the budgets of release 1.0's outline and breaks
# only its tighter clk_smp bound. trunk_gates has one clk_smp gate between
# the two outlines' gate limits and one above both, and its clk_fab and
# clk_cfg gates between the compact outline's 0.4 ns and section 9's 0.8 ns.
checks-selftest: $(CASES:%=$(CASE_BUILD)/%.odb) $(SRAM_LIBS)
	$(call expect_failure,trunk_slow,insertion delay|skew|clock pin arrives|no clock gate of clk_fab matches|no clock gate of clk_cfg matches,\
	    $(call trunk_case,trunk_slow,base))
	$(call expect_failure,trunk_bound_base,clk_smp insertion delay|bound of 3.32 ns,$(call trunk_case,trunk_bound,base))
	$(call expect_failure,trunk_bound_compact,bound of 3.25 ns|g_fe.u_icg clock pin to its latest leaf|over 2.85 ns|g_fab.u_icg clock pin to its latest leaf|over 2.40 ns,\
	    $(call trunk_case,trunk_bound,compact))
	$(call expect_failure,trunk_gates_base,g_corr.u_icg clock pin arrives|over 0.80 ns,$(call trunk_case,trunk_gates,base))
	$(call expect_failure,trunk_gates_compact,g_fe.u_icg clock pin arrives|over 0.45 ns|g_fab.u_icg clock pin arrives|g_cfg.u_icg clock pin arrives|over 0.40 ns,\
	    $(call trunk_case,trunk_gates,compact))
	$(call expect_failure,trunk_wide,the clock tree is not built,$(call trunk_case,trunk_wide,base))
	$(call expect_failure,trunk_fine,u_unit.fg_group.u_icg|clk_smp insertion delay|clk_smp clock slew|of drive 1$(comma) under 8,\
	    $(call trunk_case,trunk_fine,base))
	$(call expect_failure,share_free,only 20.0 %,python3 scripts/gated_share.py \
	    --netlist $(CASE_DIR)/share_free.v $(CHECK_SLOW_LIBS:%=--liberty %) --clock $(REGION_CLOCK) \
	    --gates '$(REGION_GATES)' --fine '$(FINE_GATES)' --minimum $(GATED_SHARE_PCT))
	$(call expect_failure,share_fine,only 40.0 %|2 of them below a regional gate,python3 scripts/gated_share.py \
	    --netlist $(CASE_DIR)/share_fine.v $(CHECK_SLOW_LIBS:%=--liberty %) --clock $(REGION_CLOCK) \
	    --gates '$(REGION_GATES)' --fine '$(FINE_GATES)' --minimum $(GATED_SHARE_PCT))
	$(call expect_failure,enable_slow,set_false_path|misses setup,CHECK_NAME=gate_enables_func \
	    CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(CHECK_TIMING) CHECK_DB=$(CASE_BUILD)/enable_slow.odb \
	    CHECK_SPEF=$(CASE_BUILD)/enable_slow.spef CHECK_SDC=$(CASE_DIR)/enable_slow.sdc \
	    $(CHECK_ENABLE_RULE) $(call check_layout,scripts/gate_enables.tcl))
	$(call expect_failure,enable_fine,set_multicycle_path 2 -setup|u_unit.fg_open.u_icg/GATE has no clock gating check of setup,\
	    CHECK_NAME=gate_enables_func CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(CHECK_TIMING) \
	    CHECK_DB=$(CASE_BUILD)/enable_fine.odb CHECK_SPEF=$(CASE_BUILD)/enable_fine.spef \
	    CHECK_SDC=$(CASE_DIR)/enable_fine.sdc $(CHECK_ENABLE_RULE) $(call check_layout,scripts/gate_enables.tcl))
	$(call expect_failure,idle_busy,idle standard-cell power is,CHECK_LIBS="$(CHECK_TYPICAL_LIBS)" \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_DB=$(CASE_BUILD)/idle_busy.odb CHECK_SPEF= \
	    CHECK_SDC=$(CASE_DIR)/clocks.sdc CHECK_RC_SCRIPT=$(CHECK_RC_SCRIPT) CHECK_CLOCKS="$(CHECK_CLOCKS)" \
	    CHECK_SCOPE=idle_bench/dut CHECK_IDLE_LIMIT=$(IDLE_RATIO_PCT) \
	    python3 scripts/idle_ratio.py --out $(CHECK_DIR)/selftest/idle --netlist $(CASE_DIR)/idle_busy.v \
	    --top idle_busy $(CHECK_MODELS:%=--model %) --bench $(CASE_DIR)/idle_bench.sv --bench-top idle_bench \
	    --arguments '$(CHECK_RANDOM_START)' --scope idle_bench/dut --simulate '$(CHECK_SIMULATE)' \
	    --activity '$(CHECK_ACTIVITY)' --layout '$(CHECK_LAYOUT_TOOL)' --script scripts/idle_power.tcl)
	$(call expect_failure,scan_broken,the scan report says 3|chain 1:,python3 scripts/scan_shift.py run \
	    --out $(CHECK_DIR)/selftest/scan --netlist $(CASE_DIR)/scan_broken.v --top scan_broken \
	    $(CHECK_SLOW_LIBS:%=--liberty %) $(CHECK_MODELS:%=--model %) --report $(CASE_DIR)/scan_broken.txt \
	    --clocks clk_smp --hold scan_en=1 test_mode=1 --simulate '$(CHECK_SIMULATE)')
	$(call expect_failure,reset_unknown,viol_flag is unknown,python3 scripts/reset_states.py \
	    --out $(CHECK_DIR)/selftest/reset --design $(CASE_DIR)/reset_unknown.sv $(CHECK_MODELS:%=--model %) \
	    --bench scripts/reset_bench.sv --simulate '$(CHECK_SIMULATE)')
