# ----------------------------------------------------------------------------
# eco_metal.tcl    metal-only ECO on spare cells
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/final.odb 1
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# Masks that a metal-only fix keeps: everything up to li1, and the grid's
set held_layers {met4 via3 met5 via4}

# ============================================================================
# Patch commands
# ============================================================================

set used    {}
set gained  {}
set lost    {}
set freed   {}
set kept    {}
set rewired {}

# Cells that hold state or serve no logic, which a patch never takes as freed
set fixed_masters {__(s?df|s?edf|dl|sdl|dlclkp|conb|diode|tapvpwrvgnd|fill|decap)}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# The nearest unused spare of a function to an instance
proc spare {function near} {
    lassign [centre [find_inst $near]] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_${function}\\d*\$" [$inst getName]] || [$inst getName] in $::used} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "no spare $function left" }
    set inst [lindex $best 1]
    $inst setDoNotTouch 0
    lappend ::used [$inst getName]
    puts [format "Spare %s for %s, %.1f um away" [$inst getName] $near [um [lindex $best 0]]]
    return [$inst getName]
}

# A spare that a patch names, or a cell of an old cone that the change
# frees. A freed cell is checked once the whole patch is in.
proc take {name} {
    set inst [find_inst $name]
    if {$name in $::used} { error "$name is taken twice" }
    if {![string match spare_* $name]} {
        if {[regexp $::fixed_masters [[$inst getMaster] getName]] || [$inst isBlock]} {
            error "$name is neither a spare nor a logic cell that a change can free"
        }
        lappend ::freed $name
    }
    $inst setDoNotTouch 0
    lappend ::used $name
}

# A pin of a freed cell that already carries its new signal stays on its net.
proc keep_pin {name pin net_name} {
    if {$name ni $::freed} { error "$name/$pin is kept, but $name is no freed cell" }
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} { error "$name/$pin is not on $net_name" }
    lappend ::kept [list $name $pin]
}

# Moves a pin onto a net; the net it leaves is rerouted, the one it joins
# keeps its wires and gains a branch.
proc reconnect {name pin net_name} {
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin" }
    set net [find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        if {[$old getName] ni $::lost} { lappend ::lost [$old getName] }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    if {[$net getName] ni $::gained} { lappend ::gained [$net getName] }
    lappend ::rewired [list $name $pin]
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    lappend ::gained $name
    return $name
}

proc net_of {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is open" }
    return [$net getName]
}

# The same signal on a net without held wires, ahead of its repeaters
proc tap {name} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {![dict exists $::before $name]} { return $name }
        set driver ""
        foreach iterm [[find_net $name] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} break
        set name [net_of [$driver getName] A]
    }
    error "no tap without held wires on the signal of $name"
}

# Loads of an output pin, as instance and pin name pairs
proc loads_of {name pin} {
    set driver [[find_inst $name] findITerm $pin]
    set result {}
    foreach iterm [[find_net [net_of $name $pin]] getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lappend result [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return $result
}

proc distance {first second} {
    lassign [centre [find_inst $first]] x0 y0
    lassign [centre [find_inst $second]] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# The regional gate (or clock port) above a clock net
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match *dlclkp* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The leaf clock net under the same gate as a register with a clock pin
# nearest to a spare, of a drive of 8 or more and within the spare reach,
# since one more sink on a weaker leaf slows its edge past 0.4 ns.
proc leaf_drive {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive]} { return $drive }
    }
    return 0
}

proc nearest_leaf {register spare} {
    global spare_reach
    set root [clock_root [[[find_inst $register] findITerm CLK] getNet]]
    if {$root eq ""} { error "no clock gate or port above $register" }
    lassign [centre [find_inst $spare]] x y
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [centre $inst] sx sy
        lappend sinks [list [expr {abs($sx - $x) + abs($sy - $y)}] $net]
    }
    set best ""
    foreach sink [lsort -integer -index 0 $sinks] {
        lassign $sink distance net
        if {$distance > [dbu $spare_reach]} break
        if {[clock_root $net] eq $root && [leaf_drive $net] >= 8} { set best $sink; break }
    }
    if {$best eq ""} { error "no leaf of drive 8 or more under $root within [format %.0f $spare_reach] um of $spare" }
    lassign $best distance net
    puts [format "Leaf %s (drive %d) under %s, a sink %.1f um from %s" [$net getName] [leaf_drive $net] $root [um $distance] $spare]
    return [$net getName]
}

