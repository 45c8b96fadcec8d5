# ----------------------------------------------------------------------------
# settings.tcl    layout settings of the dwell tracker
# ----------------------------------------------------------------------------

set_thread_count 4

# ============================================================================
# Kit
# ============================================================================

set flow_dir       $::env(FLOW_DIR)
# Both outlines lay out the netlist of the one synthesis run.
set synth_dir      [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$flow_dir/synth"}]
set platform       $::env(FLOW_HOME)/platforms/sky130hd
set pdk_cells      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef       $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef       $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib       $pdk_cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib       $pdk_cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Extraction rules of the ss sign-off
set slow_rules     $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set sram_masters   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set site           unithd
set tap_cell       sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14
set tie_cell       sky130_fd_sc_hd__conb_1
set min_layer      met1
set max_layer      met5
set pin_layer_h    met3
set pin_layer_v    met2

# ============================================================================
# Floorplan
# ============================================================================

# Two outlines of the same frozen netlist; OUTLINE in the environment picks
# one, and that of release 1.0 is the default. Each is given in um: die and
# core, the utilization that the present netlist must give inside the core
# (within the tolerance), the aspect ratio of the derivation that is only
# printed, the macro rows, and the channels between macros.
#
# Release 1.0: 2,742.06 x 1,836.00 um, frozen at RTL freeze, 45 % at 1.5:1.
# Four SRAMs in the north row; the dwell logs either side of the clock
# channel in the south row, u_stat_timing east of them.
#
# Compact: at most 3.80 mm2 for a chip row of four instances. A row of this
# width holds three of the large SRAMs or two large and two small ones, so
# the three read on every dwell (pattern and plan banks) form the north row
# and the south row holds the statistics SRAMs at its ends, flush with the
# west and east edges of the core, with the dwell logs either side of the
# clock channel between them. The core is as wide as that row, and as high
# as the planned utilization asks. u_stat_power stands in R180, so that its
# port-0 control pins face the gap to u_log_a rather than the west edge.
# The rows beside the north row, above the band, take no cells, so that no
# clk_smp leaf lies farther from the gate bank than the band's corners.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]

set outlines(base) {
    die_area       {0.0 0.0 2742.06 1836.00}
    core_area      {10.12 10.88 2731.94 1825.12}
    utilization    0.45
    aspect_ratio   1.5
    macro_gap      40.0
    log_lift       60.0
    log_channel    150.0
    flush_ends     0
    north_row      {u_pattern u_plan_a u_plan_b u_stat_power}
    south_row      {u_log_a u_log_b u_stat_timing}
    scan_by_gate   1
    place_density  0.60
    macro_orients  {}
    block_pockets  0
    hold_margin    0.05
    spares         0
    pin_file       {}
    tap_outliers   0
}

set outlines(compact) {
    die_area       {0.0 0.0 2487.22 1509.60}
    core_area      {10.12 10.88 2477.10 1498.72}
    utilization    0.60
    aspect_ratio   0.0
    macro_gap      40.0
    log_lift       60.0
    log_channel    100.0
    flush_ends     1
    north_row      {u_pattern u_plan_a u_plan_b}
    south_row      {u_stat_power u_log_a u_log_b u_stat_timing}
    scan_by_gate   0
    place_density  0.50
    macro_orients  {u_stat_power R180}
    block_pockets  1
    hold_margin    0.10
    spares         1
    pin_file       flow/pins_compact.tcl
    tap_outliers   1
}

# The 1,024-slot derivative: 3,432.52 x 1,852.32 um, 45 % from its first
# synthesis. Five large SRAMs do not fit one row of a 1.5:1 core, so the
# north row holds u_stat_power at the west end and the four plan macros east
# of it, 40 um apart and 40 um from the west edge for u_stat_power's port-0
# control pins, flush with the east edge; that row sets the core's width.
# The south row holds u_pattern west of the dwell logs and u_stat_timing east
# of them. Every signal pin keeps release 1.4's name, order and edge: the
# pins of release 1.0's outline move with the clock channel's middle (south)
# and the east edge (east), from the die width and middle in pin_origin.
# The four plan macros' port gates hang on a trunk of their own from the gate
# bank (own_branches: clock, label, instance patterns), because their clock
# pins lie up to about 2,700 um from the clock pins. The register port's
# clk_cfg registers spread over 2,300 um of the band, so each clk_cfg tap
# takes a chain of its own from beside its head, since a hub over four of
# them drove 0.34 pF at 0.52 ns of slew; so does each plan macro's gate,
# whose hub drove 0.43 pF of spokes (hub_fanout: taps a hub of a clock or
# branch may drive).
set outlines(plan1024) {
    die_area       {0.0 0.0 3432.52 1852.32}
    core_area      {10.12 10.88 3422.40 1841.44}
    utilization    0.45
    aspect_ratio   0.0
    macro_gap      40.0
    north_lead     40.0
    log_lift       60.0
    log_channel    150.0
    flush_ends     0
    north_row      {u_stat_power u_plan_a.u_low u_plan_a.u_high u_plan_b.u_low u_plan_b.u_high}
    south_row      {u_pattern u_log_a u_log_b u_stat_timing}
    scan_by_gate   1
    place_density  0.60
    macro_orients  {}
    block_pockets  0
    hold_margin    0.05
    spares         0
    pin_file       flow/pins_base.tcl
    pin_origin     {2742.06 1371.26}
    tap_outliers   0
    own_branches   {clk_smp plan {u_plan_a.*.fg_port0.u_icg u_plan_b.*.fg_port0.u_icg}}
    hub_fanout     {clk_cfg 1 clk_smp_plan 1}
}

if {![info exists outlines($outline)]} { error "no outline $outline, only [array names outlines]" }
# An outline that sets none of these has its north row centred, its pins
# where the pin file puts them and no branch of its own.
set north_lead 0.0
set pin_origin {}
set own_branches {}
set hub_fanout {}
foreach {name value} $outlines($outline) { set $name $value }

# The 100 MHz grade keeps release 1.4's pins in release 1.0's outline, so
# that a chip top built for that outline takes either grade.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "100"} { set pin_file flow/pins_base.tcl }

# The same for both outlines
set tolerance      0.02
set core_margin    10.0
set macro_halo     20.0
set log_pair       {u_log_a u_log_b}
set scan_pin_span  140.0

# Pin groups: name, side, ports
set pin_groups {
    clocks    south  {clk_smp clk_fab clk_cfg rst_smp_n rst_fab_n rst_cfg_n}
    scan_in   south  {scan_in*}
    scan_out  south  {scan_out* scan_en test_mode}
    samples   west   {smp_tdata* smp_tvalid smp_frame_sync}
    records   east   {rec_tdata* rec_tvalid rec_tlast rec_tready}
    register  east   {cfg_* viol_flag}
}

# ============================================================================
# Scan
# ============================================================================

set scan_chains    {0 clk_smp 1 clk_smp 2 clk_smp 3 clk_smp 4 clk_smp 5 clk_smp 6 clk_smp 7 clk_smp 8 clk_fab 9 clk_cfg}
set scan_enable    scan_en
set test_mode      test_mode

# ============================================================================
# Placement
# ============================================================================

set smp_gates      {g_fe g_corr g_meter g_track}

# ============================================================================
# Spare cells
# ============================================================================

# Islands of spare cells for metal-only ECOs, where the outline sets spares.
# Each island holds one cell of each function and the tie cell that holds
# every input: reset high, all others low, outputs open. The inverting
# gates with stacked devices are of drive 4, since at 2 their edge over
# 150 um of met3 and three loads exceeds the 0.75 ns transition limit.
set spare_cells {
    inv    sky130_fd_sc_hd__inv_2
    buf    sky130_fd_sc_hd__buf_2
    nand2  sky130_fd_sc_hd__nand2_2
    nor2   sky130_fd_sc_hd__nor2_4
    aoi21  sky130_fd_sc_hd__a21oi_4
    oai21  sky130_fd_sc_hd__o21ai_4
    xor2   sky130_fd_sc_hd__xor2_4
    mux2   sky130_fd_sc_hd__mux2_2
    dff    sky130_fd_sc_hd__sdfrtp_2
}
set spare_high_pins {RESET_B}

# A strong repeater stands in the islands that serve the control registers,
# so that a fix can move a register's loads behind it and drive long wires.
# The fewest islands of the cover that put every control register within
# the plan reach of one carry it, one for each share of the control
# registers nearest to the island, up to the most that an island takes.
set spare_repeater      {rep sky130_fd_sc_hd__buf_8}
set spare_control_units {u_register_port u_comparator u_tracker u_gate_control}
set spare_control_share 64
set spare_repeaters_max 4

# Every placed cell must lie within spare_reach (Manhattan) of a spare of
# each function. The islands cover the free core at a smaller reach, which
# leaves room for the island's own extent.
set spare_reach      150.0
set spare_plan_reach 138.0
set spare_plan_step  10.0
set spare_rows       4

# ============================================================================
# Clock tree
# ============================================================================

# Gates of clk_fab and clk_cfg, each in its own domain
set domain_gates   {clk_smp {g_fe g_corr g_meter g_track} clk_fab {u_record_stream.g_fab} clk_cfg {u_register_port.g_cfg}}

# Trunk cells are placed as clkbuf_16 and then take the smallest size that
# keeps the edge at their loads within trunk_slew, where the taps below
# have time to spare.
set root_cell      sky130_fd_sc_hd__clkbuf_16
set trunk_cell     sky130_fd_sc_hd__clkbuf_16
set trunk_sizes    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Trunk cells are sized for 0.30 ns of slew. The 100 MHz grade took that
# first: sign-off's extraction read a clkbuf_8 hub on the way to u_plan_a's
# SRAM clock at 0.535 ns, where the layout tool's estimate had kept it
# within 0.40 ns, and the tap came 0.15 ns later than the routed balance
# had put it. The compact outline followed in release 1.7 (its latest
# clk_cfg leaf 11 ps over 2.8 ns with 0.40 ns), and release 1.0's outline
# and the derivative in release 1.8, whose netlist put clk_smp insertion at
# 3.251 ns in release 1.0's outline with 0.40 ns and hubs, and at 4.15 ns in
# the derivative, where a hub drove 0.39 pF of spokes at 0.59 ns of slew.
set trunk_slew     0.30
set size_margin    0.15
set trunk_step     1500.0
set trunk_fanout   4
# Groups of taps of the 100 MHz grade's clk_smp have no hub cell, which put
# one stage more ahead of every grouped tap than a lone tap has; grouped
# gates set the grade's routed aim in release 1.6. A tap farther than
# hub_reach from its group's centre is not grouped. A trunk stage takes
# about 0.30 ns and 0.14 ns more for each mm of wire that it drives, so the
# wire to four taps within 400 um costs the last cell of a chain less than
# the hub stage that it replaces (specification, section 16.4).
# The compact outline's clk_smp taps have no hub cell either from release
# 1.7, whose netlist put its insertion at 3.321 ns with hubs, over the
# outline's 3.25 ns, and those of release 1.0's outline and the
# derivative from release 1.8.
set hubless_clocks clk_smp
set hub_reach      400.0
set tap_sinks      300
set tap_span       500.0
# A fine gate of more registers than its own leaves take heads a branch of
# its own, and so loads its regional gate, only where its registers span
# more than fine_tap_span. With 500 um, release 1.8's payload-wait entries
# (540 to 560 um) and context queue put nine loads on g_track's gate,
# against four in release 1.7, and its delay rose by 0.09 ns for every tap
# of the region. A smaller gate drives its two leaves itself and keeps
# tap_span: a meter ring entry's 48 registers over 550 um in two leaves of
# the compact outline read 166 ps of clock slew at tt.
set fine_tap_span  700.0

# Leaves below the taps are clkbuf_8 alone, in clusters of up to 24 sinks.
# Sign-off holds the clock slew at every clock pin to 150 ps at tt, about
# 0.22 ns at ss, so the leaves aim at 0.2 ns. At the tree stage that drew
# 0.4 mW less at full load than clkbuf_8 and clkbuf_16 together, or clusters
# of 16. Drive 8 is also what a spare flop added by a metal fix needs from
# its leaf.
set leaf_cells     {sky130_fd_sc_hd__clkbuf_8}
set leaf_slew      0.20
set leaf_options   {-sink_clustering_size 24}

# A fine gate that is a tap of registers drives clkbuf_16 leaves of its own,
# one for each group of up to fine_leaf_sinks registers, since the leaf
# builder would put a buffer between the gate and the leaves. A gate with
# more registers than fine_leaves_max leaves take drives a clkbuf_16 tap
# buffer beside it, and the builder makes the leaves below that. Leaves of
# 48 registers broke sign-off's 150 ps clock slew at tt, so a leaf takes 24.
set fine_leaf_cell  sky130_fd_sc_hd__clkbuf_16
# The 100 MHz grade splits a gate's registers into the fewest leaves, since
# its timing-driven placement spreads them further (specification, section
# 16.4). The 80 MHz levels keep the split of release 1.4.
set fine_leaf_grouping [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "100" ? "fewest_groups" : "small_groups"}]
# The 1,024-slot derivative's leaves take 20, since a leaf of 23 registers
# over 128 x 158 um broke the clock slew limit by 5 ps.
set fine_leaf_sinks [expr {$outline eq "plan1024" ? 20 : 24}]
set fine_leaves_max 2
# A fine gate whose own leaves would span more than fine_leaf_span drives a
# tap buffer and the builder's leaves instead. The compact outline's meter
# ring entries spread over up to 480 um in release 1.8, and a leaf of 24 of
# them over 425 um read 170 ps of clock slew at tt, over sign-off's 150 ps.
# In release 1.9 a leaf of 22 over 288 um, one of three that its gate drove,
# read 158 ps, so the bound is 280 um. The other levels keep the split of
# release 1.4 (no bound).
set fine_leaf_span [expr {$outline eq "compact" ? 280.0 : 0.0}]
# The 100 MHz grade bounds its fine gates' own leaves in the ECO stage
# instead, where a leaf over eco_leaf_span is split without moving the
# tree. Its layout of release 1.10 put a meter ring leaf of 24 registers
# over 297 um at 151.5 ps, and the bound of the tree stage gave ten ring
# entries tap buffers, which moved the clk_smp balance and cost the
# sequencer's paths 0.6 ns at 10 ns.
set eco_leaf_span [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "100" ? 280.0 : 0.0}]
set cts_options    {}
set delay_cell     sky130_fd_sc_hd__clkbuf_1
set delay_unit     0.20
set balance_step   0.10
set routed_delay_unit 0.30
set routed_overshoot  0.02
# The 100 MHz grade holds clk_smp insertion to release 1.4's 3.32 ns, which
# sign-off's extraction reads about 60 ps above the routed balance, so no
# tap may end above the aim (specification, section 16.4).
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "100"} { set routed_overshoot 0.0 }

