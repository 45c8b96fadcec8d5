# ----------------------------------------------------------------------------
# readback_route.tcl    top router reaching every pin of the abstract
# ----------------------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

set name $::env(CHECK_NAME)
set out  $::env(OUT)

read_lef $tech_lef
read_lef $::env(BLOCK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

# ============================================================================
# Floorplan
# ============================================================================

# The block stands about 100 um inside a die of its own, with every top port
# on the die edge. It is set off the top's track grid in both directions,
# which place_macro would avoid, so that the pins are reached from any
# placement.
set instance [lindex [[ord::get_db_block] getInsts] 0]
set master   [$instance getMaster]
set margin 100.0
set offset {0.17 0.13}
set die_width  [expr {[um [$master getWidth]] + 2 * $margin}]
set die_height [expr {[um [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site $site
source $platform/make_tracks.tcl
$instance setOrigin [dbu [expr {$margin + [lindex $offset 0]}]] [dbu [expr {$margin + [lindex $offset 1]}]]
$instance setPlacementStatus FIRM
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer
global_route
detailed_route -output_drc $out.drc

# ============================================================================
# Result
# ============================================================================

set nets 0
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    incr nets
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
set handle [open $out.drc]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle

set handle [open $out w]
puts $handle "$nets nets, [llength $open] without wires, $violations violations"
if {[llength $open]} {
    puts $handle "CHECK $name FAIL [llength $open] of $nets nets have no wires, such as [lrange $open 0 4]"
} elseif {$violations || !$nets} {
    puts $handle "CHECK $name FAIL the top router leaves $violations violations at the block (see $out.drc)"
} else {
    puts $handle "CHECK $name PASS"
}
close $handle
