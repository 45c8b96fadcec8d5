# ----------------------------------------------------------------------------
# rel14.mk    release 1.4 rebuilt from its commit
# ----------------------------------------------------------------------------

# ============================================================================
# Release 1.4 rebuilt
# ============================================================================

# The 100 MHz grade's power is judged against release 1.4 in release 1.0's
# outline, rebuilt from its commit in a tree of its own as release 1.3 is,
# and its LEF keeps the outline and pins of release 1.4's.
REL14       := ceeb2c6
REL14_TREE  := build/rel14
REL14_SUM   := build/power_100/sums/rel14_tree.sum
REL14_LOG   := build/power_100/logs/rel14
REL14_FLOW  := $(REL14_TREE)/build/flow
REL14_SPEF  := $(REL14_TREE)/build/handoff/$(TOP)_tt_025C_1v80.spef
REL14_LEF   := $(REL14_TREE)/build/handoff/$(TOP).lef

.PHONY: rel14-layout
.PRECIOUS: $(REL14_FLOW)/final.odb $(REL14_SPEF) $(REL14_LEF)

$(REL14_SUM): FORCE
	@mkdir -p $(@D)
	@git rev-parse $(REL14)^{tree} > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(REL14_TREE)/Makefile: $(REL14_SUM)
	rm -rf $(REL14_TREE) && mkdir -p $(REL14_TREE)
	git archive $(REL14) | tar -x -m -C $(REL14_TREE)

# Release 1.4 knows release 1.0's outline and the compact one only, so the
# outline of the level that asks is not passed on.
$(REL14_FLOW)/final.odb: $(REL14_TREE)/Makefile FORCE
	@mkdir -p $(REL14_LOG)
	$(MAKE) -C $(REL14_TREE) OUTLINE=base final > $(REL14_LOG)/final.log 2>&1 || { tail -20 $(REL14_LOG)/final.log; exit 1; }

$(REL14_SPEF) $(REL14_LEF): $(REL14_FLOW)/final.odb
	$(MAKE) -C $(REL14_TREE) OUTLINE=base $(patsubst $(REL14_TREE)/%,%,$@) > $(REL14_LOG)/$(notdir $@).log 2>&1 \
	    || { tail -20 $(REL14_LOG)/$(notdir $@).log; exit 1; }

rel14-layout: $(REL14_SPEF)
