# ----------------------------------------------------------------------------
# place.tcl    global placement, scan stitching and repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/pdn.odb
set block [ord::get_db_block]

read_sdc $func_sdc

# The scan enable is left free here so that its buffer tree is built and
# the shift paths are repaired along with the functional ones.
unset_case_analysis [get_ports $scan_enable]

set_placement_padding -masters $tie_cell -left 1 -right 1

# ============================================================================
# Gate bank
# ============================================================================

# The clk_smp regional gates stand side by side at the south edge of the
# logic band, at the mouth of the clock channel between the dwell logs.
set log_a [find_macro [lindex $log_pair 0]]
set log_b [find_macro [lindex $log_pair 1]]
set channel_middle [expr {([[$log_a getBBox] xMax] + [[$log_b getBBox] xMin]) / 2}]
set band_bottom [expr {max([[$log_a getBBox] yMax], [[$log_b getBBox] yMax]) + [dbu $macro_halo]}]

set bank_row ""
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $band_bottom && ($bank_row eq "" || $y < [[$bank_row getBBox] yMin])} { set bank_row $row }
}
set gates [lmap name $smp_gates {
    set inst [$block findInst "$name.u_icg"]
    if {$inst eq "NULL"} { error "no regional gate $name.u_icg" }
    set inst
}]
set bank_width [tcl::mathop::+ {*}[lmap inst $gates {[$inst getMaster] getWidth}]]
set site_width [[$bank_row getSite] getWidth]
set row_x0 [[$bank_row getBBox] xMin]
set row_y  [[$bank_row getBBox] yMin]
set taken  [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getBBox] yMin] != $row_y} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]

# Each gate takes the next free stretch of the row beside the taps.
set x [expr {$row_x0 + $site_width * round(($channel_middle - $bank_width / 2 - $row_x0) / double($site_width))}]
foreach inst $gates {
    set width [[$inst getMaster] getWidth]
    foreach span $taken {
        lassign $span low high
        if {$x < $high && $low < $x + $width} { set x $high }
    }
    $inst setOrient [$bank_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set taken [lsort -integer -index 0 $taken]
    incr x $width
}
puts [format "Gate bank %.2f um above the clock pins" [um [expr {$row_y - [[$block getDieArea] yMin]}]]]

# ============================================================================
# Global placement
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -density $place_density

if {$spares} { source flow/spares.tcl }

# ============================================================================
# Scan chains
# ============================================================================

source flow/stitch.tcl

# A timing survey can start from the unrepaired placement.
if {[info exists ::env(PLACE_SNAPSHOT)]} { write_db $::env(PLACE_SNAPSHOT) }

# ============================================================================
# Repair
# ============================================================================

# Every switching port gets a buffer of its own next to its pin, kept from
# the repairs. A buffer that the timing-driven placement left on a port net
# goes first: in a compact layout it stood away from rec_tready's pin, the
# setup repair took it out, and the port's hand-off timing then missed the
# project's by 36 ps. Several such buffers on one port net go together: the
# grade's placement split rst_fab_n over three, no port buffer was added,
# and the recovery left the port wired to a reset pin.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set names [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {[llength $names] && [llength [lsearch -all -inline -not $names rebuffer*]] == 0} {
        lappend port_buffers {*}$names
    }
}
if {[llength $port_buffers]} {
    puts "Port buffers of the placement taken out: $port_buffers"
    remove_buffers {*}$port_buffers
}
buffer_ports -inputs -outputs
foreach inst [concat [get_cells -quiet input*] [get_cells -quiet output*]] { set_dont_touch $inst }

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
move_out_of_fences
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/reports/place_legality.txt

# New buffers and the scan drivers get their supplies.
global_connect
check_supplies place

# ============================================================================
# Reports
# ============================================================================

# Timed as in the functional mode, with the scan enable held low again
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement

set timing $flow_dir/reports/place_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [format "Placed setup worst slack %.3f ns, total negative slack %.3f ns" [worst_slack -max] [total_negative_slack -max]]

# Gate enables, which carry no exception
set enables $flow_dir/reports/place_gate_enables.txt
file delete $enables
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        report_checks -to [get_pins [$inst getName]/GATE] -format end -digits 3 >> $enables
    }
}

# Paths from the tracker's pattern bank, which fans out to the adder trees
# of all four correlator lanes
set bank_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tracker\.pattern\\?\[} [$inst getName]]} { lappend bank_pins [get_pins [$inst getName]/CLK] }
}
if {![llength $bank_pins]} { error "no flop of the pattern bank u_tracker.pattern found" }
report_checks -from $bank_pins -path_delay max -group_path_count 5 -format end -digits 3 \
    > $flow_dir/reports/place_pattern_bank.txt
puts [format "Pattern bank: %d flops, worst setup slack %.3f ns" [llength $bank_pins] \
    [get_property [lindex [find_timing_paths -from $bank_pins -path_delay max] 0] slack]]

set unconstrained $flow_dir/reports/place_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
if {[file size $unconstrained]} { error "unconstrained endpoints, see $unconstrained" }

report_design_area

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog -remove_cells [list $tap_cell] $flow_dir/place.v
