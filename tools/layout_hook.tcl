# ----------------------------------------------------------------------------
# layout_hook.tcl    options of the layout tool beyond OpenROAD's
# ----------------------------------------------------------------------------

# Slew aim of the leaf trees at the register clock pins, at ss
set cts_options [list -max_slew $leaf_slew]
