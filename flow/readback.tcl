# ----------------------------------------------------------------------------
# readback.tcl    port timing of the block, flat or from its views
# ----------------------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

set role   $::env(READBACK_ROLE)
set corner $::env(CORNER)
set out    $::env(OUT)

# ============================================================================
# Design
# ============================================================================

# A chip top holds the kit's cells and SRAM views too, which the SDC names
# in its drivers and derates.
read_liberty $pdk_cells/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $flow_dir/lib/$master.lib }

if {$role eq "flat"} {
    read_db $flow_dir/final.odb
    source $platform/setRC.tcl
    read_spef $::env(SPEF)
} elseif {$role eq "top"} {
    read_lef $tech_lef
    read_lef $::env(BLOCK_LEF)
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { error "the LEF $::env(BLOCK_LEF) holds no macro $top" }
    read_liberty $::env(BLOCK_LIB)
    if {![llength [get_lib_cells -quiet */$top]]} { error "the Liberty $::env(BLOCK_LIB) holds no cell $top" }
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP_NAME)

    # Supplies as the chip joins them
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER"} {
            add_global_connection -net [$mterm getName] -pin_pattern "^[$mterm getName]\$" -power
        } elseif {$type eq "GROUND"} {
            add_global_connection -net [$mterm getName] -pin_pattern "^[$mterm getName]\$" -ground
        }
    }
    global_connect

    # Every pin of the instance, with its net
    set handle [open $out.pins w]
    set instances [[ord::get_db_block] getInsts]
    if {[llength $instances] != 1} { error "the top holds [llength $instances] instances, not one" }
    foreach iterm [[lindex $instances 0] getITerms] {
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $handle [join [list [[$iterm getMTerm] getName] [$iterm getIoType] [$iterm getSigType] $name] \t]
    }
    close $handle
} else {
    error "READBACK_ROLE is $role, not flat or top"
}

read_sdc $::env(SDC)

# ============================================================================
# Port paths
# ============================================================================

# The worst path of each port and delay kind, with the port's own figure:
# setup or hold at an input, counted back from the capturing edge, and the
# arrival at an output, counted from the launching edge, with the clock
# that captures at an input and launches at an output. A path that ends
# on a pin without a check (an exception's end behind a constant, say)
# is kept apart, since a timing view has no such pin.
set handle [open $out w]
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name port
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        }
        set found {}
        foreach path $paths {
            set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
            set endpoint [get_property $path endpoint]
            set kind [expr {$clock ne "" && $clock ne "NULL" || $direction eq "output" ? "check" : "internal"}]
            if {[dict exists $found $kind]} continue
            dict set found $kind [list $path $clock [get_full_name $endpoint]]
        }
        dict for {kind item} $found {
            lassign $item path clock endpoint
            set slack [get_property $path slack]
            set points [get_property $path points]
            set clock_name "-"
            set clock_port "-"
            set figure "-"
            if {$clock ne "" && $clock ne "NULL"} {
                set clock_name [get_name $clock]
                set clock_port [join [lmap source [get_property $clock sources] { get_full_name $source }] ,]
            }
            if {$direction eq "output"} {
                set figure [get_property [lindex $points end] arrival]
            } elseif {$clock_name ne "-" && $delay eq "max"} {
                set figure [expr {[get_property $clock period] - [get_property [lindex $points 0] arrival] - $slack}]
            } elseif {$clock_name ne "-"} {
                set figure [expr {[get_property [lindex $points 0] arrival] - $slack}]
            }
            puts $handle [join [list $name $direction $delay $kind [format %.4f $slack] \
                [expr {$figure eq "-" ? "-" : [format %.4f $figure]}] $clock_name $clock_port $endpoint] \t]
        }
    }
}
close $handle
puts "wrote $out"
