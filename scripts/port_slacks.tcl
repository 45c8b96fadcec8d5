# ----------------------------------------------------------------------------
# port_slacks.tcl    setup and hold slack of every port path
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks_common.tcl]

set sdc  [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
set out  [setting CHECK_OUT]

# ============================================================================
# Design at one corner
# ============================================================================

load_design
load_parasitics $spef
load_constraints $sdc 1

# Analysis as sign-off sets it up after the constraints
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The loads of the SDC reach the reduced nets only when the parasitics are
# read again.
load_parasitics $spef

# ============================================================================
# Paths of each port
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}

set handle [open $out.new w]
puts $handle "sdc\t$sdc"
puts $handle "spef\t$spef"
puts $handle "layout\t[setting CHECK_DB]"

# An input gets its worst path to each endpoint that it reaches, so that
# single paths can be matched with another timer's endpoint report. An
# output gets its worst path.
set ports 0
set paths 0
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
    set name [plain_name [get_full_name $port]]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    incr ports
    if {[dict exists $clock_ports [get_full_name $port]]} {
        puts $handle "port\t$name\t$direction\tclock"
        continue
    }
    puts $handle "port\t$name\t$direction\tdata"
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set found 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            set other [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            puts $handle [format "path\t%s\t%s\t%s\t%.6f\t%s" $side $name [$end check_role] $slack [plain_name [get_full_name $other]]]
            incr found
        }
        if {!$found} { puts $handle "untimed\t$side\t$name" }
        incr paths $found
    }
}
puts $handle "end"
close $handle
file rename -force $out.new $out

if {!$ports} { check_abort "the design has no ports" }
puts "Slacks       $out: $ports ports, $paths paths"
