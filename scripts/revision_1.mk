# ----------------------------------------------------------------------------
# revision_1.mk    metal revision 1 as a metal-only ECO of release 1.2's
#                  compact layout
# ----------------------------------------------------------------------------

# ============================================================================
# Metal revision 1 of the compact outline
# ============================================================================

# Revision 1 reaches the compact chips as a metal-only ECO of release 1.2's
# compact layout, which is rebuilt here from its commit with its own RTL.
# The patch is derived from the netlist of release 1.3's RTL, synthesized in
# release 1.3's own tree, and compared with the committed one before the
# ECO stage applies it.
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

$(REVISION)/patch/revision_1.tcl: $(REL13_NETLIST) $(BASE_12_FLOW)/final.def scripts/eco_patch.py $(SYNTH_SRAM_LIBS)
	@mkdir -p $(@D)
	$(ECO_PATCH) --base $(BASE_12_FLOW)/final.v --base-def $(BASE_12_FLOW)/final.def --new $(REL13_NETLIST) \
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
revision-1: $(REVISION)/final.odb $(REVISION_REPORTS) doc/layout_revision_1_spares.png
	@cat $(REVISION)/reports/eco_misses.txt
	@! grep -q '^MISS' $(REVISION)/reports/eco_misses.txt

# ============================================================================
# Sign-off of the patched layout
# ============================================================================

# The run judges the patched layout as the ECO stage left it, so it ends
# OPEN while the misses of the patch stand as pending rows. Its figures go
# to runs/signoff.csv, as for the drills.
REVISION_SIGNOFF := build/signoff/revision_1

.PHONY: revision-1-signoff revision-1-handoff

# Sign-off reads the design's files from the project's root, so the design
# description of release 1.3 is written again with its tree's paths.
$(REVISION)/design.json: $(REL13_NETLIST)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("$(REL13_TREE)/design.json")); \
	    d["files"] = ["$(REL13_TREE)/" + f for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' > $@

revision-1-signoff: $(REVISION)/final.gds $(BASE_12_FLOW)/final.def $(REL13_NETLIST) $(REVISION)/design.json
	signoff run signoff/$(TOP)_revision_1.toml -j 4 --out $(REVISION_SIGNOFF) --record

# ============================================================================
# Hand-off views of the patched layout
# ============================================================================

# The views of a metal-only ECO: GDS, netlist, parasitics, timing views,
# constraints and the spare list. The LEF stays release 1.2's, which the
# patched abstract must equal before the netlist is handed off.
HANDOFF_R1     := build/handoff_revision_1
R1_SDCS        := $(foreach mode,func shift,$(CORNERS:%=$(HANDOFF_R1)/$(TOP)_$(mode)_%.sdc))
R1_SPEFS       := $(CORNERS:%=$(HANDOFF_R1)/$(TOP)_%.spef)
R1_FUNC_LIBS   := $(CORNERS:%=$(HANDOFF_R1)/$(TOP)_%.lib)
R1_SHIFT_LIBS  := $(CORNERS:%=$(HANDOFF_R1)/$(TOP)_shift_%.lib)
R1_VIEWS       := $(HANDOFF_R1)/$(TOP).gds $(HANDOFF_R1)/$(TOP).v $(R1_SPEFS) $(R1_FUNC_LIBS) $(R1_SHIFT_LIBS) \
                  $(R1_SDCS) $(HANDOFF_R1)/$(TOP)_spares.txt
R1_VIEW_SDC    := $(REVISION)/view_sdc
R1_ENV         := OUTLINE=compact THREADS=4

.PRECIOUS: $(R1_VIEW_SDC)/%.sdc

revision-1-handoff: $(R1_VIEWS) $(HANDOFF_R1)/README.txt

# Only a GDS whose masks differ from release 1.2 in metal alone
$(HANDOFF_R1)/$(TOP).gds: $(REVISION)/final.gds $(REVISION)/reports/gds_layers.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_R1)/$(TOP).v: $(REVISION)/reports/lef_check.txt
	@mkdir -p $(@D)
	cp $(REVISION)/views/$(TOP).v $@

# Parasitics of each corner, extracted as for release 1.2's views
$(R1_SPEFS): $(HANDOFF_R1)/$(TOP)_%.spef: $(REVISION)/final.odb flow/extract.tcl
	@mkdir -p $(@D)
	$(R1_ENV) FLOW_DIR=$(REVISION) CORNER=$* SPEF=$@.new openroad -exit -no_init -threads 4 flow/extract.tcl \
	    > $(REVISION)/logs/extract_$*.log 2>&1 || { tail -20 $(REVISION)/logs/extract_$*.log; exit 1; }
	sed '1,/^\*DATE /s/^\*DATE .*/*DATE ""/' $@.new > $@ && rm $@.new

