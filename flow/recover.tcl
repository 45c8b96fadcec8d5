# ----------------------------------------------------------------------------
# recover.tcl    power recovery by downsizing on the routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/route.odb 1
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_layer-$max_layer -clock met4-$max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Findings
# ============================================================================

# Timed with the extraction rules of the ss sign-off, which see more
# capacitance than the flow's own and so keep the slews that it judges.
proc findings {stage} {
    global flow_dir
    extract_parasitics -ext_model_file $::slow_rules
    write_spef $flow_dir/recover.spef
    read_spef $flow_dir/recover.spef
    set found [dict create]
    foreach corner {ss ff} {
        dict set found setup_$corner [worst_slack -max -corner $corner]
        dict set found hold_$corner  [worst_slack -min -corner $corner]
    }
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    dict set found electrical [regexp -all -line {VIOLATED} $electrical]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}] }
    }
    dict set found area $area
    puts "Recovery $stage: [dict map {key value} $found { format %.3f $value }]"
    return $found
}

set before [findings before]

# ============================================================================
# Cells that stay
# ============================================================================

# The clock network keeps the sizes that its balance rests on, and the
# spare cells of a metal-only ECO keep the mix that the spare check holds.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
}
foreach {clock gates} $domain_gates {
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![regexp {clkbuf|clkinv|__buf|__inv|dlclkp} [[$inst getMaster] getName]]} continue
            set_dont_touch [get_cells [$inst getName]]
            incr kept
            lappend queue [output_net $inst]
        }
    }
}
puts "Recovery keeps $kept clock and spare cells as they are"

# ============================================================================
# Downsizing
# ============================================================================

# Sizes of each cell family of the library, smallest first
set sizes {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} [get_name $cell] -> family drive]} {
        dict lappend sizes $family $drive
    }
}
dict for {family drives} $sizes { dict set sizes $family [lsort -integer -unique $drives] }

# Cells of a family that only pads, delays or fills keep their size.
set fixed_families {diode|fill|tap|decap|conb|dlygate|dlymetal|clkdly|clkbuf|clkinv|dlclkp|probe}

# Every cell whose paths keep more than recover_margin of setup slack at ss
# takes the smallest size of its family that still leaves that margin and
# a transition within recover_slew at its output, most slack first. The
# clock network and the spares stay as they are.
proc output_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        sta::db_to_sta_pin $iterm
    }
}

proc worst_slack_at {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]
}

proc worst_slew_at {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} $master -> family drive]} continue
    if {[regexp $fixed_families $family] || ![dict exists $sizes $family]} continue
    if {$drive <= [lindex [dict get $sizes $family] 0]} continue
    set pins [output_pins $inst]
    if {![llength $pins]} continue

    # A cell on a constant or untimed net has no slack to judge it by, and
    # one that drives an SRAM pin keeps the size that the routing stage gave it.
    set slack [worst_slack_at $pins]
    if {$slack <= $recover_margin || $slack > 1e3} continue
    set drives_macro 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [loads_of [$iterm getNet]] { if {[is_macro_pin $load]} { set drives_macro 1 } }
    }
    if {$drives_macro} continue
    lappend candidates [list $slack $inst $family $drive]
}

global_route -start_incremental
set originals {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst family drive
    set pins [output_pins $inst]
    set original [[$inst getMaster] getName]
    set fitted $original
    foreach smaller [dict get $sizes $family] {
        if {$smaller >= $drive} break
        replace_cell $inst ${family}_$smaller
        if {[worst_slack_at $pins] >= $recover_margin && [worst_slew_at $pins] <= $recover_slew} {
            set fitted ${family}_$smaller
            break
        }
    }
    if {$fitted eq $original} {
        replace_cell $inst $original
        continue
    }
    dict set originals [$inst getName] $original
}

# A later cell's smaller size also slows the edge into the cells that it
# drives, so every downsized cell is checked again and takes its old size
# back where its edge or slack no longer holds.
for {set pass 0} {$pass < 3} {incr pass} {
    set restored 0
    dict for {name original} $originals {
        set inst [$block findInst $name]
        set pins [output_pins $inst]
        if {[worst_slack_at $pins] >= $recover_margin && [worst_slew_at $pins] <= $recover_slew} continue
        replace_cell $inst $original
        dict unset originals $name
        incr restored
    }
    if {!$restored} break
}

set resized {}
dict for {name original} $originals {
    set inst [$block findInst $name]
    dict incr resized "[regsub {.*__} $original {}] > [regsub {.*__} [[$inst getMaster] getName] {}]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "Recovery downsized [dict size $originals] of [llength $candidates] cells with slack: [join [lmap {change number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $resized] 0 15] { format "%d %s" $number $change }] {, }]"

# Hold, slew and capacitance are repaired again, and the router finishes
# the touched nets.
repair_design -slew_margin $recover_limit_margin -cap_margin $recover_limit_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
move_out_of_fences
global_route -end_incremental
global_connect
detailed_route -output_drc $flow_dir/reports/recover_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_placement -verbose -report_file_name $flow_dir/reports/recover_legality.txt

set after [findings after]

# The rerouted nets can take a limit that held on the old wires, and the
# sign-off extraction sees some nets heavier than this one. A round of
# repair on the new wires keeps recover_limit_margin percent of the slew and
# capacitance limits in hand, and mends setup and hold. Each round reroutes
# nets of its own, which can break a limit again elsewhere, so up to three
# rounds are run until none is left that was not there before.
for {set pass 0} {$pass < 3} {incr pass} {
    global_route -start_incremental
    repair_design -slew_margin $recover_limit_margin -cap_margin $recover_limit_margin
    if {[dict get $after setup_ss] < 0} { repair_timing -setup }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    move_out_of_fences
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $flow_dir/reports/recover_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set after [findings repaired]
    if {[dict get $after electrical] <= [dict get $before electrical] && [dict get $after setup_ss] >= 0} break
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set antennas [check_antennas -report_file $flow_dir/reports/recover_antennas.txt]
puts [format "Recovery: cell area %.0f um2 from %.0f um2, setup at ss %.3f ns, hold at ss %.3f and ff %.3f ns, %d antenna nets" \
    [dict get $after area] [dict get $before area] [dict get $after setup_ss] [dict get $after hold_ss] [dict get $after hold_ff] $antennas]

# A limit that held before must hold after.
foreach key {setup_ss setup_ff hold_ss hold_ff} {
    if {[dict get $after $key] < 0 && [dict get $after $key] < [dict get $before $key]} {
        error "recovery leaves $key at [format %.3f [dict get $after $key]] ns"
    }
}
if {[dict get $after electrical] > [dict get $before electrical]} {
    error "recovery leaves [dict get $after electrical] slew, capacitance or fanout violations"
}

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable]
source flow/clock_report.tcl
clock_report $flow_dir/reports/recover_clocks.txt
report_design_area

write_db      $flow_dir/recover.odb
write_def     $flow_dir/recover.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $flow_dir/recover.v
file delete $flow_dir/recover.spef
