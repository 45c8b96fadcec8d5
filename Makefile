# ----------------------------------------------------------------------------
# Makefile    synthesis, layout and checks of the dwell tracker
# ----------------------------------------------------------------------------

TOP       := dwelltrack
DESIGN    ?= design.json

# The outline: base (release 1.0, the default) or compact. Each has its own
# build folders, sign-off configuration, feed points and picture; both lay
# out the one netlist that synthesis writes into build/flow.
OUTLINE   ?= base
export OUTLINE
ifeq ($(OUTLINE),base)
VARIANT   :=
else ifeq ($(OUTLINE),compact)
VARIANT   := _compact
else ifeq ($(OUTLINE)$(PLAN),plan10241024)
VARIANT   := _plan1024
else
$(error OUTLINE is base or compact, not $(OUTLINE))
endif
SYNTH_FLOW ?= build/flow
FUNC_SDC  := constraints/dwelltrack_func.sdc

# The speed grade: 80 (MHz, the default) or 100. The 100 MHz grade is a level
# of its own, dwelltrack_100, in release 1.0's outline, with its own design
# description, which selects its pipeline, its own synthesis and constraints.
GRADE     ?= 80
ifeq ($(GRADE),100)
ifneq ($(OUTLINE),base)
$(error the 100 MHz grade is laid out in release 1.0's outline only: OUTLINE=base)
endif
VARIANT   := _100
DESIGN    := designs/dwelltrack_100.json
SYNTH_FLOW := build/flow_100
FUNC_SDC  := constraints/dwelltrack_100_func.sdc
# The trunk report gives the offset of every port register from the mean
# clock arrival, which the port budgets of 10 ns leave little room for.
PORT_REGISTERS := smp_* viol_flag rec_* cfg_*
# The bench runs clk_smp at 12.5 ns unless told otherwise.
BENCH_PERIOD := +period_ns=10
else ifneq ($(GRADE),80)
$(error GRADE is 80 or 100, not $(GRADE))
endif

# The plan depth: 512 slots (the default) or 1024. The 1,024-slot derivative
# is a level of its own, dwelltrack_plan1024, at 80 MHz with nine SRAMs in an
# outline of its own, with its own design description, synthesis, build
# folders and sign-off configuration.
PLAN      ?= 512
ifeq ($(PLAN),1024)
ifneq ($(filter base plan1024,$(OUTLINE))$(GRADE),$(OUTLINE)80)
$(error the 1,024-slot derivative has an outline of its own at 80 MHz: OUTLINE=base GRADE=80)
endif
override OUTLINE := plan1024
VARIANT   := _plan1024
DESIGN    := designs/dwelltrack_plan1024.json
SYNTH_FLOW := build/flow_plan1024
FUNC_SDC  := constraints/dwelltrack_func.sdc
# The trunk report gives the offset of every port register from the mean
# clock arrival, which must stay within 0.5 ns.
PORT_REGISTERS := smp_* viol_flag rec_* cfg_*
# The bench takes the derivative's cases from a folder of their own.
BENCH_CASES := plan1024/
else ifneq ($(PLAN),512)
$(error PLAN is 512 or 1024, not $(PLAN))
endif
export FUNC_SDC GRADE PLAN
SYNTH_DIR := $(SYNTH_FLOW)/synth
export SYNTH_DIR
FLOW      := build/flow$(VARIANT)
CONFIG_NAME := $(TOP)$(VARIANT)
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
LAYOUT_IMAGE := doc/layout$(VARIANT).png
CHECK_DIR := build/checks$(VARIANT)
THREADS   := 8
SHIFT_SDC := constraints/dwelltrack_shift.sdc

RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# Macros that the level's design description defines, which select the
# 100 MHz grade's pipeline
RTL_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))')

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
SYNTH_SRAM_LIBS := $(SRAMS:%=$(SYNTH_FLOW)/lib/%.lib)
SRAM_LEFS := $(SRAMS:%=$(PDK_SRAMS)/lef/%.lef)
FAST_LIBS := $(SRAMS:%=$(FLOW)/lib/fast/%.lib)
RUN_LEFS  := $(SRAMS:%=$(FLOW)/lef/%.lef)
NETLIST   := $(SYNTH_FLOW)/synth/$(TOP).v

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route recover eco final gds image handoff signoff own-checks ci-flow check-floorplan check-floorplan-selftest \
        sources check-sources equivalence FORCE

