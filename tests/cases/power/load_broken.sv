// ============================================================================
// load_broken.sv    load probe bound to a signal that the tracker lacks
// ============================================================================

bind tracker load_counter #(.GROUP("entries")) u_load_entries (.clk(clk), .load(entry_load_enable));
