# ----------------------------------------------------------------------------
# survey.tcl    setup endpoints by unit, class and slack
# ----------------------------------------------------------------------------

source flow/settings.tcl

set source  $::env(SURVEY_DB)
set out     $::env(SURVEY_OUT)
set near    [expr {[info exists ::env(SURVEY_NEAR)] ? $::env(SURVEY_NEAR) : 0.5}]
set corners [expr {[info exists ::env(SURVEY_TREE)] && $::env(SURVEY_TREE)}]

load_design $source
if {$corners} { set ::clock_tree_built 1 }
read_sdc $func_sdc
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement

# ============================================================================
# Classes
# ============================================================================

# Wide registers that fan out across the core
set wide_fanout 16
# A path whose ends lie farther apart than this crosses the core
set far_um 1000.0

proc unit_of {name} {
    if {[regexp {^(u_[a-z_0-9]+|g_[a-z]+)[./]} $name -> unit]} { return $unit }
    if {[regexp {^(u_[a-z_0-9]+|g_[a-z]+)$} $name]} { return $name }
    return top
}

proc pin_location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set term [[ord::get_db_block] findBTerm $name]
        set box [$term getBBox]
    } else {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        set box [$inst getBBox]
    }
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_macro {pin} {
    if {[get_property $pin is_port]} { return 0 }
    set cell [get_property [get_property $pin instance] ref_name]
    return [string match sky130_sram_* $cell]
}

# Class of one path: the first that applies
proc path_class {path_end} {
    global wide_fanout far_um
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    if {[get_property $start is_port] || [get_property $end is_port]} { return port }
    if {[string match */GATE $end_name]} { return enable }
    if {[is_macro $start]} { return sram_read }
    if {[is_macro $end]} { return sram_write }
    set fanout 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set net [get_nets -of_objects $pin]
            if {[llength $net]} { set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction==input"]])}] }
        }
    }
    if {$fanout >= $wide_fanout} { return fanout }
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $far_um} { return wire }
    return depth
}

# ============================================================================
# Endpoints
# ============================================================================

set handle [open $out w]
puts $handle "Layout       $source"
puts $handle "Constraints  $func_sdc"
puts $handle "Clocks       [expr {$corners ? {propagated (built tree)} : {ideal}}]"
puts $handle ""

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $near -sort_by_slack]

# Histogram of every constrained setup endpoint
set bins {-3.0 -2.5 -2.0 -1.5 -1.0 -0.5 0.0 0.5 1.0 2.0 4.0}
array set count {}
set total 0
set worst 1e30
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack > 1e20 || $slack < -1e20} continue
    incr total
    set worst [expr {min($worst, $slack)}]
    set bin ">4.0"
    foreach edge $bins {
        if {$slack < $edge} { set bin "<$edge"; break }
    }
    incr count($bin)
}
puts $handle "Setup slack of $total constrained endpoints, ss, in ns"
set low "below"
foreach edge $bins {
    set key "<$edge"
    puts $handle [format "  %-14s %6d" "$low $edge" [expr {[info exists count($key)] ? $count($key) : 0}]]
    set low "$edge to"
}
puts $handle [format "  %-14s %6d" "4.0 and over" [expr {[info exists count(>4.0)] ? $count(>4.0) : 0}]]
puts $handle [format "Worst setup slack %.3f ns" $worst]
puts $handle ""

# Endpoints within the near margin by unit and class
array set by_class {}
set units {}
set classes {port enable sram_read sram_write fanout wire depth}
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
    set class [path_class $path_end]
    if {$unit ni $units} {
        lappend units $unit
        set unit_worst($unit) [list $slack [get_full_name [get_property $path_end startpoint]] \
                                   [get_full_name [get_property $path_end endpoint]] $class]
    }
    set key "$unit,$class"
    if {![info exists by_class($key)]} { set by_class($key) 0 }
    incr by_class($key)
    if {$slack < 0} {
        if {![info exists by_class($key,fail)]} { set by_class($key,fail) 0 }
        incr by_class($key,fail)
    }
}
puts $handle "Endpoints under $near ns of setup slack by unit and class (failing in parentheses)"
puts $handle [format "  %-16s %s" unit [join [lmap c $classes { format %12s $c }] ""]]
foreach unit [lsort $units] {
    set row [format "  %-16s" $unit]
    foreach class $classes {
        set key "$unit,$class"
        if {[info exists by_class($key)]} {
            set fail [expr {[info exists by_class($key,fail)] ? $by_class($key,fail) : 0}]
            append row [format "%12s" "$by_class($key) ($fail)"]
        } else {
            append row [format "%12s" -]
        }
    }
    puts $handle $row
}
puts $handle ""
puts $handle "Worst path of each unit"
foreach unit [lsort $units] {
    lassign $unit_worst($unit) slack start end class
    puts $handle [format "  %-16s %8.3f %-10s %s -> %s" $unit $slack $class $start $end]
}
puts $handle ""

# ============================================================================
# Worst paths
# ============================================================================

puts $handle "Ten worst setup paths"
puts $handle [format "  %8s %7s %-10s %s" slack stages class "startpoint -> endpoint"]
foreach path_end [lrange $paths 0 9] {
    set stages 0
    foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr stages }
    }
    puts $handle [format "  %8.3f %7d %-10s %s -> %s" [get_property $path_end slack] $stages [path_class $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $handle ""
# ============================================================================
# Gate enables
# ============================================================================

puts $handle "Gate enables by setup slack"
puts $handle [format "  %-44s %8s  %s" gate "slack" "startpoint"]
set gates {}
foreach inst [get_cells -hierarchical *u_icg] {
    set pin [get_pins [get_full_name $inst]/GATE]
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} {
        lappend gates [list 1e30 [get_full_name $inst] unconstrained]
    } else {
        lappend gates [list [get_property $path_end slack] [get_full_name $inst] \
                           [get_full_name [get_property $path_end startpoint]]]
    }
}
foreach gate [lsort -real -index 0 $gates] {
    lassign $gate slack name start
    puts $handle [format "  %-44s %8.3f  %s" $name $slack $start]
}
close $handle

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out.paths
