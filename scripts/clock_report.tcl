# ----------------------------------------------------------------------------
# clock_report.tcl    trunk report: insertion delay, skew and gate arrival
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks_common.tcl]

set limits       [setting CHECK_CLOCK_LIMITS]
set gate_limits  [setting CHECK_GATE_LIMITS]
set leaf_limits  [setting CHECK_LEAF_LIMITS ""]
set fine_gates   [setting CHECK_FINE_GATES ""]
set slew_limit   [setting CHECK_CLOCK_SLEW ""]
set leaf_drive   [setting CHECK_LEAF_DRIVE 0]
set tree_fanout  [setting CHECK_TREE_FANOUT 64]
set corner       [setting CHECK_CORNER ss_100C_1v60]
set bounds       [setting CHECK_INSERTION_BOUND ""]

# A bound on a clock that the report does not time would never be read.
foreach {name rules} [list CHECK_INSERTION_BOUND $bounds CHECK_GATE_LIMITS $gate_limits CHECK_LEAF_LIMITS $leaf_limits] {
    foreach clock [dict keys $rules] {
        if {![dict exists $limits $clock]} { check_abort "$name names $clock, which CHECK_CLOCK_LIMITS does not" }
    }
}

load_design

# ============================================================================
# Tree and parasitics
# ============================================================================

set clocks [dict keys $limits]
if {![tree_is_built $clocks $tree_fanout]} {
    check_abort "the clock tree is not built, so insertion delay and skew would be those of an ideal clock"
}
set spef [setting CHECK_SPEF ""]
if {$spef eq ""} { check_abort "no extracted parasitics for $corner" }
load_parasitics $spef
load_constraints [setting CHECK_SDC] 1

# ============================================================================
# Sinks of each clock
# ============================================================================

proc instance_of {pin_name} {
    return [find_inst [string range $pin_name 0 [string last / $pin_name]-1]]
}

# Register clock pins from the timer, and macro clock pins from the walk, so
# that a pin the walk cannot reach still counts.
set timed {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    foreach clock [get_property $pin clocks] {
        dict set timed [get_name $clock] [plain_name [get_full_name $pin]] 1
    }
}

# Each clock is named after its port.
set networks {}
set sinks {}
foreach clock $clocks {
    set network [clock_network $clock]
    dict set networks $clock $network
    set behind [dict get $network sinks]
    set pins {}
    dict for {name gate} $behind {
        set inst [instance_of $name]
        if {[cell_kind $inst] ni {register macro}} {
            puts "Note         $name is a load of $clock that is neither a register nor a macro"
            continue
        }
        dict set pins $name $gate
    }
    set hidden {}
    if {[dict exists $timed $clock]} {
        foreach name [dict keys [dict get $timed $clock]] {
            if {![dict exists $pins $name]} {
                lappend hidden $name
                dict set pins $name unknown
            }
        }
    }
    if {[llength $hidden]} {
        check_fault "[llength $hidden] clock pins of $clock are reached through logic that is neither a buffer, an inverter nor a clock gate, such as [lrange $hidden 0 2]"
    }
    dict set sinks $clock $pins
}

set clocked {}
dict for {clock pins} $sinks { foreach name [dict keys $pins] { dict set clocked $name $clock } }
foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind $inst] ne "macro"} continue
    foreach iterm [$inst getITerms] {
        set name [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[is_input $iterm] && [is_clock_input $iterm] && ![dict exists $clocked $name]} {
            puts "Note         $name is on none of the clocks [dict keys $limits]"
        }
    }
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Skew is taken between late arrivals, as the budget gives both figures at
# the late derate.
proc latency_of {name clock} {
    foreach entry [pin_latency $name [active_edge $name]] {
        lassign $entry found early late
        if {$found eq $clock} { return [list $early $late] }
    }
    return {}
}

# Registers and SRAM pins behind a fine gate, through buffers and other
# gates, and the cells that drive them
proc gate_tree {inst} {
    set sinks {}
    set leaves {}
    set queue {}
    foreach iterm [$inst getITerms] { if {[is_output $iterm] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] } }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver ""
        foreach iterm [$net getITerms] { if {[is_output $iterm]} { set driver [$iterm getInst] } }
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            set load [$iterm getInst]
            set kind [cell_kind $load]
            if {$kind in {register macro}} {
                lappend sinks [plain_name "[$load getName]/[[$iterm getMTerm] getName]"]
                if {$kind eq "register"} { dict lappend leaves [plain_name [$driver getName]] [plain_name [$load getName]] }
            } elseif {$kind in {buffer inverter} || ($kind eq "gate" && [is_clock_input $iterm])} {
                foreach out [$load getITerms] { if {[is_output $out] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] } }
            }
        }
    }
    return [list $sinks $leaves]
}