# ============================================================================
# Patch
# ============================================================================

# Wires on the held layers of every net, to compare after routing
proc held_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        set shape [odb::dbShape]
        set list {}
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [[$via getBottomLayer] getName]
                if {$layer eq "met3"} { set layer via3 } elseif {$layer eq "met4"} { set layer via4 } else continue
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {met4 met5}} continue
            }
            lappend list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {[llength $list]} { dict set shapes [$net getName] [merged $list] }
    }
    return $shapes
}

# Wires as merged runs, so that a segment split at a new junction compares
# equal to the whole
proc merged {shapes} {
    set runs {}
    set result {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer in {via3 via4}} {
            lappend result $shape
        } elseif {$x1 - $x0 >= $y1 - $y0} {
            dict lappend runs [list $layer H $y0 $y1] [list $x0 $x1]
        } else {
            dict lappend runs [list $layer V $x0 $x1] [list $y0 $y1]
        }
    }
    dict for {key spans} $runs {
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span from to
            if {$from <= $high} { set high [expr {max($high, $to)}] } else { lappend result [list {*}$key $low $high]; lassign $span low high }
        }
        lappend result [list {*}$key $low $high]
    }
    lsort $result
}
set before [held_shapes]

puts "Patch $::env(PATCH)"
source $::env(PATCH)

# ============================================================================
# Freed cells
# ============================================================================

# A live pin that a net still reaches through the cells that the patch
# leaves alone, or "" where the net only feeds idle logic
proc live_load {net depth} {
    if {$depth > 16} { return "[$net getName] and beyond" }
    if {[llength [$net getBTerms]]} { return "a port on [$net getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [list [$inst getName] [[$iterm getMTerm] getName]]
        if {$pin in $::kept} { return [join $pin /] }
        if {$pin in $::rewired} continue
        if {[regexp $::fixed_masters [[$inst getMaster] getName]] || [$inst isBlock]} { return [join $pin /] }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [live_load [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Every signal pin of a freed cell is rewired or kept, a kept input is not
# driven by a cell that the patch takes, and the old output reaches no live
# pin, so that the cell's old function is no longer needed.
foreach name $freed {
    foreach iterm [[find_inst $name] getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [list $name [[$iterm getMTerm] getName]]
        if {$pin ni $rewired && $pin ni $kept} { error "freed cell $name has [lindex $pin 1] left on its old net" }
        if {$pin in $kept && [$iterm isInputSignal]} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [[$other getInst] getName] in $used} {
                    error "[join $pin /] is kept on [[$iterm getNet] getName], which [[$other getInst] getName] now drives"
                }
            }
        }
        if {[$iterm isOutputSignal]} {
            set found [live_load [$iterm getNet] 0]
            if {$found ne ""} { error "freed cell $name still drives $found" }
        }
    }
}
if {[llength $freed]} { puts "Freed cells used: [lsort $freed]" }

# A net that loses a pin is routed anew, which a held layer forbids.
foreach name $lost {
    if {[dict exists $before $name]} { error "net $name loses a pin but has wires on [lsort -unique [lmap shape [dict get $before $name] {lindex $shape 0}]]" }
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set changed [lsort -unique [concat $lost $gained]]
puts "Spares used: [lsort $used]"
puts "Nets changed: [llength $changed]"

# ============================================================================
# Route
# ============================================================================

# The held layers keep no capacity for new wires, and the range stays that
# of the base layout, since a lower top layer reroutes every net above it.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer [expr {$layer in $held_layers ? 1.0 : $adjustment}]
}
# New wires keep below the held layers. Changed nets without held wires are
# bound to the layers below. A net with held wires would be routed anew
# under that bound, so it keeps its wires and takes its branch in place,
# which the comparison of the held layers below then judges.
set bound [lmap name $changed { if {[dict exists $before $name]} continue; set name }]
if {[llength $bound]} { bind_net_layers [get_nets $bound] $min_layer-met3 }

# The router also reroutes neighbours of the new wires, so every net that
# the patch leaves alone is made special for the routing, with a copy of its
# shapes as special wiring, and the copies are removed afterwards.
proc freeze_nets {changed} {
    set frozen {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        set shape [odb::dbShape]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                # The cuts stay with the wire; copies would short them.
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getType] eq "CUT"} continue
                    odb::dbSBox_create $swire [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $net setSpecial
        lappend frozen $net
    }
    return $frozen
}

