# ----------------------------------------------------------------------------
# ci.mk    checks run on every landing
# ----------------------------------------------------------------------------

CONFIG := signoff/dwelltrack.toml

# A comma would split the argument of record_step, so the list is a variable
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
RESULTS = build/ci/results.txt

.PHONY: ci ci-model ci-function ci-layout ci-early ci-base ci-compact ci-grade ci-grade-layout ci-plan ci-plan-rtl ci-summary check-change-mutants check-behaviour-mutants
.PHONY: check-flag-mutants
.PHONY: check-gate-opening load-shares open-shares added-shares fine-mutants check-fine-mutant-list check-fine-mutants
.PHONY: fine-open-classes check-fine-open check-plan1024-mutants plan1024-mutants

# Each step records its outcome, so that one failure does not hide the rest
define record_step
	@mkdir -p build/ci
	@if $(2) > build/ci/$(1).log 2>&1; then echo "PASS $(1)" >> $(RESULTS); \
	 else echo "FAIL $(1)" >> $(RESULTS); tail -30 build/ci/$(1).log; fi
	@tail -3 build/ci/$(1).log
endef

# The layouts of the four levels run side by side, each at the settings'
# thread count. The base and compact outlines share one synthesis, which
# runs first so that their makes do not write it together.
CI_LEVELS := 4

ci:
	@rm -rf build/ci
	$(MAKE) --no-print-directory ci-model ci-function ci-grade ci-plan-rtl
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j $(CI_LEVELS) ci-base ci-compact ci-grade-layout ci-plan
	$(MAKE) --no-print-directory ci-summary

