# ----------------------------------------------------------------------------
# clock_report.tcl    insertion, skew and gate arrival per domain
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, in one scene
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}

# Clock pins of the flops and SRAMs of each clock
proc clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *dlclkp* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        lappend pins $pin
    }
    return $pins
}

# Writes the report and answers {clock scene count insertion skew} rows.
proc clock_report {file} {
    global domain_gates
    set out [open $file w]
    set rows {}
    puts $out [format "%-8s %-6s %6s %10s %10s %10s" clock corner sinks earliest latest skew]
    foreach {clock gates} $domain_gates {
        set pins [clock_sinks $clock]
        foreach scene {ss ff} {
            set lates {}
            foreach pin $pins {
                set times [rise_arrival $pin $scene]
                if {[llength $times]} { lappend lates [lindex $times 1] }
            }
            set low  [tcl::mathfunc::min {*}$lates]
            set high [tcl::mathfunc::max {*}$lates]
            puts $out [format "%-8s %-6s %6d %10.3f %10.3f %10.3f" $clock $scene [llength $lates] $low $high [expr {$high - $low}]]
            lappend rows [list $clock $scene [llength $lates] $high [expr {$high - $low}]]
        }
    }
    puts $out ""
    puts $out [format "%-34s %10s %10s" "gate clock pin" "ss late" "ff late"]
    foreach {clock gates} $domain_gates {
        foreach gate $gates {
            set pin [get_pins $gate.u_icg/CLK]
            puts $out [format "%-34s %10.3f %10.3f" $gate [lindex [rise_arrival $pin ss] 1] [lindex [rise_arrival $pin ff] 1]]
        }
    }
    close $out
    foreach row $rows { puts [format "Clock %s at %s: %d sinks, insertion %.3f ns, skew %.3f ns" {*}$row] }
    return $rows
}
