# ----------------------------------------------------------------------------
# stitch.tcl    scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock of each flop
# ============================================================================

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port. Answers the port, the nearest gate (or free) and whether the
# clock arrives inverted.
proc clock_source {iterm} {
    set gate free
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gate $inverted] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gate $inverted] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list "" $gate $inverted] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            if {$gate eq "free"} { set gate [regsub {[./]u_icg$} [$inst getName] {}] }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(clk)?buf|__dlygate|__dlymetal} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list "" $gate $inverted]
        }
    }
    error "clock path of [[$iterm getInst] getName] is too deep"
}

proc is_flop {inst} { regexp {__se?df} [[$inst getMaster] getName] }
proc is_falling {inst} { regexp {__se?df[a-z]*n_} [[$inst getMaster] getName] }

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
    lassign [clock_source [$inst findITerm CLK]] port gate inverted
    if {$port eq ""} { error "[$inst getName] has no clock from a port" }
    dict set flops $inst [list $port $gate [expr {$inverted != [is_falling $inst]}]]
}

# ============================================================================
# Segments
# ============================================================================

# A flop whose output feeds one flop of the same clock and nothing else
# stays right ahead of it in the chain, so no synchronizer stage gains a
# second reader and no chain ends inside a synchronizer.
set next {}
set previous {}
dict for {inst info} $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $other] || $other eq $inst} continue
    if {[lrange [dict get $flops $other] 0 0] ne [lrange $info 0 0]} continue
    dict set next $inst $other
    dict set previous $other $inst
}

set segments {}
dict for {inst info} $flops {
    if {[dict exists $previous $inst]} continue
    set segment [list $inst]
    while {[dict exists $next [lindex $segment end]]} { lappend segment [dict get $next [lindex $segment end]] }
    lappend segments $segment
}
set covered [tcl::mathop::+ 0 {*}[lmap segment $segments {llength $segment}]]
if {$covered != [dict size $flops]} { error "[expr {[dict size $flops] - $covered}] flops lie in loops of plain shift paths" }

# ============================================================================
# Chains
# ============================================================================

# Segments by clock port and gate. Where the outline balances the chains
# of a clock over all its flops (scan_by_gate 0), the gates are not told
# apart: in shift every gate is transparent, so a chain may pass from one
# gated branch to another.
set groups {}
foreach segment $segments {
    lassign [dict get $flops [lindex $segment 0]] port gate
    if {!$scan_by_gate} { set gate all }
    dict lappend groups $port [list $gate $segment]
}

# Splits the segments into count strips across x of equal flop count, and
# runs each strip up in serpentine bands. Where the chains are balanced over
# a whole clock, the strips are cut so that the largest holds as few flops
# as whole segments allow (the least capacity, found by halving, that
# splits the run of segments along x into count strips).
proc order_strips {segments count} {
    global scan_by_gate
    set located [lmap segment $segments {
        set box [[lindex $segment 0] getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $segment
    }]
    set located [lsort -integer -index 0 $located]
    set sizes  [lmap item $located {llength [lindex $item 2]}]
    set total  [tcl::mathop::+ 0 {*}$sizes]
    set band   [dbu 50.0]
    set strips {}
    set strip  {}
    set filled 0
    if {$scan_by_gate} {
        foreach item $located {
            lappend strip $item
            incr filled [llength [lindex $item 2]]
            if {$filled * $count >= $total * ([llength $strips] + 1) && [llength $strips] < $count - 1} {
                lappend strips $strip
                set strip {}
            }
        }
    } else {
        set low  [tcl::mathfunc::max {*}$sizes]
        set high $total
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            set runs 1
            set load 0
            foreach size $sizes {
                if {$load + $size > $middle} { incr runs; set load $size } else { incr load $size }
            }
            if {$runs <= $count} { set high $middle } else { set low [expr {$middle + 1}] }
        }
        set index 0
        foreach item $located size $sizes {
            set items_left  [expr {[llength $located] - $index}]
            set strips_left [expr {$count - [llength $strips] - 1}]
            if {[llength $strip] && ($filled + $size > $low || $items_left <= $strips_left)} {
                lappend strips $strip
                set strip {}
                set filled 0
            }
            lappend strip $item
            incr filled $size
            incr index
        }
    }
    lappend strips $strip
    set chains {}
    foreach strip $strips {
        # Falling-edge flops go first, so that no rising edge hands on to a
        # falling one within a shift cycle.
        set keyed [lmap item $strip {
            lassign $item x y segment
            set row [expr {$y / $band}]
            list [expr {![lindex [dict get $::flops [lindex $segment 0]] 2]}] $row [expr {$row % 2 ? -$x : $x}] $segment
        }]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        lappend chains [concat {*}[lmap item $keyed {lindex $item 3}]]
    }
    return $chains
}

