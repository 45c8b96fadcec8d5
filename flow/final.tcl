# ----------------------------------------------------------------------------
# final.tcl    fill and final views of the layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/eco.odb
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/final_legality.txt
check_supplies final

# ============================================================================
# Views
# ============================================================================

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $flow_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/final_pg.v
