# ----------------------------------------------------------------------------
# ci.mk    checks run on every landing
# ----------------------------------------------------------------------------

CONFIG := signoff/dwelltrack.toml

# A comma would split the argument of record_step, so the list is a variable
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
RESULTS = build/ci/results.txt

.PHONY: ci ci-model ci-function ci-layout ci-early ci-compact ci-summary check-change-mutants check-behaviour-mutants

# Each step records its outcome, so that one failure does not hide the rest
define record_step
	@mkdir -p build/ci
	@if $(2) > build/ci/$(1).log 2>&1; then echo "PASS $(1)" >> $(RESULTS); \
	 else echo "FAIL $(1)" >> $(RESULTS); tail -30 build/ci/$(1).log; fi
	@tail -3 build/ci/$(1).log
endef

ci:
	@rm -rf build/ci
	$(MAKE) --no-print-directory ci-model ci-function ci-layout ci-early ci-compact ci-summary

ci-model:
	$(call record_step,model,python3 model/test_model.py)
	$(call record_step,cases,python3 model/make_cases.py --out build/ci/cases && \
	  for run in build/ci/cases/*/; do diff -r $$run tests/cases/$$(basename $$run) || exit 1; done)

ci-function:
	$(call record_step,signoff_function,signoff run $(CONFIG) --only $(FUNCTION_CHECKS))
	$(call record_step,gate_mutants,$(MAKE) --no-print-directory check-gate-mutants)
	$(call record_step,change_mutants,$(MAKE) --no-print-directory check-change-mutants)
	$(call record_step,behaviour_mutants,$(MAKE) --no-print-directory check-behaviour-mutants)

# Mutants of the violation masks (metal revision 1), each of which must fail
# the masks run
CHANGE_MUTANTS = $(wildcard tests/cases/change_mutants/*.sed)

check-change-mutants:
	$(call run_check,change_mutants,python3 scripts/change_mutants.py --out $(CHECK_DIR)/change_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs '+test=masks +period_ns=12.5' --mutants $(CHANGE_MUTANTS) --simulate '$(CHECK_SIMULATE)')

# Mutants of two points of known behaviour (a dropped record sets no flag,
# and a clk_smp reset after a clk_cfg reset restores the reset values),
# each of which must fail its run. The reset_cfg run goes first, because
# the second mutant leaves LOOP's image unknown at power-up.
BEHAVIOUR_MUTANTS = $(wildcard tests/cases/behaviour_mutants/*.sed)

check-behaviour-mutants:
	$(call run_check,behaviour_mutants,python3 scripts/change_mutants.py --name behaviour_mutants --out $(CHECK_DIR)/behaviour_mutants \
	    --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) --bench $(GATE_BENCH) --top tb_dwelltrack \
	    --runs '+test=reset_cfg +period_ns=12.5' '+test=log +period_ns=12.5' --mutants $(BEHAVIOUR_MUTANTS) \
	    --simulate '$(CHECK_SIMULATE)')

ci-layout:
	$(call record_step,layout_through_placement,$(MAKE) --no-print-directory ci-flow)

ci-early:
	$(call record_step,signoff_early,signoff run $(CONFIG) --early build/flow/place.def)

# The compact outline through placement, with its own checks (spare cells
# among them) and early run, the mask comparison of metal-only ECOs, and
# the revision 1 patch derived again from the RTL
ci-compact:
	$(call record_step,compact_through_placement,$(MAKE) --no-print-directory OUTLINE=compact ci-flow)
	$(call record_step,gds_layers_selftest,$(MAKE) --no-print-directory check-gds-layers-selftest)
	$(call record_step,revision_1_patch,$(MAKE) --no-print-directory check-eco-patch)
	$(call record_step,compact_signoff_early,signoff run signoff/$(TOP)_compact.toml --early build/flow_compact/place.def)

ci-summary:
	@cat $(RESULTS)
	@echo "$$(grep -c '^PASS' $(RESULTS)) passed, $$(grep -c '^FAIL' $(RESULTS)) failed"
	@! grep -q '^FAIL' $(RESULTS)
