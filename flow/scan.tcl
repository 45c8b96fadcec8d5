# ----------------------------------------------------------------------------
# scan.tcl    scan flops in place of plain ones
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_design $flow_dir/floorplan.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan enable
# ============================================================================

# The RTL leaves scan_en unread, so its port may have no net yet.
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} { error "no port $scan_enable" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

# Each flop is rebuilt under its own name with the scan twin, keeps its
# connections and gets the scan enable. SCD stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "[$inst getName] has no scan twin $twin" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} { error "$twin has no pin $pin" }
        $iterm connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr swapped
}
puts "Swapped $swapped flops for their scan twins"

# ============================================================================
# Check
# ============================================================================

set plain 0
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} { incr plain }
}
if {$plain} { error "$plain flops are left without scan" }

write_db  $flow_dir/scan.odb
write_def $flow_dir/scan.def
