# ----------------------------------------------------------------------------
# handoff_readback.mk    hand-off views read back by a chip top
# ----------------------------------------------------------------------------

FLOW      ?= build/flow
HANDOFF   ?= build/handoff
TOP       ?= dwelltrack
CORNERS   ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc

READBACK_DIR     ?= build/readback$(VARIANT)
READBACK_THREADS ?= 4
READBACK_MODES   := func shift
READBACK_TOP     := $(TOP)_readback
READBACK_CASES   := $(foreach mode,$(READBACK_MODES),$(CORNERS:%=$(mode)_%))

# Largest slack difference at a port between the views and the flat layout,
# in ns. The views lump each port net into a pin capacitance and a table,
# which was seen to move port slacks by up to 14 ps. 20 ps stays under half
# the 50 ps hold uncertainty.
READBACK_TOLERANCE := 0.020

.PHONY: handoff-readback handoff-readback-selftest

# ============================================================================
# Top and port timing
# ============================================================================

# The view of a mode at a corner
readback_lib = $(HANDOFF)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

$(READBACK_DIR)/$(READBACK_TOP).v: $(HANDOFF)/$(TOP).lef scripts/make_readback_top.py
	@mkdir -p $(@D)
	python3 scripts/make_readback_top.py --lef $< --macro $(TOP) --top $(READBACK_TOP) --out $@

# $(call readback_session,LOG,SETTINGS) runs flow/readback.tcl, which fails on
# an SDC name that matches nothing as well as on an error
define readback_session
	@mkdir -p $(READBACK_DIR)/logs
	THREADS=$(READBACK_THREADS) $(2) $(call layout,readback) > $(READBACK_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(READBACK_DIR)/logs/$(1).log; exit 1; }
	@! grep -E '$(LAYOUT_UNMATCHED)' $(READBACK_DIR)/logs/$(1).log || { echo "$(1): SDC names that match nothing"; exit 1; }
endef

# The flat layout with the hand-off parasitics, and the top from the views,
# each with the hand-off SDC of the mode and corner
define readback_rules
$(READBACK_DIR)/flat_$(1)_$(2).tsv: $(FLOW)/final.odb $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/$(TOP)_$(1)_$(2).sdc flow/readback.tcl
	$$(call readback_session,flat_$(1)_$(2),READBACK_ROLE=flat CORNER=$(2) SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc \
	    SPEF=$(HANDOFF)/$(TOP)_$(2).spef OUT=$$@)

$(READBACK_DIR)/top_$(1)_$(2).tsv: $(HANDOFF)/$(TOP).lef $(call readback_lib,$(1),$(2)) $(READBACK_DIR)/$(READBACK_TOP).v \
                                   $(HANDOFF)/$(TOP)_$(1)_$(2).sdc flow/readback.tcl
	$$(call readback_session,top_$(1)_$(2),READBACK_ROLE=top CORNER=$(2) SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc \
	    BLOCK_LEF=$(HANDOFF)/$(TOP).lef BLOCK_LIB=$(call readback_lib,$(1),$(2)) \
	    TOP_NETLIST=$(READBACK_DIR)/$(READBACK_TOP).v TOP_NAME=$(READBACK_TOP) OUT=$$@)
endef

$(foreach mode,$(READBACK_MODES),$(foreach corner,$(CORNERS),$(eval $(call readback_rules,$(mode),$(corner)))))

# The top router takes a wire to every pin of the abstract.
$(READBACK_DIR)/route.txt: $(HANDOFF)/$(TOP).lef $(READBACK_DIR)/$(READBACK_TOP).v flow/readback_route.tcl
	@mkdir -p $(READBACK_DIR)/logs
	THREADS=$(READBACK_THREADS) CHECK_NAME=readback_route BLOCK_LEF=$(HANDOFF)/$(TOP).lef \
	    TOP_NETLIST=$(READBACK_DIR)/$(READBACK_TOP).v TOP_NAME=$(READBACK_TOP) OUT=$@ \
	    $(call layout,readback_route) > $(READBACK_DIR)/logs/route.log 2>&1 \
	    || { tail -20 $(READBACK_DIR)/logs/route.log; exit 1; }

# ============================================================================
# Comparison
# ============================================================================

# $(call readback_compare,NAME,LEF,LIB,TOP TABLE,FLAT TABLE)
readback_compare = python3 scripts/compare_readback.py --name $(1) --macro $(TOP) --lef $(2) --liberty $(3) \
                   --top-pins $(4).pins --top $(4) --flat $(5) --tolerance $(READBACK_TOLERANCE)

# Every mode and corner is compared, and any failure fails the target.
handoff-readback: $(READBACK_CASES:%=$(READBACK_DIR)/flat_%.tsv) $(READBACK_CASES:%=$(READBACK_DIR)/top_%.tsv) \
                  $(READBACK_DIR)/route.txt
	@status=0; \
	echo "== route"; cat $(READBACK_DIR)/route.txt; grep -q '^CHECK .* PASS' $(READBACK_DIR)/route.txt || status=1; \
	for mode in $(READBACK_MODES); do for corner in $(CORNERS); do \
	    lib=$(HANDOFF)/$(TOP)_$$corner.lib; [ $$mode = func ] || lib=$(HANDOFF)/$(TOP)_$${mode}_$$corner.lib; \
	    echo "== $$mode $$corner"; \
	    $(call readback_compare,readback_$${mode}_$$corner,$(HANDOFF)/$(TOP).lef,$$lib,$(READBACK_DIR)/top_$${mode}_$$corner.tsv,$(READBACK_DIR)/flat_$${mode}_$$corner.tsv) \
	        --report $(READBACK_DIR)/$${mode}_$$corner.txt | tee $(READBACK_DIR)/$${mode}_$$corner.log \
	        | grep -v '^note:'; \
	    grep -q '^CHECK .* PASS' $(READBACK_DIR)/$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