synth:     $(NETLIST)
floorplan: $(FLOW)/pdn.odb
place:     $(FLOW)/place.odb
cts:       $(FLOW)/cts.odb
route:     $(FLOW)/route.odb
recover:   $(FLOW)/recover.odb
eco:       $(FLOW)/eco.odb
final:     $(FLOW)/final.odb
gds:       $(FLOW)/final.gds
image:     $(LAYOUT_IMAGE)

# Synthesis through global placement with every check, then equivalence
SPARES := $(filter compact,$(OUTLINE))
ci-flow: place check-floorplan check-floorplan-selftest check-sources $(if $(SPARES),check-spares check-spares-selftest) equivalence

# ============================================================================
# Checksums
# ============================================================================

# A checksum file is rewritten only when the content of what it covers
# changes, so a stage is redone for a changed input and never for a touched one.
# Its draft carries the shell's process number, since makes that run side by
# side in one checkout evaluate the same checksum.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FLOW_SETTINGS := flow/settings.tcl

$(SYNTH_FLOW)/sums/synth.sum: FORCE $(SYNTH_SRAM_LIBS)
	$(call checksum,$(DESIGN) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SYNTH_SRAM_LIBS) $(CELL_LIB))

$(FLOW)/sums/floorplan.sum: FORCE $(NETLIST) $(RUN_LEFS) $(SRAM_LIBS)
	$(call checksum,$(NETLIST) $(RUN_LEFS) $(FLOW_SETTINGS) flow/floorplan.tcl $(wildcard flow/pins_*.tcl))

$(FLOW)/sums/scan.sum: FORCE $(FLOW)/floorplan.odb
	$(call checksum,$(FLOW)/floorplan.odb $(FLOW_SETTINGS) flow/scan.tcl)

$(FLOW)/sums/pdn.sum: FORCE $(FLOW)/scan.odb
	$(call checksum,$(FLOW)/scan.odb $(FLOW_SETTINGS) flow/pdn.tcl)

$(FLOW)/sums/place.sum: FORCE $(FLOW)/pdn.odb
	$(call checksum,$(FLOW)/pdn.odb $(FLOW_SETTINGS) flow/place.tcl flow/stitch.tcl flow/spares.tcl scripts/spare_islands.py $(FUNC_SDC))

$(FLOW)/sums/cts.sum: FORCE $(FLOW)/place.odb $(FAST_LIBS)
	$(call checksum,$(FLOW)/place.odb $(FAST_LIBS) $(FLOW_SETTINGS) tools/layout_hook.tcl flow/cts.tcl flow/clock_report.tcl $(FUNC_SDC))

$(FLOW)/sums/route.sum: FORCE $(FLOW)/cts.odb
	$(call checksum,$(FLOW)/cts.odb $(FLOW_SETTINGS) flow/route.tcl flow/clock_report.tcl $(FUNC_SDC))

$(FLOW)/sums/recover.sum: FORCE $(FLOW)/route.odb
	$(call checksum,$(FLOW)/route.odb $(FLOW_SETTINGS) flow/recover.tcl flow/clock_report.tcl $(FUNC_SDC))

$(FLOW)/sums/eco.sum: FORCE $(FLOW)/recover.odb
	$(call checksum,$(FLOW)/recover.odb $(FLOW_SETTINGS) flow/eco.tcl flow/clock_report.tcl $(FUNC_SDC))

