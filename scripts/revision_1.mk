# ----------------------------------------------------------------------------
# revision_1.mk    metal revision 1 as a metal-only ECO of release 1.2's
#                  compact layout
# ----------------------------------------------------------------------------

# ============================================================================
# Metal revision 1 of the compact outline
# ============================================================================

# Revision 1 reaches the compact chips as a metal-only ECO of release 1.2's
# compact layout, which is rebuilt here from its commit with its own RTL.
# The patch is derived from the netlist of this RTL and compared with the
# committed one before the ECO stage applies it.
RELEASE_12   := 43e5695
BASE_12      := build/compact_12
BASE_12_FLOW := $(BASE_12)/build/flow_compact
REVISION     := build/revision_1
PATCH_R1     := eco/revision_1.tcl
ECO_PATCH    := python3 scripts/eco_patch.py --settings $(FLOW_SETTINGS) --liberty $(CELL_LIB) \
                $(SYNTH_SRAM_LIBS:%=--liberty %) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

.PHONY: revision-1 eco-patch check-eco-patch
.PRECIOUS: $(BASE_12_FLOW)/final.def

$(BASE_12_FLOW)/final.def:
	rm -rf $(BASE_12) && mkdir -p $(BASE_12)
	git archive $(RELEASE_12) | tar -x -C $(BASE_12)
	$(MAKE) -C $(BASE_12) OUTLINE=compact final > $(BASE_12)/final.log 2>&1 || { tail -20 $(BASE_12)/final.log; exit 1; }

$(REVISION)/patch/revision_1.tcl: $(NETLIST) $(BASE_12_FLOW)/final.def scripts/eco_patch.py $(SYNTH_SRAM_LIBS)
	@mkdir -p $(@D)
	$(ECO_PATCH) --base $(BASE_12_FLOW)/final.v --base-def $(BASE_12_FLOW)/final.def --new $(NETLIST) \
	    --out $@.new --report $(@D)/patch_plan.txt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	mv $@.new $@

eco-patch: $(REVISION)/patch/revision_1.tcl
	cp $< $(PATCH_R1)

check-eco-patch: $(REVISION)/patch/revision_1.tcl
	@cmp $< $(PATCH_R1) && echo "patch derived again equals $(PATCH_R1)" \
	    || { diff $(PATCH_R1) $< | head -20; echo "FAIL the committed patch differs from the derived one"; exit 1; }

$(REVISION)/final.odb: $(PATCH_R1) $(BASE_12_FLOW)/final.def flow/eco_metal.tcl $(FLOW_SETTINGS)
	@$(MAKE) --no-print-directory check-eco-patch
	@mkdir -p $(@D)/logs
	rm -rf $(@D)/lef $(@D)/lib && cp -r $(BASE_12_FLOW)/lef $(BASE_12_FLOW)/lib $(@D)/
	ECO_DIR=$(@D) PATCH=$(PATCH_R1) $(call layout_at,eco_metal,$(BASE_12_FLOW)) > $(@D)/logs/eco.log 2>&1 \
	    || { grep -v '^Held wires' $(@D)/logs/eco.log | tail -20; exit 1; }
	python3 scripts/eco_nets.py --patch-report $(@D)/reports/eco_patch.txt $(BASE_12_FLOW)/final.def $(@D)/final.def \
	    > $(@D)/reports/eco_nets.txt || { cat $(@D)/reports/eco_nets.txt; exit 1; }

# The patched layout's GDS, its masks against the base and its abstract
# against release 1.2's compact hand-off LEF
$(REVISION)/final.gds: $(REVISION)/final.odb flow/merge_gds.py
	klayout -zz -rd top=$(TOP) -rd def_file=$(REVISION)/final.def -rd tech_file=$(PLATFORM)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAMS:%=$(REVISION)/lef/%.lef))" \
	    -rd gds_files="$(PLATFORM_GDS) $(SRAM_GDS)" -rd out_file=$@ \
	    -r flow/merge_gds.py > $(REVISION)/logs/gds.log 2>&1 || { tail -20 $(REVISION)/logs/gds.log; exit 1; }

$(BASE_12_FLOW)/final.gds: $(BASE_12_FLOW)/final.def
	$(MAKE) -C $(BASE_12) OUTLINE=compact gds > $(BASE_12)/gds.log 2>&1 || { tail -20 $(BASE_12)/gds.log; exit 1; }

LEF_12 := $(BASE_12)/build/handoff_compact/$(TOP).lef

$(LEF_12): $(BASE_12_FLOW)/final.def
	$(MAKE) -C $(BASE_12) OUTLINE=compact build/handoff_compact/$(TOP).lef > $(BASE_12)/lef.log 2>&1 \
	    || { tail -20 $(BASE_12)/lef.log; exit 1; }

$(REVISION)/reports/gds_layers.txt: $(REVISION)/final.gds $(BASE_12_FLOW)/final.gds scripts/gds_layers.py
	$(GDS_LAYERS) --report $@.new $(BASE_12_FLOW)/final.gds $< && mv $@.new $@

$(REVISION)/reports/lef_check.txt: $(REVISION)/final.odb $(LEF_12) flow/abstract.tcl
	@mkdir -p $(REVISION)/views
	HANDOFF_DIR=$(REVISION)/views $(call layout_at,abstract,$(REVISION)) > $(REVISION)/logs/abstract.log 2>&1 \
	    || { tail -20 $(REVISION)/logs/abstract.log; exit 1; }
	cmp $(REVISION)/views/$(TOP).lef $(LEF_12) > $@.new 2>&1 \
	    && echo "LEF abstract equal to release 1.2's compact hand-off LEF" > $@.new && mv $@.new $@ || { cat $@.new; exit 1; }

REVISION_REPORTS := $(REVISION)/reports/gds_layers.txt $(REVISION)/reports/lef_check.txt

# The ECO stage writes a patch that misses a limit or a slack with its
# views; the misses then fail this target, after every report is written.
revision-1: $(REVISION)/final.odb $(REVISION_REPORTS)
	@cat $(REVISION)/reports/eco_misses.txt
	@! grep -q '^MISS' $(REVISION)/reports/eco_misses.txt

