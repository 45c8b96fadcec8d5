# ----------------------------------------------------------------------------
# Makefile    synthesis, layout and checks of the dwell tracker
# ----------------------------------------------------------------------------

TOP       := dwelltrack
DESIGN    ?= design.json
FLOW      := build/flow
THREADS   := 8
FUNC_SDC  := constraints/dwelltrack_func.sdc
SHIFT_SDC := constraints/dwelltrack_shift.sdc

RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# ============================================================================
# Kit
# ============================================================================

PDK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PDK_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM  := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB  := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF  := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAMS:%=$(FLOW)/lib/%.lib)
SRAM_LEFS := $(SRAMS:%=$(PDK_SRAMS)/lef/%.lef)
NETLIST   := $(FLOW)/synth/$(TOP).v

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-selftest eqcheck FORCE

synth:     $(NETLIST)
floorplan: $(FLOW)/pdn.odb
place:     $(FLOW)/place.odb

# Synthesis through global placement with every check, then equivalence
ci-flow: place check-floorplan check-floorplan-selftest eqcheck

# ============================================================================
# Checksums
# ============================================================================

# A checksum file is rewritten only when the content of what it covers
# changes, so a stage is redone for a changed input and never for a touched one.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SETTINGS := flow/settings.tcl

$(FLOW)/sums/synth.sum: FORCE $(SRAM_LIBS)
	$(call checksum,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS) $(CELL_LIB))

$(FLOW)/sums/floorplan.sum: FORCE $(NETLIST)
	$(call checksum,$(NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl)

$(FLOW)/sums/scan.sum: FORCE $(FLOW)/floorplan.odb
	$(call checksum,$(FLOW)/floorplan.odb $(FLOW_SETTINGS) flow/scan.tcl)

$(FLOW)/sums/pdn.sum: FORCE $(FLOW)/scan.odb
	$(call checksum,$(FLOW)/scan.odb $(FLOW_SETTINGS) flow/pdn.tcl)

$(FLOW)/sums/place.sum: FORCE $(FLOW)/pdn.odb
	$(call checksum,$(FLOW)/pdn.odb $(FLOW_SETTINGS) flow/place.tcl flow/stitch.tcl $(FUNC_SDC))

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# Run-time copies of the SRAM views without the 0.04 ns limit on address
# and mask pins, which no cell meets
$(FLOW)/lib/%.lib: $(PDK_SRAMS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Copies for the fast corner under their own library name, since a library
# name can be read only once in a session
$(FLOW)/lib/fast/%.lib: $(FLOW)/lib/%.lib
	@mkdir -p $(@D)
	sed '0,/^ *library *(/s/^\( *library *( *"\?\)\([A-Za-z0-9_]*\)/\1\2_fast/' $< > $@

$(NETLIST): $(FLOW)/sums/synth.sum
	@mkdir -p $(@D) $(FLOW)/logs $(FLOW)/reports
	$(SYNTHESIZE) > $(FLOW)/logs/synth.log 2>&1 || { tail -20 $(FLOW)/logs/synth.log; exit 1; }
	@! grep -E '$(SYNTH_UNMATCHED)' $(FLOW)/logs/synth.log || { echo "synthesis: SDC names that match nothing"; exit 1; }

# ============================================================================
# Layout
# ============================================================================

# $(call stage,NAME) runs one stage of the layout and keeps its log
define stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(call layout,$(1)) > $(FLOW)/logs/$(1).log 2>&1 || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }
	@! grep -E '$(LAYOUT_UNMATCHED)' $(FLOW)/logs/$(1).log || { echo "$(1): SDC names that match nothing"; exit 1; }
endef

$(FLOW)/floorplan.odb: $(FLOW)/sums/floorplan.sum
	$(call stage,floorplan)

$(FLOW)/scan.odb: $(FLOW)/sums/scan.sum
	$(call stage,scan)

$(FLOW)/pdn.odb: $(FLOW)/sums/pdn.sum
	$(call stage,pdn)

$(FLOW)/place.odb: $(FLOW)/sums/place.sum
	$(call stage,place)

# ============================================================================
# Checks
# ============================================================================

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

check-floorplan: $(FLOW)/pdn.odb $(FLOW)/place.odb
	$(CHECK_FLOORPLAN) --stage floorplan $(FLOW)/pdn.def
	$(CHECK_FLOORPLAN) --stage place $(FLOW)/place.def

# Every case under tests/cases must fail with the message its first line
# names, and the layout of this build must pass.
check-floorplan-selftest: $(FLOW)/pdn.odb $(FLOW)/place.odb
	@for case in tests/cases/*.def; do \
	    stage=$$(sed -n '2s/^# stage: //p' $$case); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    if $(CHECK_FLOORPLAN) --stage $$stage $$case > $(FLOW)/reports/selftest.txt 2>&1; then \
	        echo "FAIL $$case passed"; exit 1; \
	    elif ! grep -qF "FAIL $$expect" $(FLOW)/reports/selftest.txt; then \
	        cat $(FLOW)/reports/selftest.txt; echo "FAIL $$case did not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done
	$(CHECK_FLOORPLAN) --stage floorplan $(FLOW)/pdn.def | tail -1
	$(CHECK_FLOORPLAN) --stage place $(FLOW)/place.def | tail -1

# ============================================================================
# Equivalence
# ============================================================================

# The placed netlist, scan outputs removed and scan_en held low, against the RTL
eqcheck: $(FLOW)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) > $(FLOW)/logs/reference.log 2>&1 || { tail -20 $(FLOW)/logs/reference.log; exit 1; }
	$(EQUIV_NETLIST)
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB)
	$(EQUIVALENCE) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log
include ci.mk