# ============================================================================
# Routing
# ============================================================================

# Global routing capacity kept back on each layer for the router's pin
# access and via landing, most on the crowded lower layers
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10 met5 0.10}
set diode_cell     sky130_fd_sc_hd__diode_2
set pin_buffer_cell sky130_fd_sc_hd__buf_4
set pin_buffer_reach 300.0
set antenna_margin 30
set eco_antenna_margin 15
set fill_cells     {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Setup slack that the repairs before detailed routing keep in hand. The
# 100 MHz grade's sequencer paths read up to 0.3 ns slower in the routed
# extraction than in the estimates of placement and global routing, and the
# routed repair does not win that back on paths of 40 cells.
set setup_margin [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "100" ? 0.25 : 0.0}]

# ============================================================================
# Power recovery
# ============================================================================

# Setup slack at ss that the recovery leaves on every path it downsizes, the
# transition it allows at a downsized cell's loads, and the share of the
# slew and capacitance limits that its repairs keep in hand
set recover_margin       0.30
# The 100 MHz grade keeps 0.10 ns: its energy per sample stands within a
# few tenths of a milliwatt of its bound, and each cell downsized on a path
# with slack to spare takes some of that back
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "100"} { set recover_margin 0.10 }
set recover_slew         0.50
set recover_limit_margin 10

