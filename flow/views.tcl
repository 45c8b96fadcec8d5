# ----------------------------------------------------------------------------
# views.tcl    timing view of one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Each corner is written in a session of its own, since with several
# corners loaded a view can take another corner's delays.
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view   $::env(HANDOFF_DIR)/${top}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner

read_liberty $pdk_cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $flow_dir/lib/$master.lib }
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ============================================================================
# Timing view
# ============================================================================

# The view keeps the SDC's derates in its checks only, and a top applies
# its own derates to the delay arcs. Shift takes every reset from its pin
# to every register, so its reset checks differ from the functional ones.
write_timing_model -library_name [file tail $view] -cell_name $top $view.lib
