# ----------------------------------------------------------------------------
# grade_compare.mk    the 100 MHz grade against the 80 MHz RTL
# ----------------------------------------------------------------------------

.PHONY: check-grade-compare

GRADE_BASE     := design.json
GRADE_DESIGN   := designs/dwelltrack_100.json
GRADE_CASES    := tests/cases/grade_compare
GRADE_LATENCY  := $(GRADE_CASES)/latency.txt
GRADE_OUT       = $(CHECK_DIR)/grade_compare
GRADE_SELFTEST  = $(CHECK_DIR)/selftest/grade_compare

# The bench plan of the log and reset runs starts after register-port
# writes, and the masks case races mask loads against record writes, so
# their records, reads and flags move with the clk_smp period on the 80 MHz
# RTL alone. They are held to the 80 MHz RTL's own difference at 12.5 ns.
GRADE_PERIOD_BOUND := log reset_smp reset_fab reset_cfg reset_min masks

# Runs at a time, each with the simulator's own threads
GRADE_JOBS     ?= 1

GRADE_COMPARE   = python3 scripts/grade_compare.py --base $(GRADE_BASE) --grade $(GRADE_DESIGN) \
                  $(CHECK_MODELS:%=--model %) --monitor scripts/grade_monitor.sv \
                  --period-bound $(GRADE_PERIOD_BOUND) --simulate '$(CHECK_SIMULATE)' \
                  --second-top='$(CHECK_SECOND_TOP)' --define='$(CHECK_DEFINE)' --jobs $(GRADE_JOBS)
GRADE_WRITES    = $(GRADE_SELFTEST)/writes

# The bad inputs take the runs of the check again, and a mutant runs its
# configuration anew: the grade against the 80 MHz RTL, the 80 MHz RTL at
# 12.5 ns against the model. The model's cycles of one record are moved in
# a copy of the cases' writes.hex, once in a run of one case and once in the
# second case of a chain, and a record of a later case of that chain is left
# out.
check-grade-compare:
	$(call run_check,grade_compare,$(GRADE_COMPARE) --out $(GRADE_OUT) --latency $(GRADE_LATENCY))
	$(call expect_failure,grade_flag_late,viol_flag on cycle|+1 against the 80 MHz RTL$(comma) where the table states 0,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/flag_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --mutant $(GRADE_CASES)/flag_late.sed)
	$(call expect_failure,grade_record_late,record_write on cycle|+1 against the 80 MHz RTL$(comma) where the table states 0,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/record_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --mutant $(GRADE_CASES)/record_late.sed)
	@mkdir -p $(GRADE_SELFTEST)/empty
	sed -f $(GRADE_CASES)/flag_stated_late.sed $(GRADE_LATENCY) > $(GRADE_SELFTEST)/flag_stated_late.txt
	@! cmp -s $(GRADE_LATENCY) $(GRADE_SELFTEST)/flag_stated_late.txt || { echo "FAIL flag_stated_late.sed changes nothing"; exit 1; }
	$(call expect_failure,grade_flag_stated_late,viol_flag on cycle|+0 against the 80 MHz RTL$(comma) where the table states 1,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/flag_stated_late --latency $(GRADE_SELFTEST)/flag_stated_late.txt \
	    --reuse $(GRADE_OUT))
	sed -f $(GRADE_CASES)/latency_unparsed.sed $(GRADE_LATENCY) > $(GRADE_SELFTEST)/latency_unparsed.txt
	@! cmp -s $(GRADE_LATENCY) $(GRADE_SELFTEST)/latency_unparsed.txt || { echo "FAIL latency_unparsed.sed changes nothing"; exit 1; }
	$(call expect_failure,grade_latency_unparsed,unparsed line,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/latency_unparsed --latency $(GRADE_SELFTEST)/latency_unparsed.txt \
	    --reuse $(GRADE_OUT))
	$(call expect_failure,grade_runs_missing,no log,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/runs_missing --latency $(GRADE_LATENCY) --reuse $(GRADE_SELFTEST)/empty)
	$(call expect_failure,base_record_late,on the 80 MHz RTL at 12.5 ns$(comma) against the model|+1 against the model,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/base_record_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --mutant $(GRADE_CASES)/record_late.sed --mutate rtl80_12.5ns)
	$(call expect_failure,base_flag_late,on the 80 MHz RTL at 12.5 ns$(comma) against the model|where the interface states 1,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/base_flag_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --mutant $(GRADE_CASES)/flag_late.sed --mutate rtl80_12.5ns)
	@rm -rf $(GRADE_WRITES) && mkdir -p $(GRADE_WRITES)
	@cd tests/cases && for run in */writes.hex; do mkdir -p $(abspath $(GRADE_WRITES))/$$(dirname $$run); \
	    cp $$run $(abspath $(GRADE_WRITES))/$$run; done
	sed -i -f $(GRADE_CASES)/writes_late.sed $(GRADE_WRITES)/tracking/writes.hex
	@! cmp -s tests/cases/tracking/writes.hex $(GRADE_WRITES)/tracking/writes.hex \
	    || { echo "FAIL writes_late.sed changes nothing"; exit 1; }
	$(call expect_failure,grade_writes_late,tracking on the 80 MHz RTL at 12.5 ns$(comma) against the model|-1 against the model,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/writes_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --writes $(GRADE_WRITES))
	cp tests/cases/tracking/writes.hex $(GRADE_WRITES)/tracking/writes.hex
	sed -i -f $(GRADE_CASES)/chain_writes_late.sed $(GRADE_WRITES)/late_payload/writes.hex
	@! cmp -s tests/cases/late_payload/writes.hex $(GRADE_WRITES)/late_payload/writes.hex \
	    || { echo "FAIL chain_writes_late.sed changes nothing"; exit 1; }
	$(call expect_failure,grade_chain_writes_late,on the 80 MHz RTL at 12.5 ns$(comma) case late_payload against the model|-1 against the model,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/chain_writes_late --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --writes $(GRADE_WRITES))
	cp tests/cases/late_payload/writes.hex $(GRADE_WRITES)/late_payload/writes.hex
	sed -i -f $(GRADE_CASES)/chain_record_missing.sed $(GRADE_WRITES)/short_payload/writes.hex
	@! cmp -s tests/cases/short_payload/writes.hex $(GRADE_WRITES)/short_payload/writes.hex \
	    || { echo "FAIL chain_record_missing.sed changes nothing"; exit 1; }
	$(call expect_failure,grade_chain_record_missing,case short_payload against the model: record 12 ,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/chain_record_missing --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --writes $(GRADE_WRITES))
	$(call expect_failure,grade_writes_missing,no model records,\
	    $(GRADE_COMPARE) --out $(GRADE_SELFTEST)/writes_missing --latency $(GRADE_LATENCY) --reuse $(GRADE_OUT) \
	    --writes $(GRADE_SELFTEST)/empty)