# Share of the capacitance limits in percent that a repair round of the ECO
# stage keeps in hand, and the transition that it repairs down to
set eco_limit_margin     5
set eco_transition       0.55

# ============================================================================
# Design
# ============================================================================

set top            dwelltrack

# Constraints of the functional mode: those of the 80 MHz levels unless the
# level names its own, as the 100 MHz grade does
set func_sdc       [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/dwelltrack_func.sdc"}]

# Reads the kit, the SRAMs and the database or netlist of the stage before.
# With corners, the slow and fast cell views are read as corners ss and ff,
# and the typical-only SRAM views serve both.
proc load_design {source {corners 0}} {
    global tech_lef cell_lef slow_lib fast_lib sram_masters flow_dir top platform
    if {$corners} {
        define_corners ss ff
        read_liberty -corner ss $slow_lib
        read_liberty -corner ff $fast_lib
        # The fast copies differ only in the library name, which may be read once.
        foreach master $sram_masters {
            read_liberty -corner ss $flow_dir/lib/$master.lib
            read_liberty -corner ff $flow_dir/lib/fast/$master.lib
        }
    } else {
        read_liberty $slow_lib
        # Run-time copies without the 0.04 ns pin limit, which no cell meets
        foreach master $sram_masters { read_liberty $flow_dir/lib/$master.lib }
    }
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $tech_lef
        read_lef $cell_lef
        # Run-time copies with antenna gate areas on the SRAM inputs
        foreach master $sram_masters { read_lef $flow_dir/lef/$master.lef }
        read_verilog $source
        link_design $top
    }
    source $platform/setRC.tcl
}

