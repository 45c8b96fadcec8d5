# ----------------------------------------------------------------------------
# views.tcl    timing view and parasitics of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

# Each corner is written in a session of its own, since with several
# corners loaded a view can take another corner's delays.
set corner $::env(CORNER)
set out    $::env(HANDOFF_DIR)/${top}_$corner
set rules  [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

read_liberty $pdk_cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $flow_dir/lib/$master.lib }
read_db $flow_dir/final.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)

extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $out.spef
read_spef $out.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $out.lib
