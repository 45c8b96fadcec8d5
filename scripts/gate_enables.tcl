# ----------------------------------------------------------------------------
# gate_enables.tcl    clock gate enables: no exception, no negative slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks_common.tcl]

set mode         [setting CHECK_MODE]
set region_clock [setting CHECK_REGION_CLOCK]
set region_gates [setting CHECK_REGION_GATES]
set fine_gates   [setting CHECK_FINE_GATES]
set clocks       [setting CHECK_CLOCKS]
set corner       [setting CHECK_CORNER]
set enable_pin   [setting CHECK_ENABLE_PIN GATE]
set test_ports   [setting CHECK_TEST_PORTS]
set tree_fanout  [setting CHECK_TREE_FANOUT 64]
set sdc          [setting CHECK_SDC]

puts "Mode         $mode"
puts "Corner       $corner"
load_design

# ============================================================================
# Tree and parasitics
# ============================================================================

set tree_built [tree_is_built $clocks $tree_fanout]
set spef [setting CHECK_SPEF ""]
if {$tree_built && $spef ne ""} { load_parasitics $spef }

# ============================================================================
# Exceptions as read
# ============================================================================

# Every command that can cut, stretch or bound a path, or hold a pin at a
# constant, is recorded with its objects as the SDC is read.
set exception_commands {
    set_false_path set_multicycle_path set_max_delay set_min_delay
    set_disable_timing set_case_analysis set_clock_groups set_input_delay
}

proc describe_object {object} {
    set type [sta::object_type $object]
    if {$type in {Clock LibertyCell}} { return [list $type [get_name $object]] }
    return [list $type [plain_name [get_full_name $object]]]
}

# SDC objects may also be given by name, which names a clock, port, cell,
# pin or net in that order.
proc describe_word {word} {
    set found {}
    foreach item $word {
        if {[sta::is_object $item]} {
            lappend found [describe_object $item]
            continue
        }
        foreach query {get_clocks get_ports get_cells get_pins get_nets} {
            set objects [$query -quiet $item]
            if {$objects ne ""} {
                foreach object $objects { lappend found [describe_object $object] }
                break
            }
        }
    }
    return $found
}

proc record_exception {command_line operation} {
    set words {}
    foreach word [lrange $command_line 1 end] {
        if {[string match -* $word] || [string is double -strict $word]} {
            lappend words [list text $word]
        } else {
            set objects [describe_word $word]
            lappend words [expr {[llength $objects] ? [list objects $objects] : [list text $word]}]
        }
    }
    lappend ::recorded [list [lindex $command_line 0] $words]
}

set recorded {}
foreach command $exception_commands { trace add execution $command enter record_exception }
load_constraints $sdc [expr {$tree_built && $spef ne ""}]
foreach command $exception_commands { trace remove execution $command enter record_exception }

# Ports launched by each clock, from the input delays
set port_clocks {}
foreach entry $recorded {
    lassign $entry command words
    if {$command ne "set_input_delay"} continue
    set clock ""
    foreach word $words {
        lassign $word kind value
        if {$kind eq "text" && $value eq "-clock"} { set clock next; continue }
        if {$clock eq "next"} {
            set clock [lindex [lindex $value 0] 1]
            if {$kind eq "text"} { set clock $value }
            continue
        }
        if {$kind eq "objects"} {
            foreach object $value { if {[lindex $object 0] eq "Port"} { dict lappend port_clocks [lindex $object 1] $clock } }
        }
    }
}

# ============================================================================
# Regional and fine gates
# ============================================================================

# The regional gates of the sample clock, and every fine gate of any clock
set gates {}
set regional 0
foreach clock $clocks {
    set network [clock_network $clock]
    foreach gate [dict keys [dict get $network gates]] {
        if {$clock eq $region_clock && [string match $region_gates $gate]} {
            lappend gates $gate
            incr regional
        } elseif {[string match $fine_gates $gate]} {
            lappend gates $gate
        }
    }
}
if {!$regional} { check_abort "no clock gate of $region_clock matches $region_gates" }
set gates [lsort -unique $gates]
puts "Gates        $regional regional, [expr {[llength $gates] - $regional}] fine"

# ============================================================================
# Cones of the enables
# ============================================================================