# Constraints of each mode and corner with the clock arrivals of this layout
$(HANDOFF_R1)/$(TOP)_func_%.sdc: $(FUNC_SDC) $(REVISION)/final.odb $(HANDOFF_R1)/$(TOP)_%.spef flow/handoff_sdc.tcl
	$(R1_ENV) FLOW_DIR=$(REVISION) MODE=func CORNER=$* SDC=$(FUNC_SDC) SPEF=$(HANDOFF_R1)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF_R1) \
	    $(HANDOFF_SDC_WRITER) > $(REVISION)/logs/handoff_sdc_func_$*.log 2>&1 \
	    || { tail -20 $(REVISION)/logs/handoff_sdc_func_$*.log; exit 1; }

$(HANDOFF_R1)/$(TOP)_shift_%.sdc: $(SHIFT_SDC) $(REVISION)/final.odb $(HANDOFF_R1)/$(TOP)_%.spef flow/handoff_sdc.tcl
	$(R1_ENV) FLOW_DIR=$(REVISION) MODE=shift CORNER=$* SDC=$(SHIFT_SDC) SPEF=$(HANDOFF_R1)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF_R1) \
	    $(HANDOFF_SDC_WRITER) > $(REVISION)/logs/handoff_sdc_shift_$*.log 2>&1 \
	    || { tail -20 $(REVISION)/logs/handoff_sdc_shift_$*.log; exit 1; }

# Timing views, from copies of the hand-off constraints without the
# set_driving_cell lines, as for release 1.2
$(R1_VIEW_SDC)/%.sdc: $(HANDOFF_R1)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(R1_FUNC_LIBS): $(HANDOFF_R1)/$(TOP)_%.lib: $(REVISION)/final.odb $(HANDOFF_R1)/$(TOP)_%.spef $(R1_VIEW_SDC)/func_%.sdc \
                                             flow/views.tcl
	$(R1_ENV) CORNER=$* MODE=func SDC=$(R1_VIEW_SDC)/func_$*.sdc SPEF=$(HANDOFF_R1)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF_R1) \
	    $(call layout_at,views,$(REVISION)) > $(REVISION)/logs/views_func_$*.log 2>&1 \
	    || { tail -20 $(REVISION)/logs/views_func_$*.log; exit 1; }

$(R1_SHIFT_LIBS): $(HANDOFF_R1)/$(TOP)_shift_%.lib: $(REVISION)/final.odb $(HANDOFF_R1)/$(TOP)_%.spef \
                                                    $(R1_VIEW_SDC)/shift_%.sdc flow/views.tcl
	$(R1_ENV) CORNER=$* MODE=shift SDC=$(R1_VIEW_SDC)/shift_$*.sdc SPEF=$(HANDOFF_R1)/$(TOP)_$*.spef HANDOFF_DIR=$(HANDOFF_R1) \
	    $(call layout_at,views,$(REVISION)) > $(REVISION)/logs/views_shift_$*.log 2>&1 \
	    || { tail -20 $(REVISION)/logs/views_shift_$*.log; exit 1; }

# The spare list of release 1.2, written by its own checkout, with every
# spare that the patch uses marked. The spare check of this checkout may
# follow a later island plan, so it does not judge release 1.2's spares.
SPARES_12 := $(BASE_12)/build/handoff_compact/$(TOP)_spares.txt

$(SPARES_12): $(BASE_12_FLOW)/final.def
	$(MAKE) -C $(BASE_12) OUTLINE=compact build/handoff_compact/$(TOP)_spares.txt > $(BASE_12)/spares.log 2>&1 \
	    || { tail -20 $(BASE_12)/spares.log; exit 1; }

$(HANDOFF_R1)/$(TOP)_spares.txt: $(SPARES_12) $(REVISION)/final.odb
	@mkdir -p $(@D)
	@used="$$(sed -n 's/^Spares used: *//p' $(REVISION)/reports/eco_patch.txt)"; \
	test -n "$$used" || { echo "no spares used in $(REVISION)/reports/eco_patch.txt"; exit 1; }; \
	awk -v used="$$used" ' \
	    BEGIN { count = split(used, names, " "); for (i = 1; i <= count; i++) taken[names[i]] = 1 } \
	    NR == 2 { sub(/tied inputs$$/, "tied inputs, or used"); print; \
	              print "# Metal revision 1 uses " count " of them, marked used."; next } \
	    /^#/ { print; next } \
	    $$1 in taken { printf "%-18s %-28s %6s %10s %10s  used\n", $$1, $$2, $$3, $$4, $$5; marked++; next } \
	    { print } \
	    END { if (marked != count) { print "only " marked " of the " count " used spares are in the list" > "/dev/stderr"; exit 1 } }' \
	    $(SPARES_12) > $@.new && mv $@.new $@