proc drive_of {name} {
    if {[regexp {_([0-9]+)$} [[[find_inst $name] getMaster] getName] -> drive]} { return $drive }
    return 0
}

# Skew is taken between late arrivals, and the clock slew at every register
# is held to its own limit.
set late_at {}
set mid_at {}
set figures {}
set fine_behind {}
dict for {clock network} $networks {
    foreach gate [dict keys [dict get $network gates]] {
        if {$fine_gates ne "" && [string match $fine_gates $gate]} { dict set fine_behind $gate $clock }
    }
}
set gated_sinks {}
dict for {gate clock} $fine_behind {
    foreach name [lindex [gate_tree [find_inst $gate]] 0] { dict set gated_sinks $name $gate }
}

puts ""
puts "Insertion delay and skew at $corner, late derate"
puts [format "  %-8s %6s %6s %6s %9s %9s %8s %9s %9s  %s" clock flops gated macro "min (ns)" "max (ns)" "skew" limits "slew (ns)" "latest pin"]
dict for {clock pins} $sinks {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set flops 0
    set gated 0
    set macros 0
    set lowest ""
    set highest ""
    set latest ""
    set slew 0.0
    set slowest ""
    dict for {name gate} $pins {
        set latency [latency_of $name $clock]
        if {$latency eq ""} {
            check_fault "$name has no arrival of $clock"
            continue
        }
        set late [lindex $latency 1]
        dict set late_at $name $late
        dict set mid_at $clock $name [expr {([lindex $latency 0] + $late) / 2.0}]
        set inst [instance_of $name]
        if {[cell_kind $inst] eq "macro"} {
            incr macros
        } else {
            incr flops
            if {[dict exists $gated_sinks $name]} { incr gated }
            set edge [get_property [find_pin $name] slew_max]
            if {$edge > $slew} {
                set slew $edge
                set slowest $name
            }
        }
        if {$lowest eq "" || $late < $lowest} { set lowest $late }
        if {$highest eq "" || $late > $highest} {
            set highest $late
            set latest $name
        }
    }
    if {$highest eq ""} {
        check_fault "$clock reaches no register"
        continue
    }
    set skew [expr {$highest - $lowest}]
    set held $insertion_limit
    if {[dict exists $bounds $clock]} { set held [expr {min($held, [dict get $bounds $clock])}] }
    puts [format "  %-8s %6d %6d %6d %9.3f %9.3f %8.3f %4.2f/%3.1f %9.3f  %s" $clock $flops $gated $macros $lowest $highest $skew \
        $held $skew_limit $slew $latest]
    if {$highest > $insertion_limit} { check_fault [format "%s insertion delay %.3f ns is over %.1f ns" $clock $highest $insertion_limit] }
    if {[dict exists $bounds $clock] && $highest > [dict get $bounds $clock]} {
        check_fault [format "%s insertion delay %.3f ns is over the level's bound of %.2f ns" $clock $highest [dict get $bounds $clock]]
    }
    if {$skew > $skew_limit} { check_fault [format "%s skew %.3f ns is over %.1f ns" $clock $skew $skew_limit] }
    if {$slew_limit ne "" && $slew > $slew_limit} { check_fault [format "%s clock slew %.3f ns at %s is over %.1f ns" $clock $slew $slowest $slew_limit] }
    lappend figures [format "%s=%.3f/%.3f" $clock $highest $skew]
}

# ============================================================================
# Fine gates
# ============================================================================

