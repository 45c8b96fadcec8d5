# ----------------------------------------------------------------------------
# handoff_sdc.mk    hand-off constraints with the clock arrivals written in
# ----------------------------------------------------------------------------

TOP       ?= dwelltrack
FLOW      ?= build/flow
HANDOFF   ?= build/handoff
FUNC_SDC  ?= constraints/dwelltrack_func.sdc
SHIFT_SDC ?= constraints/dwelltrack_shift.sdc

HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 4
HANDOFF_LOGS    ?= $(FLOW)/logs

# Sign-off run of this layout, read and never written here. Its timing is
# what the hand-off constraints are held to.
HANDOFF_RUN     ?= build/signoff/$(CONFIG_NAME)

# ============================================================================
# Constraints of each mode and corner
# ============================================================================

HANDOFF_SDC_func  := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_func_%.sdc)
HANDOFF_SDC_shift := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_shift_%.sdc)
HANDOFF_SDCS      := $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-selftest
handoff-sdc: $(HANDOFF_SDCS)

# $(call write_handoff_sdc,MODE,SDC) for the corner in the stem
define write_handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	MODE=$(1) CORNER=$* SDC=$(2) SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF) FLOW_DIR=$(FLOW) \
	    THREADS=$(HANDOFF_THREADS) $(HANDOFF_SDC_WRITER) > $(HANDOFF_LOGS)/handoff_sdc_$(1)_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/handoff_sdc_$(1)_$*.log; exit 1; }
endef

# OpenROAD writes them, as the timer of sign-off: in the layout tool the
# project's constraints keep no record of the reference registers that
# they chose, and time a reference register's arrival at output ports
# differently (0.27 ns apart at ss).
HANDOFF_SDC_WRITER = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl

HANDOFF_SDC_INPUTS = $(FLOW)/final.def $(HANDOFF)/$(TOP)_%.spef $(SRAM_LIBS) flow/handoff_sdc.tcl flow/settings.tcl

$(HANDOFF_SDC_func): $(HANDOFF)/$(TOP)_func_%.sdc: $(FUNC_SDC) $(HANDOFF_SDC_INPUTS)
	$(call write_handoff_sdc,func,$(FUNC_SDC))

$(HANDOFF_SDC_shift): $(HANDOFF)/$(TOP)_shift_%.sdc: $(SHIFT_SDC) $(HANDOFF_SDC_INPUTS)
	$(call write_handoff_sdc,shift,$(SHIFT_SDC))

# ============================================================================
# Port slacks
# ============================================================================

HANDOFF_CHECK   ?= $(CHECK_DIR)/handoff_sdc
HANDOFF_CHECKED ?= ss_100C_1v60 ff_n40C_1v95

# The hand-off constraints may differ from the project's by the distance of
# sign-off's reference register from the mean arrival and by the rounding
# of the delays to 1 ps, which stay within 3 ps each on this layout. 10 ps
# holds them with margin and is a fifth of the hold uncertainty.
HANDOFF_TOLERANCE ?= 0.010

# Both sets of constraints are timed in OpenROAD, which sign-off runs, on
# the DEF that sign-off timed, so that the check compares constraints and
# not timers. The layout tool takes another arrival of a reference register
# at output ports (0.27 ns apart at ss), and on min paths it speeds up a
# gate whose inputs switch together, which sign-off's timer does not: at
# the compact layout of release 1.4 an a32oi_1 whose B1 and B2 both follow
# rec_tready lost 33 ps there, and the hold slack of rec_tready was 37.7 ps
# below the project's although the two constraints timed within 0.3 ps in
# OpenROAD.
HANDOFF_TIMER = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_slacks.tcl

# $(call time_ports,SDC,CORNER,LAYOUT,TIMER)
define time_ports
	@mkdir -p $(@D)
	CHECK_NAME=port_slacks CHECK_LIBS="$(PDK_CELLS)/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIBS)" \
	    CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(RUN_LEFS)" CHECK_DB=$(3) CHECK_SDC=$(1) \
	    CHECK_SPEF=$(HANDOFF_RUN)/parasitics/$(2).spef CHECK_OUT=$@ $(4) > $(@:.tsv=.log) 2>&1 \
	    || { tail -20 $(@:.tsv=.log); exit 1; }
endef

HANDOFF_SLACK_INPUTS = $(HANDOFF_RUN)/report.json $(SRAM_LIBS) scripts/port_slacks.tcl scripts/checks_common.tcl

# A run that is missing or wrote no timing stops the check.
$(HANDOFF_RUN)/report.json:
	@echo "no sign-off run in $(HANDOFF_RUN): run the sign-off of this layout first"; exit 1

.PHONY: handoff-run-present
handoff-run-present: $(HANDOFF_RUN)/report.json
	@for corner in $(HANDOFF_CHECKED); do \
	    test -s $(HANDOFF_RUN)/parasitics/$$corner.spef || { echo "$(HANDOFF_RUN): no parasitics at $$corner"; exit 1; }; \
	    for mode in func shift; do \
	        test -s $(HANDOFF_RUN)/timing/$$mode/$$corner/sta.tsv || { echo "$(HANDOFF_RUN): no timing of $$mode at $$corner"; exit 1; }; \
	    done; \
	done

$(HANDOFF_CHECK)/func_%_handoff.tsv: $(HANDOFF)/$(TOP)_func_%.sdc $(FLOW)/final.def $(HANDOFF_SLACK_INPUTS)
	$(call time_ports,$<,$*,$(FLOW)/final.def,$(HANDOFF_TIMER))

