# ----------------------------------------------------------------------------
# grade_checks.mk    RTL checks of the 100 MHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Bench period
# ============================================================================

# clk_smp period of every bench run that names one
ifeq ($(GRADE),100)
SMP_PERIOD_NS := 10
else
SMP_PERIOD_NS := 12.5
endif

# ============================================================================
# Fine-gate cases
# ============================================================================

# The grade's own folders hold only the cases whose text differs from that
# of the 80 MHz levels, and replace those of the same name. The held-open
# classes name the grade's runs, so the grade keeps a file of its own.
ifeq ($(GRADE),100)
FINE_MUTANT_DIRS  := tests/cases/fine_mutants tests/cases/grade_fine_mutants
FINE_OPEN_DIRS    := tests/cases/fine_open tests/cases/grade_fine_open
FINE_OPEN_CLASSES := tests/cases/grade_fine_open/classes.txt
FINE_OPEN_LABEL   := the 100 MHz grade
endif

# ============================================================================
# Mutants of the grade's pipeline
# ============================================================================

# Mutants of the registers that form the grade's enables a cycle early,
# each of which must fail a bench run of the grade. The mutants that no run
# can catch are kept under survivors/ with their reasons, and are not run.
GRADE_MUTANTS = $(wildcard tests/cases/grade_mutants/*.sed)

.PHONY: check-grade-mutants

ifeq ($(GRADE),100)
check-grade-mutants:
	$(call run_check,grade_mutants,python3 scripts/change_mutants.py --name grade_mutants \
	    --out $(CHECK_DIR)/grade_mutants --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) \
	    --top tb_dwelltrack --runs $(GATE_RUNS) --mutants $(GRADE_MUTANTS) --simulate '$(CHECK_SIMULATE)')
else
check-grade-mutants:
	@$(MAKE) --no-print-directory GRADE=100 $@
endif