# ============================================================================
# Self-test
# ============================================================================

# Each sed case under tests/cases/readback edits one functional view of the
# slow corner (its first line names the view, the second the message that
# the check must give) and must fail in the top session or the comparison.
# Each LEF case there is a small block of its own (its first line names the
# message) that the top router must fail to reach.
READBACK_CASE_DIR := tests/cases/readback
READBACK_SELFTEST := $(READBACK_DIR)/selftest
SELFTEST_CORNER   := ss_100C_1v60

# A case passes when its result.txt holds a failure with the expected message.
readback_verdict = if ! grep -q '^CHECK .* FAIL' $$out/result.txt; then \
                       cat $$out/result.txt; echo "FAIL $$case passes"; exit 1; \
                   elif ! grep -qF -- "$$expect" $$out/result.txt; then \
                       cat $$out/result.txt; echo "FAIL $$case does not report: $$expect"; exit 1; \
                   fi; \
                   echo "ok   $$case fails: $$expect"

handoff-readback-selftest: $(READBACK_DIR)/flat_func_$(SELFTEST_CORNER).tsv $(HANDOFF)/$(TOP).lef \
                           $(HANDOFF)/$(TOP)_$(SELFTEST_CORNER).lib $(HANDOFF)/$(TOP)_func_$(SELFTEST_CORNER).sdc
	@for case in $(READBACK_CASE_DIR)/*.sed; do \
	    name=$$(basename $$case .sed); out=$(READBACK_SELFTEST)/$$name; \
	    view=$$(sed -n '1s/^# view: //p' $$case); expect=$$(sed -n '2s/^# expect: //p' $$case); \
	    rm -rf $$out; mkdir -p $$out; \
	    cp $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_$(SELFTEST_CORNER).lib $$out/; \
	    case $$view in \
	        lef) sed -f $$case $(HANDOFF)/$(TOP).lef > $$out/$(TOP).lef ;; \
	        lib) sed -f $$case $(HANDOFF)/$(TOP)_$(SELFTEST_CORNER).lib > $$out/$(TOP)_$(SELFTEST_CORNER).lib ;; \
	        *) echo "FAIL $$case names no view"; exit 1 ;; \
	    esac; \
	    { python3 scripts/make_readback_top.py --lef $$out/$(TOP).lef --macro $(TOP) --top $(READBACK_TOP) \
	          --out $$out/$(READBACK_TOP).v \
	      && THREADS=$(READBACK_THREADS) READBACK_ROLE=top CORNER=$(SELFTEST_CORNER) \
	          SDC=$(HANDOFF)/$(TOP)_func_$(SELFTEST_CORNER).sdc BLOCK_LEF=$$out/$(TOP).lef \
	          BLOCK_LIB=$$out/$(TOP)_$(SELFTEST_CORNER).lib TOP_NETLIST=$$out/$(READBACK_TOP).v \
	          TOP_NAME=$(READBACK_TOP) OUT=$$out/top.tsv $(call layout,readback) > $$out/session.log 2>&1 \
	      || echo "CHECK readback_$$name FAIL the top session stopped"; \
	      ! grep -E '$(LAYOUT_UNMATCHED)' $$out/session.log > /dev/null \
	      || echo "CHECK readback_$$name FAIL the top session met SDC names that match nothing"; \
	      [ ! -f $$out/top.tsv ] || $(call readback_compare,readback_$$name,$$out/$(TOP).lef,$$out/$(TOP)_$(SELFTEST_CORNER).lib,$$out/top.tsv,$(READBACK_DIR)/flat_func_$(SELFTEST_CORNER).tsv); \
	    } > $$out/result.txt 2>&1; \
	    $(readback_verdict); \
	done
	@for case in $(READBACK_CASE_DIR)/*.lef; do \
	    [ -f $$case ] || continue; \
	    name=$$(basename $$case .lef); out=$(READBACK_SELFTEST)/$$name; \
	    macro=$$(sed -n 's/^MACRO //p' $$case); expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    rm -rf $$out; mkdir -p $$out; \
	    { python3 scripts/make_readback_top.py --lef $$case --macro $$macro --top $${macro}_top --out $$out/top.v \
	      && THREADS=$(READBACK_THREADS) CHECK_NAME=readback_route_$$name BLOCK_LEF=$$case TOP_NETLIST=$$out/top.v \
	          TOP_NAME=$${macro}_top OUT=$$out/route.txt $(call layout,readback_route) > $$out/session.log 2>&1 \
	      || echo "CHECK readback_route_$$name FAIL the route session stopped"; \
	      [ ! -f $$out/route.txt ] || cat $$out/route.txt; \
	    } > $$out/result.txt 2>&1; \
	    $(readback_verdict); \
	done
