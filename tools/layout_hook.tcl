# ----------------------------------------------------------------------------
# layout_hook.tcl    options of the layout tool beyond OpenROAD's
# ----------------------------------------------------------------------------

# Slew aim of the leaf trees at the register clock pins, at ss
set cts_options [list -max_slew $leaf_slew]

# Routing layers of single nets, which the router keeps to where it can;
# a net with wires outside them is routed anew.
proc bind_net_layers {nets layers} { set_net_routing -layers $layers $nets }
