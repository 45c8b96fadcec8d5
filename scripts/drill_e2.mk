# ----------------------------------------------------------------------------
# drill_e2.mk    revision 1 patched onto the revised spare base
# ----------------------------------------------------------------------------

# Drill E2 shows that the spare base carries metal revision 1. The RTL of
# release 1.2 (revision 0) is laid out in the compact outline by this
# checkout's flow, and the patch of revision 1 is derived from the netlist of
# release 1.3's RTL and applied by the ECO stage, which must leave no miss.
E2          := build/drill_e2
E2_TREE     := $(E2)/tree
E2_FLOW     := $(E2_TREE)/build/flow_compact
E2_RTL      := 43e5695
E2_SOURCES  := $(filter-out doc/% runs/% tests/% tb/% model/% rtl/% design.json README.md,$(shell git ls-files 2> /dev/null))

.PHONY: drill-e2 drill-e2-base
.PRECIOUS: $(E2_FLOW)/final.def

# ============================================================================
# Base
# ============================================================================

# The tree holds this checkout's flow with the RTL of release 1.2. Its own
# build compares content, so a copy whose files are unchanged redoes nothing.
$(E2)/sums/tree.sum: FORCE
	$(call checksum,$(E2_SOURCES))

$(E2_FLOW)/final.def: $(E2)/sums/tree.sum
	@mkdir -p $(E2_TREE)
	tar -c $(E2_SOURCES) | tar -x -C $(E2_TREE)
	rm -rf $(E2_TREE)/rtl && git archive $(E2_RTL) rtl design.json | tar -x -C $(E2_TREE)
	$(MAKE) -C $(E2_TREE) OUTLINE=compact final check-spares > $(E2)/base.log 2>&1 || { tail -20 $(E2)/base.log; exit 1; }

drill-e2-base: $(E2_FLOW)/final.def

# ============================================================================
# Patch
# ============================================================================

$(E2)/patch/revision_1.tcl: $(REL13_NETLIST) $(E2_FLOW)/final.def scripts/eco_patch.py $(SYNTH_SRAM_LIBS)
	@mkdir -p $(@D)
	$(ECO_PATCH) --base $(E2_FLOW)/final.v --base-def $(E2_FLOW)/final.def --new $(REL13_NETLIST) \
	    --out $@.new --report $(@D)/patch_plan.txt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	mv $@.new $@

$(E2)/final.odb: $(E2)/patch/revision_1.tcl $(E2_FLOW)/final.def flow/eco_metal.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)/logs
	rm -rf $(@D)/lef $(@D)/lib && cp -r $(E2_FLOW)/lef $(E2_FLOW)/lib $(@D)/
	ECO_DIR=$(@D) PATCH=$< $(call layout_at,eco_metal,$(E2_FLOW)) > $(@D)/logs/eco.log 2>&1 \
	    || { grep -v '^Held wires' $(@D)/logs/eco.log | tail -20; exit 1; }
	python3 scripts/eco_nets.py --patch-report $(@D)/reports/eco_patch.txt $(E2_FLOW)/final.def $(@D)/final.def \
	    > $(@D)/reports/eco_nets.txt || { cat $(@D)/reports/eco_nets.txt; exit 1; }

# The drill passes only if the ECO stage leaves no miss.
drill-e2: $(E2)/final.odb
	@cat $(E2)/reports/eco_misses.txt
	@! grep -q '^MISS' $(E2)/reports/eco_misses.txt