# The scan twin of a flop master, or nothing for other cells
proc scan_twin {name} {
    if {[regsub {^sky130_fd_sc_hd__(e?)df} $name {sky130_fd_sc_hd__s\1df} twin]} { return $twin }
    return ""
}

# The SRAM inside a wrapper instance of the top, found by master and name
proc find_macro {wrapper} {
    global sram_masters
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters && [regexp "^$wrapper\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM found inside $wrapper"
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ============================================================================
# Clock network
# ============================================================================

proc inst_location {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm } }
}

proc is_clock_gate {inst} { regexp {dlclkp} [[$inst getMaster] getName] }

proc is_macro_pin {iterm} { [[$iterm getInst] getMaster] isBlock }

# Register and SRAM clock pins below a net, through buffers and clock gates
proc sink_pins {net} {
    set pins {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__se?df} [$master getName]]} {
            lappend pins $iterm
        } elseif {[regexp {clkbuf|clkinv|__buf|__inv|dlclkp} [$master getName]]} {
            set pins [concat $pins [sink_pins [output_net $inst]]]
        }
    }
    return $pins
}

# Latest arrival among the pins, which is that of ss
proc latest {iterms} {
    tcl::mathfunc::max {*}[lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }]
}

# The tree stage marks the cell that drives each tap with the property
# clock_tap, which holds its clock. Answers {driver clock} pairs.
proc tap_drivers {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set property [odb::dbStringProperty_find $inst clock_tap]
        if {$property ne "NULL"} { lappend taps [list $inst [$property getValue]] }
    }
    return $taps
}

