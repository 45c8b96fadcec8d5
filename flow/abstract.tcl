# ----------------------------------------------------------------------------
# abstract.tcl    LEF abstract and netlist of the block
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/final.odb

write_abstract_lef $::env(HANDOFF_DIR)/$top.lef
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(HANDOFF_DIR)/$top.v