# A metal fix hangs a spare flop on the nearest leaf of its group, which
# keeps its clock slew within the limit only at drive 8 or more.
puts ""
puts "Fine gates: clock pin arrival, the registers and SRAM pins behind them, and their leaves"
puts [format "  %-40s %-8s %12s %6s %9s %9s  %s" gate clock "arrival (ns)" sinks "min (ns)" "max (ns)" "leaves (drive)"]
foreach gate [lsort [dict keys $fine_behind]] {
    set clock [dict get $fine_behind $gate]
    set clock_pin ""
    foreach iterm [[find_inst $gate] getITerms] {
        if {[is_input $iterm] && [is_clock_input $iterm]} { set clock_pin "$gate/[[$iterm getMTerm] getName]" }
    }
    set arrival [lindex [latency_of $clock_pin $clock] 1]
    if {$arrival eq ""} {
        check_fault "$clock_pin has no arrival of $clock"
        continue
    }
    lassign [gate_tree [find_inst $gate]] names leaves
    set lates [lmap name $names { if {[dict exists $late_at $name]} { dict get $late_at $name } else continue }]
    if {![llength $lates]} {
        check_fault "fine gate $gate clocks no register or SRAM pin"
        continue
    }
    set drives [lmap leaf [lsort [dict keys $leaves]] { format "%s (%d)" $leaf [drive_of $leaf] }]
    if {![llength $drives]} { set drives [list "none, it drives [join $names { }]"] }
    puts [format "  %-40s %-8s %12.3f %6d %9.3f %9.3f  %s" $gate $clock $arrival [llength $names] \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [lindex $drives 0]]
    foreach drive [lrange $drives 1 end] { puts [format "  %-40s %-8s %12s %6s %9s %9s  %s" "" "" "" "" "" "" $drive] }
    dict for {leaf registers} $leaves {
        if {[drive_of $leaf] < $leaf_drive} {
            check_fault [format "%d registers behind %s hang on %s of drive %d, under %d" [llength $registers] $gate $leaf [drive_of $leaf] $leaf_drive]
        }
    }
}
if {![dict size $fine_behind]} { puts "  none[expr {$fine_gates eq "" ? "" : " match $fine_gates"}]" }

# ============================================================================
# Regional gates
# ============================================================================

# Each clock's regional gates, found by name, against the most that their
# clock pins may trail that clock's own pin
puts ""
puts "Regional gates: clock pin arrival after their clock pin"
puts [format "  %-8s %-32s %12s %8s" clock gate "arrival (ns)" limit]
set gate_figures {}
set regional_of {}
dict for {clock rule} $gate_limits {
    lassign $rule pattern gate_limit
    set port_latency [latency_of $clock $clock]
    if {$port_latency eq ""} {
        check_fault "the $clock pin has no arrival of $clock"
        continue
    }
    set port_late [lindex $port_latency 1]
    set regional [lsort [lmap gate [dict keys [dict get $networks $clock gates]] {
        if {[string match $pattern $gate]} { set gate } else continue
    }]]
    if {![llength $regional]} {
        check_fault "no clock gate of $clock matches $pattern"
        continue
    }
    set worst_gate 0.0
    foreach gate $regional {
        set clock_pin ""
        foreach iterm [[find_inst $gate] getITerms] {
            if {[is_input $iterm] && [is_clock_input $iterm]} { set clock_pin "$gate/[[$iterm getMTerm] getName]" }
        }
        set latency [latency_of $clock_pin $clock]
        if {$latency eq ""} {
            check_fault "$clock_pin has no arrival of $clock"
            continue
        }
        set arrival [expr {[lindex $latency 1] - $port_late}]
        dict set late_at $gate [lindex $latency 1]
        dict set regional_of $gate $clock
        set worst_gate [expr {max($worst_gate, $arrival)}]
        puts [format "  %-8s %-32s %12.3f %8.2f" $clock $gate $arrival $gate_limit]
        if {$arrival > $gate_limit} {
            check_fault [format "%s clock pin arrives %.3f ns after the %s pin, over %.2f ns" $gate $arrival $clock $gate_limit]
        }
    }
    lappend gate_figures [format "%.3f" $worst_gate]
}
lappend figures "gates=[join $gate_figures /]"

# ============================================================================
# Gate to leaf latency
# ============================================================================

