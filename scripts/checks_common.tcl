# ----------------------------------------------------------------------------
# checks_common.tcl    shared procedures of the timing and power checks
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

# A setting from the environment, or the default when one is given
proc setting {name {default "\0"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne "\0"} { return $default }
    check_abort "the setting $name is missing"
}

# ============================================================================
# Verdict
# ============================================================================

set ::check_name    [setting CHECK_NAME check]
set ::check_faults  {}

proc check_fault {text} {
    lappend ::check_faults $text
    puts "FAULT  $text"
}

# Ends a check that cannot run: the reason is printed and the check fails.
proc check_abort {reason} {
    puts "FAULT  $reason"
    puts "CHECK $::check_name FAIL not-run"
    exit 1
}

proc check_verdict {figure} {
    if {[llength $::check_faults]} {
        puts "CHECK $::check_name FAIL $figure"
        exit 1
    }
    puts "CHECK $::check_name PASS $figure"
    exit 0
}

# Names a file with its time and size, so that a report shows what it read.
proc describe_file {path} {
    if {![file exists $path]} { check_abort "$path does not exist" }
    set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
    return "$path ($stamp UTC, [file size $path] bytes)"
}

# ============================================================================
# Design
# ============================================================================

# Reads the Liberty files and the database or DEF.
proc load_design {} {
    foreach lib [setting CHECK_LIBS] { read_liberty $lib }

    set layout [setting CHECK_DB]
    puts "Layout       [describe_file $layout]"
    if {[file extension $layout] eq ".def"} {
        foreach lef [setting CHECK_LEFS] { read_lef $lef }
        read_def $layout
    } else {
        read_db $layout
    }
}

# The SDC is read after the parasitics, because its port budgets follow the
# mean clock arrival once the tree is built.
proc load_constraints {sdc tree_built} {
    puts "Constraints  [describe_file $sdc]"
    set ::clock_tree_built $tree_built
    read_sdc $sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc load_parasitics {spef} {
    puts "Parasitics   [describe_file $spef]"
    read_spef $spef
}

# ============================================================================
# Names
# ============================================================================

# The database keeps the escapes of names read from Verilog, the timer
# drops them, so names are compared without them.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc find_pin {name} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
    if {$pin eq ""} { check_abort "no pin $name in the timing graph" }
    return $pin
}

proc find_inst {name} {
    if {![info exists ::inst_index]} {
        set ::inst_index {}
        foreach inst [[ord::get_db_block] getInsts] { dict set ::inst_index [plain_name [$inst getName]] $inst }
    }
    if {![dict exists $::inst_index $name]} { check_abort "no instance $name in the layout" }
    return [dict get $::inst_index $name]
}

# ============================================================================
# Clock network
# ============================================================================

proc lib_cell_of {inst} {
    return [get_lib_cells -quiet */[[$inst getMaster] getName]]
}

# Kinds by Liberty: a register has a pin that clocks it, a clock gate a
# clock pin that clocks nothing inside it.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists ::kind_of($name)]} { return $::kind_of($name) }
    set cell [lib_cell_of $inst]
    set kind other
    if {[$master isBlock]} {
        set kind macro
    } elseif {$cell ne ""} {
        if {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } else {
            foreach port [get_lib_pins -of_objects $cell] {
                if {[get_property $port direction] ne "input" || ![get_property $port is_clock]} continue
                set kind [expr {[get_property $port is_register_clock] ? "register" : "gate"}]
                if {$kind eq "register"} break
            }
        }
    }
    set ::kind_of($name) $kind
    return $kind
}

proc is_input {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc is_output {iterm} {
    return [expr {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc is_clock_input {iterm} {
    set port [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    return [expr {$port ne "" && [get_property $port is_clock]}]
}

# Walks the clock network forward from a port through buffers, inverters
# and clock gates. Answers a dict with the nets passed, the clock gates met
# (each with the gate it sits behind, if any), the sink pins (instance/pin
# with the nearest gate or "free") and the largest number of loads on one net.
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check_abort "no clock port $port" }

    set nets {}
    set gates {}
    set sinks {}
    set widest 0
    set widest_net ""
    set queue [list [list [$bterm getNet] free]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net behind
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $behind

        set loads [lmap iterm [$net getITerms] { if {[is_input $iterm]} { set iterm } else continue }]
        if {[llength $loads] > $widest} {
            set widest [llength $loads]
            set widest_net [$net getName]
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind in {buffer inverter} || ($kind eq "gate" && [is_clock_input $iterm])} {
                set next $behind
                if {$kind eq "gate"} {
                    dict set gates [plain_name [$inst getName]] $behind
                    if {$behind eq "free"} { set next [plain_name [$inst getName]] }
                }
                foreach out [$inst getITerms] {
                    if {[is_output $out] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next] }
                }
            } else {
                dict set sinks [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"] $behind
            }
        }
    }
    return [dict create nets $nets gates $gates sinks $sinks widest $widest widest_net $widest_net]
}

# A clock whose port or gate still drives every register on one net has no
# tree: its arrival times would be those of an ideal or unbuffered clock.
proc tree_is_built {ports limit} {
    set built 1
    foreach port $ports {
        set network [clock_network $port]
        set widest [dict get $network widest]
        if {$widest > $limit} {
            puts [format "Clock tree   %s: net %s drives %d clock pins, over the %d that a built tree allows" \
                $port [dict get $network widest_net] $widest $limit]
            set built 0
        } else {
            puts [format "Clock tree   %s: built, at most %d clock pins on one net" $port $widest]
        }
    }
    return $built
}

# ============================================================================
# Arrival times
# ============================================================================

# Early and late latency, in ns, of the active edge at a clock pin, from the
# edge of the clock that starts it. Answers {clock early late} for each clock
# that reaches the pin.
proc pin_latency {pin_name edge} {
    set pin [find_pin $pin_name]
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_early rise_late fall_early fall_late]} continue
        if {$edge eq "rise"} {
            set early $rise_early
            set late  $rise_late
        } else {
            set early $fall_early
            set late  $fall_late
        }
        if {$early eq "---" || $late eq "---"} continue
        set waveform [[get_clocks $clock] waveform]
        set start [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]
        lappend found [list $clock [expr {$early - $start}] [expr {$late - $start}]]
    }
    return $found
}

# The edge at which a clock pin acts. The kit's negative-edge registers name
# their clock pin CLK_N.
proc active_edge {pin_name} {
    set pin [find_pin $pin_name]
    if {[sta::object_type $pin] eq "Pin" && [string match *_N [get_property $pin name]]} { return fall }
    return rise
}
