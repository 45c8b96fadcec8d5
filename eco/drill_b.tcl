# ----------------------------------------------------------------------------
# drill_b.tcl    a pattern-bank register copied into a spare flop
# ----------------------------------------------------------------------------

# Bit 11 of the tracker's pattern bank gets a copy in the nearest spare
# flop, clocked from the nearest leaf under the same regional gate. The copy
# takes the half of the functional loads that lies most towards it; the
# scan path stays on the register.
set register {u_tracker.pattern\[11\]$_DFFE_PP_}
set flop [spare dff $register]

reconnect $flop D [tap [net_of $register D]]
reconnect $flop CLK [nearest_leaf $register $flop]
reconnect $flop Q [new_net eco_b_pattern_copy]

set ranked {}
foreach load [loads_of $register Q] {
    lassign $load name pin
    if {$pin eq "SCD"} continue
    lappend ranked [list [expr {[distance $name $flop] - [distance $name $register]}] $name $pin]
}
set ranked [lsort -integer -index 0 $ranked]
foreach load [lrange $ranked 0 [expr {max([llength $ranked] / 2, 1) - 1}]] {
    reconnect {*}[lrange $load 1 2] eco_b_pattern_copy
}