$(FLOW)/sums/final.sum: FORCE $(FLOW)/eco.odb
	$(call checksum,$(FLOW)/eco.odb $(FLOW_SETTINGS) flow/final.tcl $(FUNC_SDC))

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# Run-time copies of the SRAM views without the 0.04 ns limit on address
# and mask pins, which no cell meets
$(FLOW)/lib/%.lib: $(PDK_SRAMS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

ifneq ($(FLOW),$(SYNTH_FLOW))
$(SYNTH_FLOW)/lib/%.lib: $(PDK_SRAMS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
endif

# Copies for the fast corner under their own library name, since a library
# name can be read only once in a session
$(FLOW)/lib/fast/%.lib: $(FLOW)/lib/%.lib
	@mkdir -p $(@D)
	sed '0,/^ *library *(/s/^\( *library *( *"\?\)\([A-Za-z0-9_]*\)/\1\2_fast/' $< > $@

# Copies of the SRAM abstracts with an antenna gate area on every input,
# which the kit's LEF leaves out, so that the router protects those nets
$(FLOW)/lef/%.lef: $(PDK_SRAMS)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(NETLIST): $(SYNTH_FLOW)/sums/synth.sum
	@mkdir -p $(@D) $(SYNTH_FLOW)/logs $(SYNTH_FLOW)/reports
	$(SYNTHESIZE) > $(SYNTH_FLOW)/logs/synth.log 2>&1 || { tail -20 $(SYNTH_FLOW)/logs/synth.log; exit 1; }
	@! grep -E '$(SYNTH_UNMATCHED)' $(SYNTH_FLOW)/logs/synth.log || { echo "synthesis: SDC names that match nothing"; exit 1; }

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

$(FLOW)/cts.odb: $(FLOW)/sums/cts.sum
	$(call stage,cts)

$(FLOW)/route.odb: $(FLOW)/sums/route.sum
	$(call stage,route)

$(FLOW)/recover.odb: $(FLOW)/sums/recover.sum
	$(call stage,recover)

$(FLOW)/eco.odb: $(FLOW)/sums/eco.sum
	$(call stage,eco)

$(FLOW)/final.odb: $(FLOW)/sums/final.sum
	$(call stage,final)

# ============================================================================
# Checks
# ============================================================================

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

check-floorplan: $(FLOW)/pdn.odb $(FLOW)/place.odb
	$(CHECK_FLOORPLAN) --outline $(OUTLINE) --stage floorplan $(FLOW)/pdn.def
	$(CHECK_FLOORPLAN) --outline $(OUTLINE) --stage place $(FLOW)/place.def

# Every case under tests/cases must fail with the message its first line
# names, checked against the outline its third line names (base if none),
# and the layout of this build must pass.
check-floorplan-selftest: $(FLOW)/pdn.odb $(FLOW)/place.odb
	@for case in tests/cases/*.def; do \
	    stage=$$(sed -n '2s/^# stage: //p' $$case); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    outline=$$(sed -n '3s/^# outline: //p' $$case); \
	    if $(CHECK_FLOORPLAN) --outline $${outline:-base} --stage $$stage $$case > $(FLOW)/reports/selftest.txt 2>&1; then \
	        echo "FAIL $$case passed"; exit 1; \
	    elif ! grep -qF "FAIL $$expect" $(FLOW)/reports/selftest.txt; then \
	        cat $(FLOW)/reports/selftest.txt; echo "FAIL $$case did not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done
	$(CHECK_FLOORPLAN) --outline $(OUTLINE) --stage floorplan $(FLOW)/pdn.def | tail -1
	$(CHECK_FLOORPLAN) --outline $(OUTLINE) --stage place $(FLOW)/place.def | tail -1

# ============================================================================
# Spare cells
# ============================================================================

# The compact outline carries spare-cell islands. Each case under
# tests/cases/spares edits the placed layout and must fail with the message
# that its first line names.
CHECK_SPARES := python3 scripts/check_spares.py --settings $(FLOW_SETTINGS) --outline $(OUTLINE) \
                $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))
SPARE_CASES  := $(wildcard tests/cases/spares/*.sed)

.PHONY: check-spares check-spares-selftest

check-spares: $(FLOW)/place.odb
	$(CHECK_SPARES) --list $(FLOW)/reports/spares_place.txt $(FLOW)/place.def

check-spares-selftest: $(FLOW)/place.odb
	@mkdir -p $(FLOW)/reports/spare_cases
	@for case in $(SPARE_CASES); do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    edited=$(FLOW)/reports/spare_cases/$$(basename $$case .sed).def; \
	    sed -f $$case $(FLOW)/place.def > $$edited; \
	    if cmp -s $$edited $(FLOW)/place.def; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	    if $(CHECK_SPARES) --share $$edited > $$edited.txt 2>&1; then \
	        echo "FAIL $$case passed"; exit 1; \
	    elif ! grep -qF "FAIL $$expect" $$edited.txt; then \
	        cat $$edited.txt; echo "FAIL $$case did not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done

# ============================================================================
# Supply feed points
# ============================================================================

# The IR-drop analysis feeds the met5 straps at their ends on the west and
# east edges. The committed points must be those of this grid, and a strap
# that stops short of an edge must fail the check.
SOURCES      := signoff/$(CONFIG_NAME).sources.toml
SOURCES_CASE := tests/cases/checks/sources_short.def

sources: $(FLOW)/pdn.odb
	python3 scripts/supply_sources.py $(FLOW)/pdn.def --out $(SOURCES)

check-sources: $(FLOW)/pdn.odb
	@if python3 scripts/supply_sources.py $(SOURCES_CASE) > $(FLOW)/reports/sources_case.txt 2>&1; then \
	    echo "FAIL $(SOURCES_CASE) passed"; exit 1; \
	else \
	    echo "ok   $(SOURCES_CASE) fails: $$(head -1 $(FLOW)/reports/sources_case.txt)"; \
	fi
	python3 scripts/supply_sources.py $(FLOW)/pdn.def --check $(SOURCES)

# ============================================================================
# Equivalence
# ============================================================================

# The placed netlist, scan outputs removed and scan_en held low, against the RTL
equivalence: $(FLOW)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) > $(FLOW)/logs/reference.log 2>&1 || { tail -20 $(FLOW)/logs/reference.log; exit 1; }
	$(EQUIV_NETLIST)
	cp -r $(SYNTH_FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB)
	$(EQUIVALENCE) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log
include scripts/grade_checks.mk
include ci.mk

# ============================================================================
# GDS and picture
# ============================================================================

PLATFORM_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(SRAMS:%=$(PDK_SRAMS)/gds/%.gds)

$(FLOW)/final.gds: $(FLOW)/final.odb flow/merge_gds.py
	klayout -zz -rd top=$(TOP) -rd def_file=$(FLOW)/final.def -rd tech_file=$(PLATFORM)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(RUN_LEFS))" \
	    -rd gds_files="$(PLATFORM_GDS) $(SRAM_GDS)" -rd out_file=$@ \
	    -r flow/merge_gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }

# The spare-cell islands of the compact outline, marked over met1
SPARES_IMAGE := doc/layout$(VARIANT)_spares.png

$(SPARES_IMAGE): $(FLOW)/final.gds flow/spares_image.py
	klayout -zz -rd gds_file=$(FLOW)/final.gds -rd def_file=$(FLOW)/final.def -rd cell_lef=$(CELL_LEF) \
	    -rd out_file=$@ -r flow/spares_image.py > $(FLOW)/logs/spares_image.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/spares_image.log; exit 1; }

# The fine gates of release 1.4 and their leaf buffers, marked over met1
FINE_GATES_IMAGE := doc/layout$(VARIANT)_fine_gates.png

.PHONY: fine-gates-image
fine-gates-image: $(FINE_GATES_IMAGE)

$(FINE_GATES_IMAGE): $(FLOW)/final.gds flow/fine_gates_image.py
	klayout -zz -rd gds_file=$(FLOW)/final.gds -rd def_file=$(FLOW)/final.def -rd cell_lef=$(CELL_LEF) \
	    -rd out_file=$@ -r flow/fine_gates_image.py > $(FLOW)/logs/fine_gates_image.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/fine_gates_image.log; exit 1; }
	@tail -1 $(FLOW)/logs/fine_gates_image.log

# The registers that form the 100 MHz grade's enables a cycle early, and
# the gates that they open, marked over met1
ENABLES_IMAGE := doc/layout_100_enables.png

$(ENABLES_IMAGE): $(FLOW)/final.gds flow/enable_registers_image.py
	klayout -zz -rd gds_file=$(FLOW)/final.gds -rd def_file=$(FLOW)/final.def -rd cell_lef=$(CELL_LEF) \
	    -rd out_file=$@ -r flow/enable_registers_image.py > $(FLOW)/logs/enables_image.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/enables_image.log; exit 1; }
	@tail -1 $(FLOW)/logs/enables_image.log

$(LAYOUT_IMAGE): $(FLOW)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(RUN_LEFS)" \
	    DEF=$(FLOW)/final.def IMAGE=$@ openroad -exit -no_init flow/image.tcl > $(FLOW)/logs/image.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/image.log; exit 1; }

# ============================================================================
# Metal-only ECO drills
# ============================================================================

# A drill patches release 1.2's compact layout, rebuilt from its commit for
# metal revision 1, through its spare cells (make OUTLINE=compact drill-a),
# as runs d1 and d2 did on the same layout. Only the patched nets are routed,
# with met4 and met5 held; the GDS is then compared with the base layer by
# layer, and the drill has a sign-off configuration of its own.
DRILLS     := a b
DRILL_BASE := build/compact_12/build/flow_compact
DRILL_LEF  := build/compact_12/build/handoff_compact/$(TOP).lef

.PHONY: $(DRILLS:%=drill-%) $(DRILLS:%=drill-signoff-%)
.PRECIOUS: build/drill_%/sums/eco.sum build/drill_%/final.odb build/drill_%/final.gds

$(DRILLS:%=drill-%): drill-%: build/drill_%/final.gds build/drill_%/reports/gds_layers.txt build/drill_%/reports/eco_cases.txt \
                       build/drill_%/reports/lef_check.txt

build/drill_%/sums/eco.sum: FORCE $(DRILL_BASE)/final.odb
	$(call checksum,$(DRILL_BASE)/final.odb eco/drill_$*.tcl $(FLOW_SETTINGS) flow/eco_metal.tcl)

build/drill_%/final.odb: build/drill_%/sums/eco.sum
	@test "$(OUTLINE)" = compact || { echo "drills patch the compact outline: make OUTLINE=compact"; exit 1; }
	@mkdir -p $(@D)/logs
	rm -rf $(@D)/lef $(@D)/lib && cp -r $(DRILL_BASE)/lef $(DRILL_BASE)/lib $(@D)/
	ECO_DIR=$(@D) PATCH=eco/drill_$*.tcl $(call layout,eco_metal) > $(@D)/logs/eco.log 2>&1 || { tail -20 $(@D)/logs/eco.log; exit 1; }
	python3 scripts/eco_nets.py --patch-report $(@D)/reports/eco_patch.txt $(DRILL_BASE)/final.def $(@D)/final.def \
	    > $(@D)/reports/eco_nets.txt || { cat $(@D)/reports/eco_nets.txt; exit 1; }
	@! grep '^MISS' $(@D)/reports/eco_misses.txt

build/drill_%/final.gds: build/drill_%/final.odb flow/merge_gds.py
	klayout -zz -rd top=$(TOP) -rd def_file=$(@D)/final.def -rd tech_file=$(PLATFORM)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(RUN_LEFS))" \
	    -rd gds_files="$(PLATFORM_GDS) $(SRAM_GDS)" -rd out_file=$@ \
	    -r flow/merge_gds.py > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

include scripts/gds_layers.mk

build/drill_%/reports/gds_layers.txt: build/drill_%/final.gds $(DRILL_BASE)/final.gds scripts/gds_layers.py
	@mkdir -p $(@D)
	$(GDS_LAYERS) --report $@.new $(DRILL_BASE)/final.gds $< && mv $@.new $@

# The abstract of a patched layout must equal the hand-off LEF of its base.
build/drill_%/reports/lef_check.txt: build/drill_%/final.odb $(DRILL_LEF) flow/abstract.tcl
	@mkdir -p $(@D) $(@D)/../views
	HANDOFF_DIR=$(@D)/../views $(call layout_at,abstract,$(@D)/..) > $(@D)/../logs/abstract.log 2>&1 \
	    || { tail -20 $(@D)/../logs/abstract.log; exit 1; }
	cmp $(@D)/../views/$(TOP).lef $(DRILL_LEF) > $@.new 2>&1 \
	    && echo "LEF abstract equal to $(DRILL_LEF)" > $@.new && mv $@.new $@ || { cat $@.new; exit 1; }

# Each case under tests/cases/eco edits the patched DEF and must fail the
# comparison of nets and cells with the message that its first line names.
ECO_CASES := $(wildcard tests/cases/eco/*.sed)

build/drill_%/reports/eco_cases.txt: build/drill_%/final.odb $(ECO_CASES) scripts/eco_nets.py
	@for case in $(ECO_CASES); do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    sed -f $$case $(@D)/../final.def > $(@D)/case.def; \
	    if cmp -s $(@D)/case.def $(@D)/../final.def; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	    if python3 scripts/eco_nets.py --patch-report $(@D)/eco_patch.txt $(DRILL_BASE)/final.def $(@D)/case.def \
	        > $(@D)/case.txt 2>&1; then echo "FAIL $$case passed"; exit 1; fi; \
	    grep "^FAIL" $(@D)/case.txt | grep -qF "$$expect" || { cat $(@D)/case.txt; echo "FAIL $$case did not report: $$expect"; exit 1; }; \
	    echo "ok   $$case fails: $$expect"; \
	done > $@.new; status=$$?; cat $@.new; rm -f $(@D)/case.def; test $$status -eq 0 && mv $@.new $@

# The whole sign-off of a drill, in a folder of its own
$(DRILLS:%=drill-signoff-%): drill-signoff-%: drill-%
	signoff run signoff/$(TOP)_drill_$*.toml --out build/signoff/drill_$* --record

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF       := build/handoff$(VARIANT)
CORNERS       := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

include scripts/handoff_sdc.mk
include scripts/handoff_readback.mk

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                 $(CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) $(CORNERS:%=$(HANDOFF)/$(TOP)_shift_%.lib) \
                 $(CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) $(HANDOFF_SDCS) $(if $(SPARES),$(HANDOFF)/$(TOP)_spares.txt)

$(HANDOFF)/$(TOP).gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(FLOW)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) $(call layout,abstract) > $(FLOW)/logs/abstract.log 2>&1 || { tail -20 $(FLOW)/logs/abstract.log; exit 1; }

# Parasitics of each corner, extracted as sign-off extracts them. The layout
# tool's own extraction gave 8 % more capacitance from the same rules, so
# OpenROAD writes them. The date of the header is left empty, so that the
# same layout always gives the same file.
$(HANDOFF)/$(TOP)_%.spef: $(FLOW)/final.odb flow/extract.tcl
	@mkdir -p $(@D)
	FLOW_DIR=$(FLOW) CORNER=$* SPEF=$@.new openroad -exit -no_init -threads 4 flow/extract.tcl \
	    > $(FLOW)/logs/extract_$*.log 2>&1 || { tail -20 $(FLOW)/logs/extract_$*.log; exit 1; }
	sed '1,/^\*DATE /s/^\*DATE .*/*DATE ""/' $@.new > $@ && rm $@.new

# The spare list, from the spare check of the final layout, which also
# judges the spares' share against the final cell area
$(HANDOFF)/$(TOP)_spares.txt: $(FLOW)/final.odb scripts/check_spares.py
	@mkdir -p $(@D)
	$(CHECK_SPARES) --share --list $@.new $(FLOW)/final.def > $(FLOW)/reports/spares_final.txt 2>&1 \
	    || { cat $(FLOW)/reports/spares_final.txt; rm -f $@.new; exit 1; }
	@tail -3 $(FLOW)/reports/spares_final.txt
	mv $@.new $@

# The timing views are written from the hand-off constraints of their mode
# and corner without the set_driving_cell lines, which name cells of the
# slow library and would be counted into every arc. Those copies stay in the
# build folder, out of the hand-off.
VIEWS_SDC := $(FLOW)/views

.PRECIOUS: $(VIEWS_SDC)/views_%.sdc

$(VIEWS_SDC)/views_%.sdc: $(HANDOFF)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/$(TOP)_%.lib: $(FLOW)/final.odb $(HANDOFF)/$(TOP)_%.spef $(VIEWS_SDC)/views_func_%.sdc flow/views.tcl
	CORNER=$* MODE=func SDC=$(VIEWS_SDC)/views_func_$*.sdc SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF) \
	    $(call layout,views) > $(FLOW)/logs/views_func_$*.log 2>&1 || { tail -20 $(FLOW)/logs/views_func_$*.log; exit 1; }

$(HANDOFF)/$(TOP)_shift_%.lib: $(FLOW)/final.odb $(HANDOFF)/$(TOP)_%.spef $(VIEWS_SDC)/views_shift_%.sdc flow/views.tcl
	CORNER=$* MODE=shift SDC=$(VIEWS_SDC)/views_shift_$*.sdc SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF) \
	    $(call layout,views) > $(FLOW)/logs/views_shift_$*.log 2>&1 || { tail -20 $(FLOW)/logs/views_shift_$*.log; exit 1; }