# Shares a clock's chains out over its gates so that each gate gets at
# least one where it can and the longest chain is as short as it can be.
proc share_chains {gates count} {
    set names [lsort [dict keys $gates]]
    set sizes [dict map {gate segments} $gates { tcl::mathop::+ 0 {*}[lmap segment $segments {llength $segment}] }]
    while {[llength $names] > $count} {
        set names [lsort -command {apply {{a b} {upvar sizes sizes; expr {[dict get $sizes $a] - [dict get $sizes $b]}}}} $names]
        lassign $names smallest second
        set joined "$second+$smallest"
        dict set gates $joined [concat [dict get $gates $second] [dict get $gates $smallest]]
        dict set sizes $joined [expr {[dict get $sizes $second] + [dict get $sizes $smallest]}]
        set names [lreplace $names 0 1 $joined]
    }
    set shares [dict map {gate size} [dict filter $sizes script {gate size} { expr {$gate in $names} }] { expr 1 }]
    for {set left [expr {$count - [llength $names]}]} {$left > 0} {incr left -1} {
        set worst ""
        foreach gate $names {
            if {$worst eq "" || [dict get $sizes $gate] / double([dict get $shares $gate]) > [dict get $sizes $worst] / double([dict get $shares $worst])} {
                set worst $gate
            }
        }
        dict incr shares $worst
    }
    set chains {}
    foreach gate $names {
        foreach chain [order_strips [dict get $gates $gate] [dict get $shares $gate]] {
            lappend chains [list $gate $chain]
        }
    }
    return $chains
}

set chains {}
foreach port [lsort -unique [lmap {index clock} $scan_chains {set clock}]] {
    set indexes [lmap {index clock} $scan_chains { if {$clock eq $port} { set index } else continue }]
    if {![dict exists $groups $port]} { error "no flops on $port for chains $indexes" }
    set gates {}
    foreach item [dict get $groups $port] {
        lassign $item gate segment
        dict lappend gates $gate $segment
    }
    foreach index $indexes chain [share_chains $gates [llength $indexes]] {
        dict set chains $index [list $port {*}$chain]
    }
    dict unset groups $port
}
if {[dict size $groups]} { error "flops on [dict keys $groups] belong to no chain" }

# ============================================================================
# Stitch
# ============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-28s %6s  %s" chain clock gate flops "first and last"]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] port gate members
    set source [port_net "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }

    # The RTL ties the scan output low, so its tie cell makes way for a
    # buffer from the last flop.
    set out [port_net "scan_out\[$index\]"]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        if {![llength [lmap other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set other } else continue }]]} {
            odb::dbInst_destroy $tie
        }
    }
    set driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_driver_$index"]
    [$driver findITerm A] connect $source
    [$driver findITerm X] connect $out
    set last [lindex $members end]
    $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $driver setPlacementStatus PLACED

    puts $report [format "%-6d %-8s %-28s %6d  %s %s" $index $port $gate [llength $members] [[lindex $members 0] getName] [$last getName]]
}
close $report
