# ----------------------------------------------------------------------------
# dwelltrack_revision_1.toml    sign-off of metal revision 1, compact outline
# ----------------------------------------------------------------------------

include = ["signoff/dwelltrack_compact.limits.toml", "signoff/dwelltrack_compact.sources.toml",
           "signoff/dwelltrack_compact.common.toml"]

# The patched layout of release 1.2, against release 1.3's RTL and the
# netlist that synthesis makes of it, both from release 1.3's tree
# (make rel13-netlist). The design description names that tree's files.
[vars]
layout    = "build/revision_1"
synth_dir = "build/rel13/build/flow/synth"
design    = "build/revision_1/design.json"

# ============================================================================
# Frozen
# ============================================================================

# The start is release 1.2's compact layout, rebuilt from its commit
# (make revision-1). Every cell stays in place, and met4, met5 and their
# vias keep their shapes. The used spares change nothing that is kept, so
# none is listed under except.
[frozen]
start  = "build/compact_12/build/flow_compact/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "metal revision 1 reaches the compact chips as a metal-only ECO of release 1.2 through its spare cells"

# ============================================================================
# Crossings
# ============================================================================

# The patch builds image_loop_fields[22:20] from spare flops, which take
# the name of their output net (eco_r1_q_ and the register's name) rather
# than the register's. They are held in clk_cfg like the rest of the image
# and read by the tracker's viol_mask only in the cycle that it takes the
# synchronized load.
[[crossing]]
scheme = "qualified"
from   = ["eco_r1_q_u_register_port_image_loop_fields_*"]
reason = "violation masks of the configuration image, held without reset while the load toggle is outstanding"