# The reports beside the views name their inputs without file times, sizes
# or build folders, so that the same layout always gives the same file.
SCRUB_STAMPS = sed -E -e 's/ \([0-9]{4}-[0-9]{2}-[0-9]{2} [0-9:]+ UTC(, [0-9]+ bytes)?\)//' -e 's%(^|[ (])build/([^ /]+/)*%\1%g'

HANDOFF_REPORTS := $(CORNERS:%=$(HANDOFF)/$(TOP)_trunk_%.txt) $(HANDOFF)/$(TOP)_power.txt

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# Trunk report at each corner, from that corner's parasitics alone. The
# limits of the specification bind at ss and are only printed elsewhere.
$(HANDOFF)/$(TOP)_trunk_%.txt: $(FLOW)/final.odb $(HANDOFF)/$(TOP)_%.spef scripts/clock_report.tcl $(SRAM_LIBS)
	CHECK_NAME=trunk_report CHECK_CORNER=$* CHECK_LIBS="$(PDK_CELLS)/lib/sky130_fd_sc_hd__$*.lib $(SRAM_LIBS)" \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_REGION_CLOCK=$(REGION_CLOCK) CHECK_REGION_GATES='$(REGION_GATES)' \
	    CHECK_DB=$(FLOW)/final.odb CHECK_SPEF=$(HANDOFF)/$(TOP)_$*.spef CHECK_SDC=$(FUNC_SDC) $(CHECK_TRUNK) \
	    $(call check_layout,scripts/clock_report.tcl) > $@.log 2>&1; \
	grep -Ev '$(CHECK_TOOL_NOISE)' $@.log | $(SCRUB_STAMPS) > $@; rm $@.log; \
	grep -q '^CHECK trunk_report PASS' $@ || { cat $@; rm $@; exit 1; }