# A regional gate's latest leaf is held where its clock has a leaf limit.
# A budget split at the trunk taps is not judged, since a netlist does not
# mark the taps.
puts ""
puts "Latency from each gate clock pin to its leaves, late derate"
puts [format "  %-8s %-36s %6s %9s %9s %8s" clock gate leaves "min (ns)" "max (ns)" limit]
set leaf_figures {}
set leaf_worst {}
dict for {clock pins} $sinks {
    set groups {}
    dict for {name gate} $pins {
        if {[dict exists $late_at $name]} { dict lappend groups $gate [dict get $late_at $name] }
    }
    foreach gate [lsort [dict keys $groups]] {
        set lates [dict get $groups $gate]
        set start 0.0
        if {$gate ni {free unknown}} {
            if {![dict exists $late_at $gate]} {
                set inst [find_inst $gate]
                foreach iterm [$inst getITerms] {
                    if {[is_input $iterm] && [is_clock_input $iterm]} {
                        dict set late_at $gate [lindex [latency_of "$gate/[[$iterm getMTerm] getName]" $clock] 1]
                    }
                }
            }
            set start [dict get $late_at $gate]
        }
        set label [expr {$gate eq "free" ? "(free, from the port)" : $gate}]
        set deepest [expr {[tcl::mathfunc::max {*}$lates] - $start}]
        set shown ""
        if {[dict exists $leaf_limits $clock] && [dict exists $regional_of $gate]} {
            set leaf_limit [dict get $leaf_limits $clock]
            set shown [format %.2f $leaf_limit]
            if {![dict exists $leaf_worst $clock] || $deepest > [dict get $leaf_worst $clock]} { dict set leaf_worst $clock $deepest }
            if {$deepest > $leaf_limit} {
                check_fault [format "%s clock pin to its latest leaf takes %.3f ns, over %.2f ns" $gate $deepest $leaf_limit]
            }
        }
        puts [format "  %-8s %-36s %6d %9.3f %9.3f %8s" $clock $label [llength $lates] \
            [expr {[tcl::mathfunc::min {*}$lates] - $start}] $deepest $shown]
    }
}
dict for {clock leaf_limit} $leaf_limits {
    if {![dict exists $leaf_worst $clock]} {
        check_fault "no regional gate of $clock has a leaf to hold to $leaf_limit ns"
        continue
    }
    lappend leaf_figures [format "%.3f" [dict get $leaf_worst $clock]]
}
if {[llength $leaf_figures]} { lappend figures "leaves=[join $leaf_figures /]" }

# ============================================================================
# Port registers
# ============================================================================

# Each register that takes an input port or drives an output port, against
# the mean of its clock's register arrivals, each taken midway between early
# and late. Port budgets count from that mean, so an offset comes out of them.
set port_list  [setting CHECK_PORT_REGISTERS ""]
set port_limit [setting CHECK_PORT_OFFSET 0.5]

# Register clock pins that a port reaches through combinational cells, or
# that drive it, from the netlist
proc register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_input $iterm] && [is_clock_input $iterm]} { return [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
    return ""
}

proc port_registers {term} {
    set found {}
    set seen {}
    set queue [list [$term getNet]]
    set forward [expr {[$term getIoType] eq "INPUT"}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![is_input $iterm] : ![is_output $iterm]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "register"} {
                if {!$forward || ![is_clock_input $iterm]} { lappend found [register_clock_pin $inst] }
            } elseif {$kind in {buffer inverter other}} {
                foreach next [$inst getITerms] {
                    if {$forward ? [is_output $next] : [is_input $next]} { lappend queue [$next getNet] }
                }
            }
        }
    }
    return [lsort -unique $found]
}
if {$port_list ne ""} {
    puts ""
    puts "Port registers: clock arrival against the mean of their clock, midway between early and late"
    puts [format "  %-18s %-8s %-52s %11s %8s" port clock register "offset (ns)" limit]
    set worst_offset 0.0
    foreach pattern $port_list {
        set terms [lsort [lmap term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { set term } else continue
        }]]
        if {![llength $terms]} { check_fault "no port matches $pattern" }
        foreach term $terms {
            set name [$term getName]
            set registers [port_registers $term]
            if {![llength $registers]} { check_fault "$name reaches no register" }
            foreach register $registers {
                set found 0
                dict for {clock pins} $mid_at {
                    if {![dict exists $pins $register]} continue
                    set found 1
                    set values [dict values $pins]
                    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                    set offset [expr {[dict get $pins $register] - $mean}]
                    set worst_offset [expr {max($worst_offset, abs($offset))}]
                    puts [format "  %-18s %-8s %-52s %+11.3f %8.1f" $name $clock $register $offset $port_limit]
                    if {abs($offset) > $port_limit} {
                        check_fault [format "%s register %s stands %.3f ns from the mean arrival of %s, over %.1f ns" \
                            $name $register $offset $clock $port_limit]
                    }
                }
                if {!$found} { check_fault "$register of $name has no arrival on the clocks [dict keys $limits]" }
            }
        }
    }
    lappend figures [format "ports=%.3f" $worst_offset]
}

lappend figures [format "fine=%d" [dict size $fine_behind]]
puts ""
check_verdict [join $figures ,]
