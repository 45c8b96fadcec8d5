# ----------------------------------------------------------------------------
# extract.tcl    parasitics of one corner for the hand-off
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner $::env(CORNER)
set rules  [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $flow_dir/lef/$master.lef }
read_def $flow_dir/final.def

# Via resistance per cut, as the kit gives it; the technology LEF differs.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(SPEF)
