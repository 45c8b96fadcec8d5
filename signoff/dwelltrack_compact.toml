# ----------------------------------------------------------------------------
# dwelltrack_compact.toml    sign-off configuration of the dwell tracker,
#                            compact outline
# ----------------------------------------------------------------------------

include = ["signoff/dwelltrack_compact.limits.toml", "signoff/dwelltrack_compact.sources.toml",
           "signoff/dwelltrack_compact.common.toml"]

# Folder of the layout; a run on a kept copy names its own with -D layout=.
# The netlist is that of the one synthesis run, which both outlines lay out.
[vars]
layout = "build/flow_compact"
synth_dir = "build/flow/synth"
design = "design.json"

# ============================================================================
# Frozen
# ============================================================================

# Release 1.3 lays metal revision 1 out anew in the outline of release 1.2,
# whose die, core, pins and pin order the chip's floorplan holds. The start
# is release 1.2's compact layout, rebuilt from its commit (make signoff).
[frozen]
start  = "build/compact_12/build/flow_compact/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the chip's floorplan holds the outline and pins of release 1.2"