# Where the outline carries spare islands, only buffers may stand in the
# macro halos and the blocked pockets, since no island reaches them. A
# repair can legalize its inverter pairs into one, so after each repair
# every logic cell whose origin lies in one moves to the nearest free site
# outside them, in any row, since a pocket's rows can end at its sides.
proc fence_of {x y fences} {
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $fence }
    }
    return ""
}

proc row_order {y first second} {
    expr {abs([[$first getBBox] yMin] - $y) - abs([[$second getBBox] yMin] - $y)}
}

proc move_out_of_fences {} {
    global spares macro_halo log_pair
    if {!$spares} return
    set block [ord::get_db_block]
    set log_a [find_macro [lindex $log_pair 0]]
    set log_b [find_macro [lindex $log_pair 1]]
    set halo [dbu $macro_halo]
    set fences {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend fences [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= [[$log_a getBBox] xMax] && [$box xMax] <= [[$log_b getBBox] xMin]} continue
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [regexp {__(clk)?buf_|__conb_|__tap|__fill|__decap|__diode} $master]} continue
        lassign [$inst getLocation] x y
        set fence [fence_of $x $y $fences]
        if {$fence eq ""} continue
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_row ""
        set best_distance ""
        foreach row [lsort -command [list row_order $y] [$block getRows]] {
            set row_y [[$row getBBox] yMin]
            if {$best_distance ne "" && abs($row_y - $y) >= $best_distance} break
            set site [[$row getSite] getWidth]
            set row_x0 [[$row getBBox] xMin]
            set row_x1 [[$row getBBox] xMax]
            set taken [lmap other [$block getInsts] {
                set box [$other getBBox]
                if {$other eq $inst || [$box yMax] <= $row_y || [$box yMin] > $row_y} continue
                list [$box xMin] [$box xMax]
            }]
            set near [expr {$row_x0 + $site * int(round(($x - $row_x0) / double($site)))}]
            foreach step [list $site [expr {-$site}]] {
                for {set spot $near} {$spot >= $row_x0 && $spot + $width <= $row_x1} {incr spot $step} {
                    if {[fence_of $spot $row_y $fences] ne "" || [fence_of [expr {$spot + $width - 1}] $row_y $fences] ne ""} continue
                    set free 1
                    foreach span $taken {
                        lassign $span low high
                        if {$spot < $high && $low < $spot + $width} { set free 0; break }
                    }
                    if {$free} {
                        set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best $spot
                            set best_row $row
                            set best_distance $distance
                        }
                        break
                    }
                }
            }
        }
        if {$best eq ""} { error "no free site outside the fences for [$inst getName]" }
        $inst setOrient [$best_row getOrient]
        $inst setLocation $best [[$best_row getBBox] yMin]
        lappend moved [format "%s by %.1f um" [$inst getName] [um $best_distance]]
    }
    if {[llength $moved]} { puts "Logic cells moved out of halos and pockets: [join $moved {, }]" }
}

# Every supply pin of every cell and SRAM is on VDD or VSS, and no part of
# the grid is cut off. Faults go to a report named after the stage.
proc check_supplies {stage} {
    global flow_dir
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are open, such as [lrange $open 0 4]" }
    foreach supply {VDD VSS} {
        check_power_grid -net $supply -error_file $flow_dir/reports/${stage}_grid_[string tolower $supply].txt
    }
}

# Options that only the layout tool in use knows come from its hook.
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
