# ----------------------------------------------------------------------------
# rel13.mk    release 1.3 rebuilt from its commit
# ----------------------------------------------------------------------------

# ============================================================================
# Release 1.3 rebuilt
# ============================================================================

# Release 1.3 is rebuilt from its commit in one tree, where its own make
# lays out both outlines from one synthesis. That make compares content, so
# it is asked every time and redoes only what changed. The tree is unpacked
# once for each tree id of the commit, and never again over a build, since
# its hand-off rules go by file times.
REL13         := e248c08
REL13_TREE    := build/rel13
REL13_SUM     := build/power/sums/rel13_tree.sum
REL13_NETLIST := $(REL13_TREE)/build/flow/synth/$(TOP).v
REL13_LOG     := build/power/logs/rel13

rel13_variant = $(if $(filter compact,$(1)),_compact)
rel13_flow    = $(REL13_TREE)/build/flow$(call rel13_variant,$(1))
rel13_final   = $(call rel13_flow,$(1))/final.odb
rel13_spef    = $(REL13_TREE)/build/handoff$(call rel13_variant,$(1))/$(TOP)_tt_025C_1v80.spef

.PHONY: rel13-netlist rel13-layouts
.PRECIOUS: $(REL13_NETLIST) $(foreach outline,base compact,$(call rel13_final,$(outline)) $(call rel13_spef,$(outline)))

$(REL13_SUM): FORCE
	@mkdir -p $(@D)
	@git rev-parse $(REL13)^{tree} > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(REL13_TREE)/Makefile: $(REL13_SUM)
	rm -rf $(REL13_TREE) && mkdir -p $(REL13_TREE)
	git archive $(REL13) | tar -x -m -C $(REL13_TREE)

$(REL13_NETLIST): $(REL13_TREE)/Makefile FORCE
	@mkdir -p $(REL13_LOG)
	$(MAKE) -C $(REL13_TREE) synth > $(REL13_LOG)/synth.log 2>&1 || { tail -20 $(REL13_LOG)/synth.log; exit 1; }

# Both outlines may run side by side: each is told that the netlist is
# made, so that neither evaluates synthesis's checksum, whose draft the
# makes of release 1.3 share.
define rel13_layout
$(call rel13_final,$(1)): $(REL13_NETLIST) FORCE
	$$(MAKE) -C $(REL13_TREE) OUTLINE=$(1) -o build/flow/synth/$(TOP).v final > $(REL13_LOG)/final_$(1).log 2>&1 \
	    || { tail -20 $(REL13_LOG)/final_$(1).log; exit 1; }

$(call rel13_spef,$(1)): $(call rel13_final,$(1))
	$$(MAKE) -C $(REL13_TREE) OUTLINE=$(1) -o build/flow/synth/$(TOP).v $$(patsubst $(REL13_TREE)/%,%,$$@) \
	    > $(REL13_LOG)/spef_$(1).log 2>&1 || { tail -20 $(REL13_LOG)/spef_$(1).log; exit 1; }
endef

$(foreach outline,base compact,$(eval $(call rel13_layout,$(outline))))

rel13-netlist: $(REL13_NETLIST)
rel13-layouts: $(foreach outline,base compact,$(call rel13_spef,$(outline)))