# The views say plainly whether the patched layout is signed off, with the
# misses of the patch and the verdict of a sign-off run on this layout.
# The verdict names every check that is open or failed.
$(HANDOFF_R1)/README.txt: export R1_VERDICT := import json, sys; run = json.load(open(sys.argv[1])); \
    left = [f"{name} {check['status']}" for name, check in run["checks"].items() if check["status"] not in ("pass", "n/a")]; \
    print(run["verdict"] + (f" ({', '.join(left)})" if left else ""))

$(HANDOFF_R1)/README.txt: $(R1_VIEWS) $(REVISION)/reports/eco_misses.txt $(wildcard $(REVISION_SIGNOFF)/report.json)
	@layout=$$(sha256sum < $(REVISION)/final.def | cut -c1-64); verdict="no sign-off run of this layout"; \
	if [ -f $(REVISION_SIGNOFF)/report.json ] && grep -q "$$layout" $(REVISION_SIGNOFF)/report.json; then \
	    verdict="SIGNOFF $$(python3 -c "$$R1_VERDICT" $(REVISION_SIGNOFF)/report.json)"; \
	fi; \
	{ echo "Dwell tracker, metal revision 1 on release 1.2's compact layout"; \
	  echo "==============================================================="; \
	  echo; \
	  echo "Written by make revision-1-handoff (scripts/revision_1.mk), which writes it again"; \
	  echo "when the layout or a view changes."; \
	  echo; \
	  if [ "$$verdict" = "SIGNOFF PASS" ] && ! grep -q '^MISS' $(REVISION)/reports/eco_misses.txt; then \
	      echo "These views are signed off."; \
	  else \
	      echo "THESE VIEWS ARE NOT SIGNED OFF."; \
	  fi; \
	  echo; \
	  echo "Metal revision 1 is a metal-only ECO of release 1.2's compact layout"; \
	  echo "through its spare cells. The LEF abstract is release 1.2's, which the"; \
	  echo "patched layout's abstract equals, so no LEF is given here. The masks"; \
	  echo "that differ from release 1.2 are:"; \
	  echo; \
	  sed 's/^/    /' $(REVISION)/reports/gds_layers.txt; \
	  echo; \
	  echo "Sign-off of final.def $$layout:"; \
	  echo "$$verdict."; \
	  echo; \
	  if grep -q '^MISS' $(REVISION)/reports/eco_misses.txt; then \
	      echo "Misses of the patch, as the ECO stage timed it at ss:"; \
	      echo; \
	      sed 's/^/    /' $(REVISION)/reports/eco_misses.txt; \
	      echo; \
	      grep -E '^Pin |VIOLATED' $(REVISION)/reports/eco_limits.txt | sed 's/^/    /'; \
	  else \
	      echo "The ECO stage found no miss of a limit or a slack."; \
	  fi; \
	  echo; \
	  echo "Files (SHA-256):"; \
	  echo; \
	  (cd $(HANDOFF_R1) && sha256sum $(notdir $(R1_VIEWS))) | sed 's/^/    /'; \
	} > $@.new && mv $@.new $@
	@sed -n 7p $@

# ============================================================================
# Picture
# ============================================================================

# Release 1.2's compact layout with the spares that the patch uses in red
REVISION_IMAGE := doc/layout_revision_1_spares.png

$(REVISION_IMAGE): $(REVISION)/final.gds flow/spares_image.py
	klayout -zz -rd gds_file=$(REVISION)/final.gds -rd def_file=$(REVISION)/final.def -rd cell_lef=$(CELL_LEF) \
	    -rd used_file=$(REVISION)/reports/eco_patch.txt -rd out_file=$@ -r flow/spares_image.py \
	    > $(REVISION)/logs/spares_image.log 2>&1 || { tail -20 $(REVISION)/logs/spares_image.log; exit 1; }

# ============================================================================
# Checks of the patched layout's hand-off views
# ============================================================================

# The hand-off constraints against the patched layout's sign-off, and the
# views read back in a one-instance top, by the rules of the outlines'
# hand-off with the folders of the patch. The overrides make the general
# rules name the patch's files too, so make warns of their second recipe.
R1_HANDOFF_CHECKS := OUTLINE=compact FLOW=$(REVISION) HANDOFF=$(HANDOFF_R1) HANDOFF_RUN=$(REVISION_SIGNOFF) \
                     CHECK_DIR=build/checks_revision_1 READBACK_DIR=build/readback_revision_1 \
                     -o $(REVISION)/final.odb -o $(REVISION)/final.def

.PHONY: revision-1-handoff-checks

revision-1-handoff-checks: revision-1-handoff
	$(MAKE) --no-print-directory $(R1_HANDOFF_CHECKS) handoff-sdc-check handoff-readback
