# ----------------------------------------------------------------------------
# abstract.tcl    LEF abstract and netlist of the block
# ----------------------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
load_design $flow_dir/final.odb

set block   [ord::get_db_block]
set out     $::env(HANDOFF_DIR)/$top.lef
set die     [$block getDieArea]
set width   [$die xMax]
set height  [$die yMax]
set micron  [$block getDbUnitsPerMicron]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }

# ============================================================================
# Pins
# ============================================================================

# The tool's abstract gives the outline and every pin with its antenna
# figures. Its obstructions are replaced below, since they cover the pins.
set scratch $out.pins
write_abstract_lef -bloat_occupied_layers $scratch
set handle [open $scratch]
set text [read $handle]
close $handle
file delete $scratch

# ============================================================================
# Pin clearances
# ============================================================================

# Each signal pin keeps a hole in the obstruction of its layer, as wide as
# the layer's spacing to a wide shape (0.4 um on met3, not 0.3), since the
# router takes the obstruction for one. Supply straps keep a lane across the
# whole die, so that the top grid can run its own straps over them.
set obstructed {li1 met1 met2 met3 met4 met5}
set holes {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name ni $obstructed} { error "[$bterm getName] has a pin on $name, which the abstract does not obstruct" }
            set space [$layer getSpacing $width $height]
            set x1 [expr {max(0, [$box xMin] - $space)}]
            set y1 [expr {max(0, [$box yMin] - $space)}]
            set x2 [expr {min($width, [$box xMax] + $space)}]
            set y2 [expr {min($height, [$box yMax] + $space)}]
            if {$supply} {
                if {[$box getDX] >= [$box getDY]} { lassign [list 0 $width] x1 x2 } else { lassign [list 0 $height] y1 y2 }
            }
            dict lappend holes $name [list $x1 $y1 $x2 $y2 [[$bterm getNet] getName]]
        }
    }
}

# ============================================================================
# Shapes in the clearances
# ============================================================================

# A hole can take in a wire of a neighbouring net that sits closer than the
# wide spacing. The part of it inside the hole goes back into the
# obstruction as it is, so that the router keeps the narrow spacing to it.
# Only nets that come near the edge of the die, and the supply wires, can
# reach a hole.
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Layers of a wire shape, both of them for a via. A block via is asked for
# by another name on a supply wire than on a signal wire.
proc shape_layers {shape block_via} {
    if {![$shape isVia]} { return [list [[$shape getTechLayer] getName]] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape $block_via] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set reach   [expr {15 * $micron}]
set shape   [odb::dbShape]
set walker  [odb::dbWireShapeItr]
set kept    {}
foreach net [$block getNets] {
    set shapes {}
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach layer [shape_layers $sbox getBlockVia] {
                    lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set bounds [[$net getWire] getBBox]
        if {[$bounds xMin] > $reach && [$bounds yMin] > $reach &&
            [$bounds xMax] < $width - $reach && [$bounds yMax] < $height - $reach} continue
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            foreach layer [shape_layers $shape getVia] {
                lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach item $shapes {
        set layer [lindex $item 0]
        set rect [lrange $item 1 4]
        if {![dict exists $holes $layer]} continue
        foreach hole [dict get $holes $layer] {
            if {[lindex $hole 4] ne [$net getName] && [overlaps $rect $hole]} {
                dict lappend kept $layer [list [expr {max([lindex $rect 0], [lindex $hole 0])}] \
                    [expr {max([lindex $rect 1], [lindex $hole 1])}] [expr {min([lindex $rect 2], [lindex $hole 2])}] \
                    [expr {min([lindex $rect 3], [lindex $hole 3])}] [$net getName]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name [[$box getTechLayer] getName]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach rect [expr {[dict exists $kept $name] ? [dict get $kept $name] : {}}] {
                if {[lindex $rect 4] ne [[$bterm getNet] getName] && [overlaps $rect $pin]} {
                    error "a wire of [lindex $rect 4] overlaps pin [$bterm getName] on $name"
                }
            }
        }
    }
}

# ============================================================================
# Obstructions
# ============================================================================

# The die less the holes of one layer, in horizontal bands between the hole
# edges. A band continues the rectangle below it where their spans agree.
proc free_rects {holes width height} {
    set cuts [list 0 $height]
    foreach hole $holes { lappend cuts [lindex $hole 1] [lindex $hole 3] }
    set cuts [lsort -integer -unique $cuts]
    set open {}
    set rects {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set gaps {}
        foreach hole $holes {
            if {[lindex $hole 1] <= $bottom && [lindex $hole 3] >= $top} { lappend gaps [list [lindex $hole 0] [lindex $hole 2]] }
        }
        set spans {}
        set x 0
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap left right
            if {$left > $x} { lappend spans [list $x $left] }
            set x [expr {max($x, $right)}]
        }
        if {$x < $width} { lappend spans [list $x $width] }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $bottom
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom] }
        }
        set open $next
    }
    dict for {span start} $open { lappend rects [list [lindex $span 0] $start [lindex $span 1] $height] }
    return $rects
}

set lines {"  OBS"}
foreach name $obstructed {
    set rects [free_rects [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}] $width $height]
    if {[dict exists $kept $name]} {
        lappend rects {*}[lsort -unique [lmap rect [dict get $kept $name] { lrange $rect 0 3 }]]
    }
    lappend lines "    LAYER $name ;"
    foreach rect [lsort -real -index 1 [lsort -real -index 0 $rects]] {
        lappend lines "      RECT [join [lmap value $rect { format %.3f [expr {double($value) / $micron}] }]] ;"
    }
}
lappend lines "  END"

# ============================================================================
# Abstract
# ============================================================================

set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND $top\n" $text]
if {$start < 0 || $end < 0} { error "the abstract written by the tool has no obstruction section" }
set head [string range $text 0 $start]
set size [format "  ORIGIN 0 0 ;\n  SIZE %.3f BY %.3f ;" [expr {double($width) / $micron}] [expr {double($height) / $micron}]]
if {![regsub {\n  SIZE [^;]*;} $head "\n$size" head]} { error "the abstract written by the tool has no SIZE" }
set handle [open $out w]
puts -nonewline $handle "$head[join $lines \n][string range $text $end end]"
close $handle
puts "wrote $out: [file size $out] bytes"

# ============================================================================
# Netlist
# ============================================================================

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(HANDOFF_DIR)/$top.v
