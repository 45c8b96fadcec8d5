# ----------------------------------------------------------------------------
# idle_power.tcl    idle over full-load standard-cell power
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks_common.tcl]

set limit       [setting CHECK_IDLE_LIMIT]
set scope       [setting CHECK_SCOPE]
set coverage    [setting CHECK_ACTIVITY_COVERAGE 95]
set tree_fanout [setting CHECK_TREE_FANOUT 64]
set windows     [list idle [setting CHECK_IDLE_SAIF] full [setting CHECK_FULL_SAIF]]

load_design

# ============================================================================
# Parasitics
# ============================================================================

set tree_built [tree_is_built [setting CHECK_CLOCKS] $tree_fanout]
set spef [setting CHECK_SPEF ""]
if {$spef ne ""} {
    load_parasitics $spef
    set basis extracted
} else {
    # Until the layout is routed, wires are estimated from the placement and
    # every figure is marked as an estimate.
    source [setting CHECK_RC_SCRIPT]
    estimate_parasitics -placement
    set basis estimated
    puts "Parasitics   estimated from the placement"
}
if {!$tree_built} { puts "Note         no clock tree yet, so clock buffers and the clock nets that ports drive are left out" }
load_constraints [setting CHECK_SDC] [expr {$tree_built && $spef ne ""}]

# ============================================================================
# Power of each window
# ============================================================================

# Standard cells only: the macro row is left out, as the SRAMs are budgeted
# apart.
set cell_groups {Sequential Combinational Clock}
set power {}
foreach {window saif} $windows {
    puts "Activity     [describe_file $saif]"
    read_saif -scope $scope $saif

    sta::with_output_to_variable annotation report_activity_annotation
    set annotated 0
    set missing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s*saif\s+(\d+)} $line -> count]} { set annotated $count }
        if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} { set missing $count }
    }
    if {$annotated + $missing == 0} { check_abort "no activity annotation could be read for the $window window" }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    puts [format "  %-5s %6d pins from the file, %6d without, %.1f %%" $window $annotated $missing $share]
    if {$share < $coverage} { check_fault [format "%s window gives activity to %.1f %% of the pins, under %.0f %%" $window $share $coverage] }

    sta::with_output_to_variable text [list report_power -digits 4]
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> group internal switching leakage total]} {
            if {[string is double -strict $total]} { dict set rows $group $total }
        }
    }
    foreach group [concat $cell_groups Macro] {
        if {![dict exists $rows $group]} { check_abort "the power report of the $window window has no $group row" }
    }
    dict set power $window $rows
}

# ============================================================================
# Ratio
# ============================================================================

proc milliwatts {watts} { expr {1000.0 * $watts} }

puts ""
puts "Power by group in mW ($basis parasitics)"
puts [format "  %-14s %10s %10s" group idle full]
set idle 0.0
set full 0.0
foreach group [concat $cell_groups Macro] {
    set idle_group [dict get $power idle $group]
    set full_group [dict get $power full $group]
    set note ""
    if {$group in $cell_groups} {
        set idle [expr {$idle + $idle_group}]
        set full [expr {$full + $full_group}]
    } else {
        set note "  (left out)"
    }
    puts [format "  %-14s %10.3f %10.3f%s" $group [milliwatts $idle_group] [milliwatts $full_group] $note]
}
puts [format "  %-14s %10.3f %10.3f" "standard cells" [milliwatts $idle] [milliwatts $full]]
if {$full <= 0} { check_abort "the full-load window shows no standard-cell power" }

set ratio [expr {100.0 * $idle / $full}]
puts ""
puts [format "Idle over full load: %.1f %%, at most %.1f %%%s" $ratio $limit [expr {$basis eq "estimated" ? " (estimate)" : ""}]]
if {$ratio > $limit} { check_fault [format "idle standard-cell power is %.1f %% of full load" $ratio] }
if {!$tree_built} { puts "Note         the figure is an estimate until the clock tree is built" }

set figure [format "%.1f" $ratio]
if {$basis eq "estimated" || !$tree_built} { append figure "-estimate" }
check_verdict $figure