# Idle and full-load power of the sustained workload, from the own check
$(HANDOFF)/$(TOP)_power.txt: $(FLOW)/final.odb $(HANDOFF)/$(TOP)_tt_025C_1v80.spef
	$(MAKE) --no-print-directory check-idle-ratio
	$(SCRUB_STAMPS) < $(CHECK_DIR)/reports/idle_ratio.txt > $@

include scripts/rel13.mk
ifneq ($(filter 100,$(GRADE))$(filter 1024,$(PLAN)),)
include scripts/rel14.mk
endif
include scripts/revision_1.mk
include scripts/revision_checks.mk
include scripts/drill_e2.mk
include scripts/grade_compare.mk
include scripts/plan_checks.mk

# ============================================================================
# Compact abstract against release 1.2
# ============================================================================

# The compact layout keeps the outline and pins of release 1.2's hand-off
# LEF. Each case under tests/cases/lef edits that LEF and must fail with the
# message that its first line names.
LEF_CASES  = $(wildcard tests/cases/$(if $(filter 1024,$(PLAN)),lef_plan1024,$(if $(filter 100,$(GRADE)),lef_base,lef))/*.sed)

.PHONY: check-lef-pins check-lef-pins-selftest pins-compact repeater-reach

# Drive figures of the repeater spare (specification, section 14.2)
repeater-reach:
	@mkdir -p $(FLOW)/reports
	@LIBERTY=$(CELL_LIB) OUT=$(FLOW)/reports/repeater_reach sta -no_init -no_splash -exit scripts/repeater_reach.tcl \
	    > $(FLOW)/reports/repeater_reach.txt 2>&1; cat $(FLOW)/reports/repeater_reach.txt
	@! grep -q '^FAIL' $(FLOW)/reports/repeater_reach.txt && grep -q '^1400 ' $(FLOW)/reports/repeater_reach.txt

# The 100 MHz grade places every signal pin where release 1.4's layout of
# release 1.0's outline has it, from a list written out of that layout.
ifeq ($(GRADE),100)
.PHONY: pins-base
pins-base: $(REL14_FLOW)/final.odb
	python3 scripts/write_pins.py $(REL14_FLOW)/final.def --source "release 1.4's base layout" --out flow/pins_base.tcl
endif

# The compact floorplan places every signal pin where release 1.2 has it,
# from a list written out of that layout.
pins-compact: $(BASE_12_FLOW)/final.def
	python3 scripts/write_pins.py $< --source "release 1.2's compact layout" --out flow/pins_compact.tcl

# The 100 MHz grade keeps the outline and pins of release 1.4's LEF of
# release 1.0's outline, the compact outline those of release 1.2's. The
# 1,024-slot derivative keeps the names, edges and order of release 1.4's
# pins, which release 1.5 kept, in an outline of its own.
LEF_REFERENCE = $(if $(filter 100,$(GRADE))$(filter 1024,$(PLAN)),$(REL14_LEF),$(LEF_12))
LEF_PINS      = python3 scripts/lef_pins.py $(if $(filter 1024,$(PLAN)),--order)

check-lef-pins: $(HANDOFF)/$(TOP).lef $(LEF_REFERENCE) check-lef-pins-selftest
	$(LEF_PINS) $(LEF_REFERENCE) $(HANDOFF)/$(TOP).lef > $(FLOW)/reports/lef_pins.txt; status=$$?; \
	    cat $(FLOW)/reports/lef_pins.txt; exit $$status

check-lef-pins-selftest: $(LEF_REFERENCE)
	@mkdir -p $(FLOW)/reports/lef_cases
	@for case in $(LEF_CASES); do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    edited=$(FLOW)/reports/lef_cases/$$(basename $$case .sed).lef; \
	    sed -f $$case $(LEF_REFERENCE) > $$edited; \
	    if cmp -s $$edited $(LEF_REFERENCE); then echo "FAIL $$case changes nothing"; exit 1; fi; \
	    if $(LEF_PINS) $(LEF_REFERENCE) $$edited > $$edited.txt 2>&1; then \
	        echo "FAIL $$case passed"; exit 1; \
	    elif ! grep -qF "FAIL $$expect" $$edited.txt; then \
	        cat $$edited.txt; echo "FAIL $$case did not report: $$expect"; exit 1; \
	    else \
	        echo "ok   $$case fails: $$expect"; \
	    fi; \
	done


# ============================================================================
# Sign-off
# ============================================================================

ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

# The whole sign-off in both modes, then the project's own checks and the
# checks of the hand-off views against it. All run even when one fails, and
# any failure fails the target. The run's figures go to runs/signoff.csv.
signoff: $(FLOW)/final.gds $(LAYOUT_IMAGE) handoff $(if $(SPARES),$(BASE_12_FLOW)/final.def $(SPARES_IMAGE) check-lef-pins) \
         $(if $(filter 100,$(GRADE)),$(ENABLES_IMAGE) check-lef-pins) $(if $(filter 1024,$(PLAN)),check-lef-pins)
	signoff run $(SIGNOFF_CONFIG) --record; status=$$?; \
	$(MAKE) -k own-checks check-sources || status=1; \
	$(MAKE) -k handoff-sdc-check handoff-sdc-selftest || status=1; \
	$(MAKE) -k handoff-readback handoff-readback-selftest || status=1; \
	exit $$status

# The release bars, after make signoff on the same checkout, with nothing
# left open
.PHONY: release
release: $(FLOW)/final.gds $(if $(SPARES),$(BASE_12_FLOW)/final.def)
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release$(VARIANT)

include scripts/power.mk