proc startpoint_clocks {pin port_clocks} {
    if {[sta::object_type $pin] eq "Port"} {
        set name [get_full_name $pin]
        if {[dict exists $port_clocks $name]} { return [lsort -unique [dict get $port_clocks $name]] }
        return {}
    }
    return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Answers the reason why an exception touches the paths into a cone, or
# nothing. A path is touched when each of its -from, -through and -to
# lists meets the cone; a list that is not given meets every path.
proc touches {entry cone} {
    lassign $entry command words
    set lists {}
    set flag ""
    set positional {}
    foreach word $words {
        lassign $word kind value
        if {$kind eq "text" && [string match -* $value]} {
            set flag [string trimleft $value -]
            regsub {^(rise|fall)_} $flag {} flag
            if {$flag ni {from to through group}} { set flag "" }
            continue
        }
        if {$kind eq "objects"} {
            if {$flag ne ""} {
                dict lappend lists $flag $value
            } else {
                lappend positional {*}$value
            }
        }
        set flag ""
    }

    set capture [dict get $cone capture]
    switch $command {
        set_input_delay { return "" }
        set_case_analysis {
            foreach object $positional {
                lassign $object type name
                if {$type eq "Port" && $name in $::test_ports} continue
                if {$name in [dict get $cone pins]} { return "holds $name at a constant" }
            }
            return ""
        }
        set_disable_timing {
            foreach object $positional {
                lassign $object type name
                if {$type eq "Instance" && $name in [dict get $cone cells]} { return "disables arcs of $name" }
                if {$type in {Pin Port} && $name in [dict get $cone pins]} { return "disables arcs at $name" }
                if {$type eq "LibertyCell" && $name in [dict get $cone masters]} { return "disables arcs of every $name" }
            }
            return ""
        }
        set_clock_groups {
            set groups {}
            if {[dict exists $lists group]} {
                set groups [lmap group [dict get $lists group] { lmap object $group { lindex $object 1 } }]
            }
            set own ""
            foreach group $groups { if {$capture in $group} { set own $group } }
            foreach clock [dict get $cone clocks] {
                if {$clock eq $capture} continue
                set other ""
                foreach group $groups { if {$clock in $group} { set other $group } }
                if {$own ne $other && ($own ne "" || $other ne "")} { return "puts $clock and $capture in different groups" }
            }
            return ""
        }
    }

    # Path exceptions
    set matched {}
    if {[dict exists $lists from]} {
        set hit 0
        foreach object [concat {*}[dict get $lists from]] {
            lassign $object type name
            switch $type {
                Clock    { if {$name in [dict get $cone clocks]} { set hit 1 } }
                Pin      { if {$name in [dict get $cone start_pins]} { set hit 1 } }
                Port     { if {$name in [dict get $cone start_pins]} { set hit 1 } }
                Instance { if {$name in [dict get $cone start_cells]} { set hit 1 } }
            }
        }
        if {!$hit} { return "" }
        lappend matched from
    }
    if {[dict exists $lists to]} {
        set hit 0
        foreach object [concat {*}[dict get $lists to]] {
            lassign $object type name
            switch $type {
                Clock    { if {$name eq $capture} { set hit 1 } }
                Pin      { if {$name eq [dict get $cone endpoint]} { set hit 1 } }
                Instance { if {$name eq [dict get $cone gate]} { set hit 1 } }
            }
        }
        if {!$hit} { return "" }
        lappend matched to
    }
    if {[dict exists $lists through]} {
        foreach through [dict get $lists through] {
            set hit 0
            foreach object $through {
                lassign $object type name
                switch $type {
                    Pin      { if {$name in [dict get $cone pins]} { set hit 1 } }
                    Net      { if {$name in [dict get $cone nets]} { set hit 1 } }
                    Instance { if {$name in [dict get $cone cells]} { set hit 1 } }
                }
            }
            if {!$hit} { return "" }
        }
        lappend matched through
    }
    if {![llength $matched]} { return "covers every path" }
    return "matches the enable path by [join $matched {, }]"
}

# A clock may launch the enable through any pin of the cone, so each
# exception is tried against the whole cone.
set touched 0
puts ""
puts "Exceptions on the paths into each gate enable"
foreach gate [lsort $gates] {
    set endpoint "$gate/$enable_pin"
    set pin [find_pin $endpoint]
    set clock_pin ""
    foreach iterm [[find_inst $gate] getITerms] {
        if {[is_input $iterm] && [is_clock_input $iterm]} { set clock_pin "$gate/[[$iterm getMTerm] getName]" }
    }
    set capture [lmap clock [get_property [find_pin $clock_pin] clocks] { get_name $clock }]
    if {$capture eq ""} { set capture $region_clock }

    set pins [lmap item [get_fanin -to $pin -flat -trace_arcs all] { plain_name [get_full_name $item] }]
    set cells [lmap item [get_fanin -to $pin -flat -trace_arcs all -only_cells] { plain_name [get_full_name $item] }]
    set masters [lsort -unique [lmap item [get_fanin -to $pin -flat -trace_arcs all -only_cells] {
        if {[get_full_name $item] eq ""} continue
        get_property $item ref_name
    }]]
    set start_pins {}
    set start_cells {}
    set clocks {}
    foreach item [get_fanin -to $pin -flat -trace_arcs all -startpoints_only] {
        set name [plain_name [get_full_name $item]]
        lappend start_pins $name
        if {[sta::object_type $item] eq "Pin"} { lappend start_cells [string range $name 0 [string last / $name]-1] }
        lappend clocks {*}[startpoint_clocks $item $port_clocks]
    }
    set nets [lsort -unique [lmap net [get_nets -quiet -of_objects [get_fanin -to $pin -flat -trace_arcs all]] {
        plain_name [get_full_name $net]
    }]]
    set cone [dict create endpoint [plain_name $endpoint] gate $gate capture $capture pins $pins cells $cells \
        masters $masters nets $nets start_pins $start_pins start_cells $start_cells clocks [lsort -unique $clocks]]

    puts [format "  %-36s %5d pins, %4d startpoints, launched by %s" $gate [llength $pins] [llength $start_pins] [join [lsort -unique $clocks] " "]]
    foreach entry $recorded {
        set reason [touches $entry $cone]
        if {$reason eq ""} continue
        incr touched
        set text [lindex $entry 0]
        foreach word [lindex $entry 1] {
            lassign $word kind value
            if {$kind eq "text"} {
                append text " " $value
                continue
            }
            set names [lmap object $value { lindex $object 1 }]
            if {[llength $names] > 3} { set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"] }
            append text " {" [join $names " "] "}"
        }
        check_fault "$gate: '$text' $reason"
    }
}
if {!$touched} { puts "  none of the [llength $recorded] exceptions, case settings and input delays read touches an enable path" }

# ============================================================================
# Gating checks
# ============================================================================

if {!$tree_built} {
    check_fault "the clock tree is not built, so the gating checks are not timed"
    check_verdict not-run
}
if {$spef eq ""} {
    check_fault "no extracted parasitics for $corner, so the gating checks are not timed"
    check_verdict not-run
}

# Each enable must end a clock gating check of setup and of hold at its
# gate's clock pin. A missing check means the enable is not constrained.
proc gating_slack {pin delay} {
    sta::with_output_to_variable text [list report_checks -to $pin -path_delay $delay -format full -digits 3]
    if {![regexp {clock gating-check end-point} $text]
        || ![regexp {Startpoint: (\S+)} $text -> startpoint]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return {}
    }
    return [list $slack $startpoint]
}

puts ""
puts "Gating checks at the enables, $corner"
puts [format "  %-36s %11s %11s  %s" gate "setup (ns)" "hold (ns)" "setup startpoint"]
set worst ""
foreach gate [lsort $gates] {
    set endpoint "$gate/$enable_pin"
    set pin [find_pin $endpoint]
    set row {}
    foreach delay {max min} check {setup hold} {
        set found [gating_slack $pin $delay]
        if {![llength $found]} {
            check_fault "$endpoint has no clock gating check of $check: the enable is unconstrained"
            lappend row "" ""
            continue
        }
        lassign $found slack startpoint
        lappend row $slack $startpoint
        if {$slack < 0} { check_fault [format "%s misses %s by %.3f ns" $endpoint $check [expr {-$slack}]] }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set texts [lmap slack [list [lindex $row 0] [lindex $row 2]] { if {$slack eq ""} { set slack none } else { format %.3f $slack } }]
    puts [format "  %-36s %11s %11s  %s" $gate {*}$texts [lindex $row 1]]
}

puts ""
if {$worst eq ""} { check_verdict "$mode/$corner=none" }
check_verdict [format "%s/%s=%.3f" $mode $corner $worst]