ci-model:
	$(call record_step,model,python3 model/test_model.py)
	$(call record_step,cases,python3 model/make_cases.py --out build/ci/cases && \
	  for run in build/ci/cases/*/; do diff -r $$run tests/cases/$$(basename $$run) || exit 1; done)

ci-function:
	$(call record_step,signoff_function,signoff run $(CONFIG) --only $(FUNCTION_CHECKS))
	$(call record_step,gate_mutants,$(MAKE) --no-print-directory check-gate-mutants)
	$(call record_step,change_mutants,$(MAKE) --no-print-directory check-change-mutants)
	$(call record_step,behaviour_mutants,$(MAKE) --no-print-directory check-behaviour-mutants)
	$(call record_step,flag_mutants,$(MAKE) --no-print-directory check-flag-mutants)
	$(call record_step,grade_compare,$(MAKE) --no-print-directory check-grade-compare GRADE_JOBS=4 CHECK_THREADS=1)
	$(call record_step,gate_opening,$(MAKE) --no-print-directory check-gate-opening)
	$(call record_step,fine_mutant_list,$(MAKE) --no-print-directory check-fine-mutant-list)
	$(call record_step,fine_mutants,$(MAKE) --no-print-directory check-fine-mutants)
	$(call record_step,fine_open,$(MAKE) --no-print-directory check-fine-open)
	$(call record_step,plan1024_mutants,$(MAKE) --no-print-directory check-plan1024-mutants)
	$(call record_step,checks_selftest,$(MAKE) --no-print-directory checks-selftest)

# Mutants of the violation masks (metal revision 1), each of which must fail
# the masks run
CHANGE_MUTANTS = $(wildcard tests/cases/change_mutants/*.sed)

check-change-mutants:
	$(call run_check,change_mutants,python3 scripts/change_mutants.py --out $(CHECK_DIR)/change_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs '+test=masks +period_ns=$(SMP_PERIOD_NS)' --mutants $(CHANGE_MUTANTS) --simulate '$(CHECK_SIMULATE)')

# Mutants of two points of known behaviour (a dropped record sets no flag,
# and a clk_smp reset after a clk_cfg reset restores the reset values),
# each of which must fail its run. The reset_cfg run goes first, because
# the second mutant leaves LOOP's image unknown at power-up.
BEHAVIOUR_MUTANTS = $(wildcard tests/cases/behaviour_mutants/*.sed)

check-behaviour-mutants:
	$(call run_check,behaviour_mutants,python3 scripts/change_mutants.py --name behaviour_mutants --out $(CHECK_DIR)/behaviour_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs '+test=reset_cfg +period_ns=$(SMP_PERIOD_NS)' '+test=log +period_ns=$(SMP_PERIOD_NS)' --mutants $(BEHAVIOUR_MUTANTS) \
	    --simulate '$(CHECK_SIMULATE)')

# Mutants of viol_flag's latency from the write of a record's last word, a
# cycle late and a cycle early, each of which must fail a rise watch of the
# masks or the regport run. The level's design description selects the RTL.
FLAG_MUTANTS = $(wildcard tests/cases/flag_mutants/*.sed)

check-flag-mutants:
	$(call run_check,flag_mutants,python3 scripts/change_mutants.py --name flag_mutants --out $(CHECK_DIR)/flag_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs '+test=masks +period_ns=$(SMP_PERIOD_NS)' '+test=regport +period_ns=$(SMP_PERIOD_NS)' \
	    --mutants $(FLAG_MUTANTS) --simulate '$(CHECK_SIMULATE)')

# Mutants of the 1,024-slot derivative's plan depth, high window, plan banks
# and record word 0, each of which must fail one of the derivative's runs that
# chain its own cases. The make below takes the RTL and its macros from the
# derivative's design description.
PLAN1024_DESIGN  := designs/dwelltrack_plan1024.json
PLAN1024_MUTANTS  = $(wildcard tests/cases/plan1024_mutants/*.sed)
PLAN1024_RUNS    := '+test=plan1024/plan+plan1024/depth +period_ns=12.5' \
                    '+test=plan1024/regport+plan1024/boundary +period_ns=12.5'

check-plan1024-mutants:
	$(MAKE) --no-print-directory DESIGN=$(PLAN1024_DESIGN) plan1024-mutants

plan1024-mutants:
	$(call run_check,plan1024_mutants,python3 scripts/change_mutants.py --name plan1024_mutants \
	    --out $(CHECK_DIR)/plan1024_mutants --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) \
	    --top tb_dwelltrack --runs $(PLAN1024_RUNS) --mutants $(PLAN1024_MUTANTS) --simulate '$(CHECK_SIMULATE)')

# ============================================================================
# Fine gates
# ============================================================================

# Elaboration of the RTL with every fine_gate kept as a cell, for the
# checks that find the fine gates by query
FINE_GATE_QUERY = yosys -q -p 'read_slang --keep-hierarchy --ignore-assertions --blackboxed-module fine_gate \
                  --udp-handling blackboxes -DFUNCTIONAL -DUNIT_DELAY=\#1 $(RTL_DEFINES:%=-D%) -f {files} --top {top}; \
                  write_json {json}'

# Opening shares at full load, against release 1.3's load shares and the
# planned shares of release 1.4. The tolerance, in percentage points over
# the planned share, lets small RTL changes pass without a new column. The
# bad inputs take their markers from the marker run of the RTL.
OPENING_TABLE     := tests/cases/power/opening_shares.txt
OPENING_TOLERANCE := 0.5
OPENING_RUN        = +test=workload +period_ns=$(SMP_PERIOD_NS)
OPENING_MARKERS    = $(CHECK_DIR)/gate_opening/markers.log
OPENING_BENCH      = $(IDLE_BENCH) tests/power/load_counter.sv tests/power/fine_gate_monitor.sv
OPENING_OPTIONS    = --design $(RTL_FILES) --bench $(OPENING_BENCH) $(CHECK_MODELS:%=--model %) \
                     --top $(IDLE_BENCH_TOP) --scope $(IDLE_SCOPE) --design-top $(TOP) --clock $(REGION_CLOCK) \
                     --arguments '$(OPENING_RUN)' --simulate '$(CHECK_SIMULATE)' --query "$(FINE_GATE_QUERY)"
OPENING_CHECK      = python3 scripts/gate_opening.py check $(OPENING_OPTIONS) --tolerance $(OPENING_TOLERANCE)

check-gate-opening:
	$(call run_check,gate_opening,$(OPENING_CHECK) --out $(CHECK_DIR)/gate_opening --table $(OPENING_TABLE))
	$(call expect_failure,gate_held_open,u_stat_timing.fg_port0 opens on,$(OPENING_CHECK) \
	    --out $(CHECK_DIR)/selftest/gate_held_open --table $(OPENING_TABLE) --markers $(OPENING_MARKERS) \
	    --mutant tests/cases/power/gate_held_open.sed)
	@mkdir -p $(CHECK_DIR)/selftest
	sed -f tests/cases/power/plan_low.sed $(OPENING_TABLE) > $(CHECK_DIR)/selftest/plan_low.txt
	@! cmp -s $(OPENING_TABLE) $(CHECK_DIR)/selftest/plan_low.txt || { echo "FAIL plan_low.sed changes nothing"; exit 1; }
	$(call expect_failure,plan_low,u_stat_timing.fg_port0 opens on|over its planned,$(OPENING_CHECK) \
	    --out $(CHECK_DIR)/selftest/plan_low --table $(CHECK_DIR)/selftest/plan_low.txt --markers $(OPENING_MARKERS))
	$(call expect_failure,table_missing_row,has no row u_plan_b.port0,$(OPENING_CHECK) \
	    --out $(CHECK_DIR)/selftest/table_missing_row --table tests/cases/power/table_missing_row.txt)
	$(call expect_failure,table_unparsed,unparsed line,$(OPENING_CHECK) \
	    --out $(CHECK_DIR)/selftest/table_unparsed --table tests/cases/power/table_unparsed.txt)
	sed -f tests/cases/power/added_low.sed $(OPENING_TABLE) > $(CHECK_DIR)/selftest/added_low.txt
	@! cmp -s $(OPENING_TABLE) $(CHECK_DIR)/selftest/added_low.txt || { echo "FAIL added_low.sed changes nothing"; exit 1; }
	$(call expect_failure,added_low,u_meter.g_slot[0].fg_end opens on|over its planned 1.0000 % of release 1.8,\
	    $(OPENING_CHECK) --out $(CHECK_DIR)/selftest/added_low --table $(CHECK_DIR)/selftest/added_low.txt \
	    --markers $(OPENING_MARKERS))
	sed -f tests/cases/power/no_plan.sed $(OPENING_TABLE) > $(CHECK_DIR)/selftest/no_plan.txt
	@! cmp -s $(OPENING_TABLE) $(CHECK_DIR)/selftest/no_plan.txt || { echo "FAIL no_plan.sed changes nothing"; exit 1; }
	$(call expect_failure,table_no_plan,has no planned share of release 1.4,$(OPENING_CHECK) \
	    --out $(CHECK_DIR)/selftest/table_no_plan --table $(CHECK_DIR)/selftest/no_plan.txt)

# Release 1.4's column of the table from a counted run of the committed RTL,
# which names its commit
open-shares:
	python3 scripts/gate_opening.py plan $(OPENING_OPTIONS) --out $(CHECK_DIR)/open_shares --table $(OPENING_TABLE)

# Planned shares of the gates that release 1.4 did not have, from a counted
# run of the committed RTL of the release that added them; release 1.4's
# own shares stay as they are.
ADDED_RELEASE := release 1.8

added-shares:
	python3 scripts/gate_opening.py plan --added --release '$(ADDED_RELEASE)' $(OPENING_OPTIONS) \
	    --out $(CHECK_DIR)/added_shares --table $(OPENING_TABLE)

# Release 1.3's column of the table from the load-enable report, with the
# SRAM ports' chip selects probed beside the register groups
SHARES_DIR       = $(CHECK_DIR)/load_shares
SHARE_PROBES    := sram_512x32:port0:clk0:cs0 sram_512x32:port1:clk1:cs1 \
                   sram_256x32:port0:clk0:cs0 sram_256x32:port1:clk1:cs1

# Release 1.3's tree is made in the recipe, since its rules are read after
# this file.
load-shares:
	@mkdir -p $(SHARES_DIR)
	$(MAKE) --no-print-directory $(REL13_TREE)/Makefile
	python3 scripts/gate_opening.py probes --out $(SHARES_DIR)/sram_probes.sv --probe $(SHARE_PROBES)
	$(POWER_LOADS) --out $(SHARES_DIR)/loads $(POWER_PROBES:%=--probe %) --probe $(SHARES_DIR)/sram_probes.sv \
	    > $(SHARES_DIR)/loads.log 2>&1 || { tail -30 $(SHARES_DIR)/loads.log; exit 1; }
	python3 scripts/gate_opening.py table --loads $(SHARES_DIR)/loads/loads.json --table $(OPENING_TABLE) \
	    --clock $(REGION_CLOCK) --commit $(REL13)

# Each fine gate's enable held low, and held open, one mutant a gate. The
# bench must catch every one held low in one of its runs. A level may list
# more folders, whose cases replace those of the same name in the folders
# before them (scripts/grade_checks.mk).
FINE_MUTANT_DIRS ?= tests/cases/fine_mutants
FINE_OPEN_DIRS   ?= tests/cases/fine_open
last_case         = $(lastword $(wildcard $(2:%=%/$(1))))
FINE_MUTANTS      = $(foreach name,$(sort $(notdir $(wildcard $(FINE_MUTANT_DIRS:%=%/*.sed)))),\
                    $(call last_case,$(name),$(FINE_MUTANT_DIRS)))
FINE_OPTIONS      = --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --top $(TOP) --scope $(IDLE_SCOPE) \
                    --query "$(FINE_GATE_QUERY)"

fine-mutants:
	python3 scripts/fine_mutants.py cases --held low --out $(CHECK_DIR)/fine_mutant_list --cases $(FINE_MUTANT_DIRS) \
	    --write $(FINE_OPTIONS)
	python3 scripts/fine_mutants.py cases --held open --out $(CHECK_DIR)/fine_open_list --cases $(FINE_OPEN_DIRS) \
	    --write $(FINE_OPTIONS)

# Each stale list has a case of a gate that is gone, a case that differs
# from the one its gate asks for, and no case for the other gates.
check-fine-mutant-list:
	$(call run_check,fine_mutant_list,python3 scripts/fine_mutants.py cases --held low \
	    --out $(CHECK_DIR)/fine_mutant_list --cases $(FINE_MUTANT_DIRS) $(FINE_OPTIONS))
	$(call run_check,fine_open_list,python3 scripts/fine_mutants.py cases --held open --name fine_open_list \
	    --out $(CHECK_DIR)/fine_open_list --cases $(FINE_OPEN_DIRS) $(FINE_OPTIONS))
	$(call expect_failure,fine_mutant_list_stale,holds no fine gate|differs from the case|has no case,\
	    python3 scripts/fine_mutants.py cases --held low --out $(CHECK_DIR)/selftest/fine_mutant_list \
	    --cases $(FINE_MUTANT_DIRS:%=%/stale) $(FINE_OPTIONS))
	$(call expect_failure,fine_open_list_stale,holds no fine gate|differs from the case|has no case,\
	    python3 scripts/fine_mutants.py cases --held open --out $(CHECK_DIR)/selftest/fine_open_list \
	    --cases $(FINE_OPEN_DIRS:%=%/stale) $(FINE_OPTIONS))

check-fine-mutants:
	$(call run_check,fine_mutants,python3 scripts/change_mutants.py --name fine_mutants --out $(CHECK_DIR)/fine_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(IDLE_BENCH) --top $(IDLE_BENCH_TOP) \
	    --runs $(GATE_RUNS) --mutants $(FINE_MUTANTS) --simulate '$(CHECK_SIMULATE)')

# A gate held open is functional where a bench run fails with it, and a
# power gate where every run passes. The classes name the run that catches
# each functional gate, which the check runs again; each power gate must
# fail the opening check, with one counted run on the marker run's window.
FINE_OPEN_CLASSES ?= tests/cases/fine_open/classes.txt
FINE_OPEN_LABEL   ?= release 1.8
FINE_OPEN_RUNS     = $(FINE_OPTIONS) --bench $(IDLE_BENCH) --bench-top $(IDLE_BENCH_TOP) --runs $(GATE_RUNS) \
                     --simulate '$(CHECK_SIMULATE)' --cases $(FINE_OPEN_DIRS)

fine-open-classes:
	python3 scripts/fine_mutants.py classify --out $(CHECK_DIR)/fine_open_classes $(FINE_OPEN_RUNS) \
	    --classes $(FINE_OPEN_CLASSES) --label '$(FINE_OPEN_LABEL)'

FINE_OPEN_CHECK    = python3 scripts/fine_mutants.py open $(FINE_OPEN_RUNS) --opening-bench $(OPENING_BENCH) \
                     --clock $(REGION_CLOCK) --arguments '$(OPENING_RUN)' --tolerance $(OPENING_TOLERANCE) \
                     --markers $(OPENING_MARKERS)

# The bad inputs are edits of the committed classes and table: the power
# gate fg_found classed as functional passes its run, with shares above
# 99.98 % it passes the opening check, and a gate without a class fails before
# the runs.
FINE_OPEN_CASES := $(CHECK_DIR)/selftest/fine_open_cases
FINE_OPEN_BAD    = $(call last_case,$(1),$(FINE_OPEN_DIRS:%=%/bad))

check-fine-open:
	$(call run_check,fine_open,$(FINE_OPEN_CHECK) --out $(CHECK_DIR)/fine_open --classes $(FINE_OPEN_CLASSES) \
	    --table $(OPENING_TABLE))
	@mkdir -p $(FINE_OPEN_CASES)
	sed -f $(call FINE_OPEN_BAD,found_functional.sed) $(FINE_OPEN_CLASSES) > $(FINE_OPEN_CASES)/found_functional.txt
	sed -f $(call FINE_OPEN_BAD,found_wide.sed) $(OPENING_TABLE) > $(FINE_OPEN_CASES)/found_wide.txt
	sed -f $(call FINE_OPEN_BAD,peak_missing.sed) $(FINE_OPEN_CLASSES) > $(FINE_OPEN_CASES)/peak_missing.txt
	@for case in found_functional:$(FINE_OPEN_CLASSES) found_wide:$(OPENING_TABLE) peak_missing:$(FINE_OPEN_CLASSES); do \
	    ! cmp -s $${case#*:} $(FINE_OPEN_CASES)/$${case%%:*}.txt || { echo "FAIL $${case%%:*}.sed changes nothing"; exit 1; }; \
	done
	$(call expect_failure,fine_open_escapes_bench,u_correlator.u_peak_search.fg_found held open passes +test=workload,\
	    $(FINE_OPEN_CHECK) --out $(CHECK_DIR)/selftest/fine_open_bench --table $(OPENING_TABLE) \
	    --classes $(FINE_OPEN_CASES)/found_functional.txt --gate u_correlator.u_peak_search.fg_found)
	$(call expect_failure,fine_open_escapes_opening,u_correlator.u_peak_search.fg_found held open passes the opening check,\
	    $(FINE_OPEN_CHECK) --out $(CHECK_DIR)/selftest/fine_open_opening --classes $(FINE_OPEN_CLASSES) \
	    --table $(FINE_OPEN_CASES)/found_wide.txt --gate u_correlator.u_peak_search.fg_found)
	$(call expect_failure,fine_open_missing_class,u_tracker.fg_peak has no class,\
	    $(FINE_OPEN_CHECK) --out $(CHECK_DIR)/selftest/fine_open_classes --table $(OPENING_TABLE) \
	    --classes $(FINE_OPEN_CASES)/peak_missing.txt)

ci-layout:
	$(call record_step,layout_through_placement,$(MAKE) --no-print-directory ci-flow)

ci-early:
	$(call record_step,signoff_early,signoff run $(CONFIG) --early build/flow/place.def)

# Release 1.0's outline through placement and its early run, one job of the
# side-by-side layouts
ci-base:
	$(MAKE) --no-print-directory ci-layout ci-early

# The compact outline through placement, with its own checks (spare cells
# among them) and early run. The metal-only patches of earlier releases'
# layouts (revision 1, the drills) and their mask comparison stay in the
# tree and out of CI: the README names the commit at which they run.
ci-compact:
	$(call record_step,compact_through_placement,$(MAKE) --no-print-directory OUTLINE=compact ci-flow)
	$(call record_step,compact_signoff_early,signoff run signoff/$(TOP)_compact.toml --early build/flow_compact/place.def)

# The 100 MHz grade: its function checks on its own RTL at 10 ns, the
# mutants of its early enables, its fine gates' checks on the rebuilt
# enables, and its layout through placement with its checks, equivalence
# and early run
GRADE_CONFIG := signoff/$(TOP)_100.toml
GRADE_CHECKS := design,bench,coverage,mutants

ci-grade:
	$(call record_step,grade_function,signoff run $(GRADE_CONFIG) --only $(GRADE_CHECKS) --out build/signoff/ci_grade)
	$(call record_step,grade_mutants,$(MAKE) --no-print-directory GRADE=100 check-grade-mutants)
	$(call record_step,grade_flag_mutants,$(MAKE) --no-print-directory GRADE=100 check-flag-mutants)
	$(call record_step,grade_gate_opening,$(MAKE) --no-print-directory GRADE=100 check-gate-opening)
	$(call record_step,grade_fine_mutant_list,$(MAKE) --no-print-directory GRADE=100 check-fine-mutant-list)
	$(call record_step,grade_fine_mutants,$(MAKE) --no-print-directory GRADE=100 check-fine-mutants)
	$(call record_step,grade_fine_open,$(MAKE) --no-print-directory GRADE=100 check-fine-open)

ci-grade-layout:
	$(call record_step,grade_through_placement,$(MAKE) --no-print-directory GRADE=100 ci-flow)
	$(call record_step,grade_signoff_early,signoff run $(GRADE_CONFIG) --early build/flow_100/place.def)

# The 1,024-slot derivative's RTL: its function checks, its records with
# LOOP bit 27 clear against the 512-slot RTL, its runs held to the model's
# write cycles, and the mutants of the flag's latency
ci-plan-rtl:
	$(call record_step,plan_function,signoff run $(PLAN_CONFIG) --only $(GRADE_CHECKS) --out build/signoff/ci_plan)
	$(call record_step,plan_compare,$(MAKE) --no-print-directory check-plan-compare PLAN_JOBS=4 CHECK_THREADS=1)
	$(call record_step,plan_flag_mutants,$(MAKE) --no-print-directory check-plan-flag-mutants)

# The 1,024-slot derivative through placement with its checks (the
# floorplan of its own outline among them), equivalence and early run
PLAN_CONFIG := signoff/$(TOP)_plan1024.toml

ci-plan:
	$(call record_step,plan_through_placement,$(MAKE) --no-print-directory PLAN=1024 ci-flow)
	$(call record_step,plan_signoff_early,signoff run $(PLAN_CONFIG) --early build/flow_plan1024/place.def)

ci-summary:
	@cat $(RESULTS)
	@echo "$$(grep -c '^PASS' $(RESULTS)) passed, $$(grep -c '^FAIL' $(RESULTS)) failed"
	@! grep -q '^FAIL' $(RESULTS)
