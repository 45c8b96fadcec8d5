.. ===========================================================================
.. s1_grade_timing.rst    release 1.4's netlist timed at 10 ns
.. ===========================================================================

=========================================
S1 Release 1.4's netlist at 10 ns
=========================================

1 Run
=====

S1 places release 1.4's netlist, synthesized for 12.5 ns and byte-equal to
run R14's, in release 1.0's outline under the 100 MHz grade's constraints
(clk_smp at 10.0 ns, 0.30 ns setup uncertainty, the port budgets of
release 1.0 in ns). The flow's own placement and tree stages run
unchanged, and ``flow/survey.tcl`` times three points at ss: the global
placement before any repair, the placement after its repair, and the
built tree with propagated clocks. Each survey classes every endpoint
within 0.5 ns of failing by unit and by the first class that applies:
port, gate enable, SRAM read, SRAM write, fan-out of 16 or more on the
path, ends over 1,000 um apart, and logic depth otherwise.

The commands were ``PLACE_SNAPSHOT=build/s1/place_global.odb make GRADE=100
SYNTH_FLOW=build/flow FLOW=build/s1 -o build/flow/synth/dwelltrack.v cts``
and one ``flow/survey.tcl`` run for each point (reports
``survey_global.txt``, ``survey_place.txt``, ``survey_cts.txt``).

2 Where the time goes
=====================

Before repair, 755 of 13,846 endpoints fail, at worst by 3.03 ns. They are
all logic depth and fan-out inside the datapath. No port, SRAM or wire
path is within 0.5 ns of failing, and with ideal clocks no gate enable is.

The table gives each unit's failing endpoints and its worst path.

================  =======  ==========  ==================================================
Unit              Failing  Worst (ns)  Worst path
================  =======  ==========  ==================================================
u_meter           84       -3.028      u_tracker.payload_end to the payload prefix
u_correlator      491      -2.747      pattern bits through fan-outs of 16 or more
                                       into the adder trees (168 of the 491)
u_front_end       108      -2.582      tvalid_reg into the products
u_gate_control    22       -1.280      offset into the lead
u_comparator      15       -1.178      peak_index into the timing deviation
u_tracker         35       -0.952      read_ptr through the entry mux into
                                       fe_end_target
================  =======  ==========  ==================================================

The slack of every constrained endpoint is counted below, in ns.

==============  ==============  =============  =============
Slack           Before repair   After repair   After tree
==============  ==============  =============  =============
below -2.0      111             0              0
-2.0 to -1.0    243             0              0
-1.0 to 0.0     401             0              0
0.0 to 0.5      163             118            116
0.5 to 1.0      206             419            441
1.0 to 2.0      273             469            538
2.0 and over    12,449          12,840         12,751
Worst           -3.028          +0.147         +0.026
==============  ==============  =============  =============

The placement's repair (sizing, buffering and rebuilding logic at 4
threads) closes every one of them: the worst slack is +0.147 ns after
placement and +0.026 ns with the built tree, where it is the recovery
check of ``u_gate_control.tvalid_reg`` from the clk_smp reset
synchronizer. The worst data paths after the tree are the adder trees and
magnitudes of the correlator, at +0.234 ns with 14 to 27 stages, and the
dwell counter into the frame count (35 stages).

======  ======  ========  ============================================================
Slack   Stages  Class     Path after the tree
======  ======  ========  ============================================================
0.234   26      depth     u_tracker.pattern[25] to u_correlator.g_lane[2].u_tree_i
                          .group_sum[3][12]
0.242   23      depth     u_correlator.g_lane[1].u_tree_i.sum[1] to
                          g_lane[1].u_magnitude.mag[28]
0.252   35      depth     u_gate_control.count[1] to u_gate_control.frame_count[6]
0.275   25      depth     g_lane[3].u_tree_i.sum[2] to g_lane[3].u_magnitude.mag[28]
0.294   28      depth     u_meter.line[10][1] to u_meter.payload_total[29]
0.313   25      depth     u_gate_control.tvalid_reg to u_front_end.product_q[0][10]
======  ======  ========  ============================================================

3 Gate enables
==============

With the tree built, every enable launches at full insertion and the
compares that open the gates come closest. The table lists every gate
whose enable had less than 2.5 ns of setup slack at 12.5 ns in run R14,
with its slack in S1 and in the grade's own layout after the tree (section
4). The 42 other gates had 3.2 ns or more at 12.5 ns and keep at least
1.06 ns at 10 ns.

=================================  ============  ==========  ==========  =========================
Gate                               R14, 12.5 ns  S1, 10 ns   Grade       Startpoint in S1
=================================  ============  ==========  ==========  =========================
u_gate_control.fg_slot             1.045         0.326       4.215       dwell counter (lead)
u_gate_control.fg_origin           1.213         0.518       5.257       dwell counter (lead)
u_correlator.u_peak_search.fg_best 1.350         0.866       4.019       best_mag
u_comparator.fg_checks             1.814         2.135       4.848       step
g_corr                             2.462         0.373       3.017       dwell counter (window)
g_meter                            2.656         0.619       3.465       dwell counter (window)
g_fe                               2.844         0.747       3.440       dwell counter (window)
=================================  ============  ==========  ==========  =========================

The lead compare (fg_slot, fg_origin), the window compare (g_fe, g_corr,
g_meter), the peak compare (fg_best) and the record step (fg_checks) all
meet 10 ns after repair, but with 0.3 to 0.9 ns where release 1.4 had 1 to
2.8 ns, and every enable pays for any later growth of insertion. They are
therefore rebuilt from registers (specification, section 16.3). g_fe and
g_meter share the window compare with g_corr and are rebuilt with it.

4 The grade's netlist
=====================

The grade's netlist (``make GRADE=100``), synthesized at 10 ns with the
rebuilt enables, was placed and given its tree by the same stages. The
least enables are then fg_search (1.063 ns) and g_track (1.337 ns), which
release 1.4 had at 3.2 ns and which the rule of section 16.3 leaves as
they are. The data paths are those of S1 (worst +0.207 ns after the tree,
u_correlator.g_lane[1] tree sum to magnitude).

==============================  ==============  ==============
Figure                          S1              Grade
==============================  ==============  ==============
Cell area after placement       2,300,242 um2   2,275,314 um2
Setup, placement (flow)         +0.147 ns       +0.150 ns
Setup, tree (flow)              +0.026 ns       -0.001 ns
Hold at ff, tree (flow)         +0.038 ns       +0.065 ns
Least gate enable, tree         +0.326 ns       +1.063 ns
==============================  ==============  ==============

5 What followed
===============

No register stage is needed on the reacquisition chain or off it: the
steps of specification section 6.3 meet 10 ns as they stand once the
repair has run, and the grade keeps release 1.4's 15 cycles and every
record latency. The plan of section 16 therefore changes only the seven
enables above and routes the grade with release 1.0's floorplan, trunk
and gates.

Not checked in S1: hold after routing, transition after routing and the
shift mode, which the grade's own layout and sign-off take up.
