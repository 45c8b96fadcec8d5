# ----------------------------------------------------------------------------
# dwelltrack_drill_b.toml    sign-off of ECO drill B, compact outline
# ----------------------------------------------------------------------------

include = ["signoff/dwelltrack_compact.limits.toml", "signoff/dwelltrack_compact.sources.toml",
           "signoff/dwelltrack_compact.common.toml"]

# The patched layout of release 1.2's compact layout, rebuilt from its
# commit; the netlist is release 1.2's, since the patch preserves the
# function.
[vars]
layout = "build/drill_b"
synth_dir = "build/compact_12/build/flow/synth"
design = "design.json"

# ============================================================================
# Frozen
# ============================================================================

# A metal-only patch: every cell stays in place and met4, met5 and their
# vias keep their shapes. The used spares change nothing that is kept, so
# none is listed under except, which fails on a name that matches nothing.
[frozen]
start  = "build/compact_12/build/flow_compact/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "a metal-only ECO through spare cells of the compact outline"