proc thaw_nets {frozen} {
    foreach net $frozen {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
}

# Nets with held wires that gain a pin are routed first over the whole
# range, alone, so that they keep their wires and take a branch while the
# pins are still open. The other changed nets follow, below the held layers.
set start [clock milliseconds]
set held_changed [lmap name $changed { if {![dict exists $before $name]} continue; set name }]
set passes {}
if {[llength $held_changed]} { lappend passes $held_changed $max_layer }
lappend passes $bound met3
set pass 0
foreach {nets top} $passes {
    incr pass
    set frozen [freeze_nets $nets]
    puts [format "Pass %d: %d nets routed up to %s, %d frozen" $pass [llength $nets] $top [llength $frozen]]
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/reports/eco_drc_$pass.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $top -verbose 1
    thaw_nets $frozen
    set handle [open $eco_dir/reports/eco_drc_$pass.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$violations} { error "$violations routing violations after pass $pass, see $eco_dir/reports/eco_drc_$pass.rpt" }
}
puts [format "ECO routing took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set after [held_shapes]
set moved {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old ne $new} {
        lappend moved $name
        puts "Held wires of $name before: $old"
        puts "Held wires of $name after:  $new"
    }
}
if {[llength $moved]} { error "wires on held layers changed on [llength $moved] nets, such as [lrange $moved 0 2]; join those signals elsewhere" }

# Every load of a changed net has a driver.
foreach name $changed {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads && $drivers != 1} { error "net $name has $loads loads and $drivers drivers" }
}
foreach name $used {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "$name/[[$iterm getMTerm] getName] is left open" }
    }
}

set antennas [check_antennas -report_file $eco_dir/reports/eco_antennas.txt]
if {$antennas} { error "$antennas antenna violations after the ECO, see $eco_dir/reports/eco_antennas.txt" }

# ============================================================================
# Timing
# ============================================================================

# The patched layout at ss and ff, from its own extraction. A fix must keep
# every slack and the slew and capacitance limits on its nets, and a spare
# flop on a leaf must not cost that leaf's other flops their hold.
set ::clock_tree_built 1
read_sdc $func_sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set timing {}
foreach corner {ss ff} {
    dict set timing setup_$corner [worst_slack -max -corner $corner]
    dict set timing hold_$corner  [worst_slack -min -corner $corner]
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits [regexp -all -line {VIOLATED} $electrical]
set handle [open $eco_dir/reports/eco_limits.txt w]
puts $handle $electrical
close $handle
puts "Patched timing: [dict map {key value} $timing { format %.3f $value }]"

set report [open $eco_dir/reports/eco_patch.txt w]
puts $report "Patch $::env(PATCH) on $flow_dir/final.odb"
puts $report "Spares used:  [lsort [lmap name $used { if {$name in $freed} continue; set name }]]"
puts $report "Freed cells:  [lsort $freed]"
puts $report "Timing:       [dict map {key value} $timing { format %.3f $value }] ns"
puts $report "Limits:       $limits slew, capacitance or fanout violations"
puts $report "Nets routed:  [llength $changed]"
foreach name $changed { puts $report "  $name" }
close $report

# A patch that misses a limit or a slack is still written out with its
# views, so that its best database can be judged and handed on; the misses
# go to their own report, which the build reads and fails on.
set misses {}
if {$limits} { lappend misses "MISS $limits slew, capacitance or fanout violations after the patch, see eco_limits.txt" }
dict for {key value} $timing { if {$value < 0} { lappend misses "MISS $key slack [format %.3f $value] ns after the patch" } }
set handle [open $eco_dir/reports/eco_misses.txt w]
if {[llength $misses]} { puts $handle [join $misses \n] } else { puts $handle "no misses: every slack, slew, capacitance and fanout limit met" }
close $handle
foreach line $misses { puts $line }

# ============================================================================
# Views
# ============================================================================

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/final_pg.v
