# ----------------------------------------------------------------------------
# plan_checks.mk    RTL checks of the 1,024-slot derivative
# ----------------------------------------------------------------------------

.PHONY: check-plan-compare check-plan-flag-mutants plan1024-flag-mutants

# ============================================================================
# The derivative with LOOP bit 27 clear against the 512-slot RTL
# ============================================================================

# Each run of the 512-slot levels goes on their RTL, and its counterpart
# under plan1024/ on the derivative's. stale_high is a host's 512-slot plan
# with slot 511's frame_end clear over an earlier plan in PLAN_HIGH. Every
# run of the derivative, depth and boundary too, is also held to the
# model's write cycles, and so are the derivative's two chains of the
# cases of releases 1.7 to 1.10, case by case.
PLAN_COMPARE_RUNS := workload tracking plan regport pattern log threshold reset_smp reset_fab reset_cfg \
                     reset_min masks stale_high
PLAN_OWN_RUNS     := depth boundary plan+depth+sync_credit+early_sync+short_frames+sync_pairs+sync_swaps+short_slot_sync \
                     threshold+late_payload+short_payload+short_header+short_span+held_end+four_payloads+three_contexts+four_contexts
PLAN_JOBS         ?= 1
PLAN_COMPARE       = python3 scripts/plan_compare.py --base design.json --derivative designs/dwelltrack_plan1024.json \
                     --prefix plan1024/ $(CHECK_MODELS:%=--model %) --monitor scripts/grade_monitor.sv \
                     --simulate '$(CHECK_SIMULATE)' --second-top='$(CHECK_SECOND_TOP)' --define='$(CHECK_DEFINE)' \
                     --jobs $(PLAN_JOBS)
PLAN_COMPARE_OUT   = $(CHECK_DIR)/plan_compare
PLAN_COMPARE_BAD   = $(CHECK_DIR)/selftest/plan_compare

# The bad inputs run the derivative again with a mutant of its list against
# the 512-slot runs of the check: every frame of 1,024 slots on stale_high,
# and frame count bit 4 lost from word 0 on masks, whose frame count
# passes 16.
check-plan-compare:
	$(call run_check,plan_compare,$(PLAN_COMPARE) --out $(PLAN_COMPARE_OUT) --runs $(PLAN_COMPARE_RUNS) \
	    --own $(PLAN_OWN_RUNS))
	$(call expect_failure,plan_compare_depth_set,plan1024/stale_high against stale_high: record,\
	    $(PLAN_COMPARE) --out $(PLAN_COMPARE_BAD)/depth_set --runs stale_high --reuse $(PLAN_COMPARE_OUT) \
	    --mutant tests/cases/plan1024_mutants/depth_always_set.sed)
	$(call expect_failure,plan_compare_frame_field,plan1024/masks against masks: record,\
	    $(PLAN_COMPARE) --out $(PLAN_COMPARE_BAD)/frame_field --runs masks --reuse $(PLAN_COMPARE_OUT) \
	    --mutant tests/cases/plan1024_mutants/record_frame_bit_4_lost.sed)

# ============================================================================
# Flag latency
# ============================================================================

# The flag-latency mutants on the derivative's RTL, each of which must fail
# a rise watch of its masks or regport run. The make below takes the RTL
# and its macros from the derivative's design description.
check-plan-flag-mutants:
	$(MAKE) --no-print-directory DESIGN=$(PLAN1024_DESIGN) plan1024-flag-mutants

plan1024-flag-mutants:
	$(call run_check,plan1024_flag_mutants,python3 scripts/change_mutants.py --name plan1024_flag_mutants \
	    --out $(CHECK_DIR)/plan1024_flag_mutants --design $(RTL_FILES) $(CHECK_MODELS:%=--model %) \
	    --bench $(GATE_BENCH) --top tb_dwelltrack --runs '+test=plan1024/masks +period_ns=12.5' \
	    '+test=plan1024/regport +period_ns=12.5' --mutants $(FLAG_MUTANTS) --simulate '$(CHECK_SIMULATE)')