$(HANDOFF_CHECK)/shift_%_handoff.tsv: $(HANDOFF)/$(TOP)_shift_%.sdc $(FLOW)/final.def $(HANDOFF_SLACK_INPUTS)
	$(call time_ports,$<,$*,$(FLOW)/final.def,$(HANDOFF_TIMER))

$(HANDOFF_CHECK)/func_%_project.tsv: $(FUNC_SDC) $(FLOW)/final.def $(HANDOFF_SLACK_INPUTS)
	$(call time_ports,$<,$*,$(FLOW)/final.def,$(HANDOFF_TIMER))

$(HANDOFF_CHECK)/shift_%_project.tsv: $(SHIFT_SDC) $(FLOW)/final.def $(HANDOFF_SLACK_INPUTS)
	$(call time_ports,$<,$*,$(FLOW)/final.def,$(HANDOFF_TIMER))

# ============================================================================
# Comparison
# ============================================================================

HANDOFF_SLACKS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CHECKED),\
                  $(HANDOFF_CHECK)/$(mode)_$(corner)_handoff.tsv $(HANDOFF_CHECK)/$(mode)_$(corner)_project.tsv))

# $(call compare_ports,SLACKS,REPORT)
compare_ports = python3 scripts/compare_port_slacks.py --slacks $(1) --signoff $(HANDOFF_RUN) \
                --layout $(FLOW)/final.def --modes func shift --corners $(HANDOFF_CHECKED) \
                --tolerance $(HANDOFF_TOLERANCE) > $(2) 2>&1

handoff-sdc-check: handoff-run-present $(HANDOFF_SLACKS)
	@$(call compare_ports,$(HANDOFF_CHECK),$(HANDOFF_CHECK)/report.txt); status=$$?; \
	cat $(HANDOFF_CHECK)/report.txt; exit $$status

# ============================================================================
# Self-test
# ============================================================================

# Each case under tests/cases/handoff is a sed script that edits a copy of
# the good files, or names one to remove, and the comparison must then fail
# with the message of its first line. Its second line says what it edits:
# "edits: sdc" for the functional constraints at the first corner checked,
# which are then timed again, "edits: FILE" or "removes: FILE" for a file
# of the port slacks.
HANDOFF_CASE_DIR := tests/cases/handoff
HANDOFF_CASES    := $(basename $(notdir $(wildcard $(HANDOFF_CASE_DIR)/*.sed)))
HANDOFF_EDITED   := func_$(firstword $(HANDOFF_CHECKED))

handoff_case_kind   = $(shell sed -n '2s/^\# //p' $(HANDOFF_CASE_DIR)/$(1).sed)
HANDOFF_CASE_SLACKS = $(foreach case,$(HANDOFF_CASES),\
                      $(if $(filter sdc,$(word 2,$(call handoff_case_kind,$(case)))),$(HANDOFF_CHECK)/cases/$(case).tsv))

.PRECIOUS: $(HANDOFF_CHECK)/cases/%.sdc

$(HANDOFF_CHECK)/cases/%.sdc: $(HANDOFF_CASE_DIR)/%.sed $(HANDOFF)/$(TOP)_$(HANDOFF_EDITED).sdc
	@mkdir -p $(@D)
	sed -f $< $(HANDOFF)/$(TOP)_$(HANDOFF_EDITED).sdc > $@
	@! cmp -s $@ $(HANDOFF)/$(TOP)_$(HANDOFF_EDITED).sdc || { echo "$<: the edit changes nothing"; exit 1; }

$(HANDOFF_CHECK)/cases/%.tsv: $(HANDOFF_CHECK)/cases/%.sdc $(FLOW)/final.def $(HANDOFF_SLACK_INPUTS)
	$(call time_ports,$<,$(firstword $(HANDOFF_CHECKED)),$(FLOW)/final.def,$(HANDOFF_TIMER))

handoff-sdc-selftest: $(HANDOFF_SLACKS) $(HANDOFF_CASE_SLACKS)
	@test -n "$(HANDOFF_CASES)" || { echo "no cases in $(HANDOFF_CASE_DIR)"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	    file=$(HANDOFF_CASE_DIR)/$$case.sed; \
	    expect=$$(sed -n '1s/^# expect: //p' $$file); \
	    set -- $$(sed -n '2s/^# //p' $$file); \
	    scratch=$(HANDOFF_CHECK)/cases/$$case; \
	    rm -rf $$scratch; mkdir -p $$scratch; cp $(HANDOFF_SLACKS) $$scratch/; \
	    case "$$1 $$2" in \
	        "edits: sdc") cp $(HANDOFF_CHECK)/cases/$$case.tsv $$scratch/$(HANDOFF_EDITED)_handoff.tsv ;; \
	        "edits: "*) sed -i -f $$file $$scratch/$$2 ;; \
	        "removes: "*) rm $$scratch/$$2 ;; \
	        *) echo "$$file: the second line names no edit"; exit 1 ;; \
	    esac || exit 1; \
	    if $(call compare_ports,$$scratch,$$scratch/report.txt); then \
	        cat $$scratch/report.txt; echo "FAIL $$case passes"; exit 1; \
	    elif [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$scratch/report.txt; then \
	        cat $$scratch/report.txt; echo "FAIL $$case does not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done
