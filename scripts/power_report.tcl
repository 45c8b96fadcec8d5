# ----------------------------------------------------------------------------
# power_report.tcl    power of every instance in each activity window
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] checks_common.tcl]

set scope    [setting CHECK_SCOPE]
set coverage [setting CHECK_ACTIVITY_COVERAGE 95]
set table    [setting CHECK_POWER_TABLE]
set windows  [setting CHECK_WINDOWS]

load_design

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Only a final layout is measured: a clock tree and extracted parasitics
# are required.
if {![tree_is_built [setting CHECK_CLOCKS] [setting CHECK_TREE_FANOUT 64]]} {
    check_abort "the clock tree is not built"
}
load_parasitics [setting CHECK_SPEF]
load_constraints [setting CHECK_SDC] 1

# ============================================================================
# Windows
# ============================================================================

set corner [sta::cmd_corner]
set output [open $table.new w]
foreach {window saif} $windows {
    puts "Activity     [describe_file $saif]"
    read_saif -scope $scope $saif

    sta::with_output_to_variable annotation report_activity_annotation
    set annotated ""
    set missing ""
    foreach line [split $annotation "\n"] {
        regexp {^\s*saif\s+(\d+)} $line -> annotated
        regexp {^\s*unannotated\s+(\d+)} $line -> missing
    }
    if {$annotated eq "" || $missing eq ""} { check_abort "the activity annotation of the $window window could not be read" }
    if {$annotated + $missing == 0} { check_abort "the $window window annotates no pin" }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    puts [format "  %-5s %6d pins from the file, %6d without, %.1f %%" $window $annotated $missing $share]
    if {$share < $coverage} { check_abort [format "%s window gives activity to %.1f %% of the pins, under %.0f %%" $window $share $coverage] }

    # Group rows of the timer, in W
    sta::with_output_to_variable text [list report_power -digits 6]
    set groups 0
    foreach line [split $text "\n"] {
        if {![regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} continue
        foreach value [list $internal $switching $leakage $total] {
            if {![string is double -strict $value]} { check_abort "unreadable power row of the $window window: $line" }
        }
        puts $output "GROUP $window $group $internal $switching $leakage $total"
        incr groups
    }
    if {$groups != 6} { check_abort "the power report of the $window window has $groups of its 6 group rows" }

    # Every instance, physical cells included, so that the rows add up to
    # the timer's total
    set count 0
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst $corner] internal switching leakage
        puts $output "INST $window [plain_name [get_full_name $inst]] $internal $switching $leakage"
        incr count
    }
    puts "  $window: $count instances"
}
close $output
file rename -force $table.new $table

check_verdict [llength [dict keys $windows]]
