# ----------------------------------------------------------------------------
# build_case.tcl    small placed layout for the checks' self-test
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

initialize_floorplan -site unithd -die_area {0 0 160 160} -core_area {10.12 10.88 150.22 149.6}
source $::env(CASE_TRACKS)
place_pins -hor_layers met3 -ver_layers met2

# Cells stand in rows in the order of the netlist, which is legal enough
# for wire estimates.
set block [ord::get_db_block]
set x 12000
set y 13600
foreach inst [$block getInsts] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x 12000
    if {$x > 140000} {
        set x 12000
        incr y 10880
    }
}

source $::env(CHECK_RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(CASE_OUT).spef
write_db $::env(CASE_OUT).odb
write_verilog $::env(CASE_OUT).v
