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
compares that open the gates come closest. The first table lists the
seven rebuilt gates, those whose enable had less than 2.5 ns of setup
slack at 12.5 ns in run R14 and g_fe and g_meter, which share g_corr's
compare, with their slack in S1 and in the grade's own layout after the
tree (section 4). The other 48 gates had 3.2 ns or more at 12.5 ns. The
second table lists every gate.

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

Every gate by its enable's setup slack at ss after the tree, in ns, is
listed below, in S1's order: release 1.4's final layout at 12.5 ns (R14,
sign-off's extraction), S1, and the grade's own netlist (section 4). A
gate without a figure in a column is marked with a dash.

===================================  =============  ==========  ============
Gate                                 R14, 12.5 ns   S1, 10 ns   Grade, 10 ns
===================================  =============  ==========  ============
u_gate_control.fg_slot               1.045          0.326       4.215
g_corr                               2.462          0.373       3.017
u_gate_control.fg_origin             1.213          0.518       5.257
g_meter                              2.656          0.619       3.465
g_fe                                 2.844          0.747       3.440
u_correlator.u_peak_search.fg_best   1.350          0.866       4.019
u_tracker.fg_search                  3.198          1.453       1.063
g_track                              3.175          1.884       1.337
u_comparator.fg_checks               1.814          2.135       4.848
u_log_control.fg_fill                3.298          2.293       3.548
u_stat_timing.fg_port0               4.913          2.630       3.066
u_plan_a.fg_port0                    4.132          2.699       3.038
u_pattern.fg_port0                   4.964          2.802       2.631
u_plan_b.fg_port0                    5.576          3.601       3.132
u_tracker.fg_entry                   5.604          3.606       4.117
u_log_a.fg_port0                     5.015          3.638       4.197
u_log_b.fg_port0                     5.436          3.840       4.510
u_stat_power.fg_port0                5.684          3.884       3.815
u_comparator.fg_wait                 6.541          4.271       6.213
u_tracker.fg_peak                    6.364          4.668       4.872
u_comparator.fg_record               6.567          4.724       6.511
u_tracker.fg_pattern                 7.139          4.857       4.809
u_tracker.fg_config                  6.807          5.197       5.181
u_gate_control.fg_lead               7.773          5.342       5.365
u_meter.g_ring[10].fg_ring           8.108          5.708       6.907
u_meter.g_ring[6].fg_ring            7.709          5.875       6.957
u_meter.g_ring[5].fg_ring            8.422          5.915       6.282
u_meter.g_ring[8].fg_ring            7.887          5.959       6.878
u_meter.g_ring[0].fg_ring            8.758          6.018       5.656
u_meter.g_ring[7].fg_ring            7.960          6.086       6.535
u_meter.g_ring[16].fg_ring           8.441          6.263       5.334
u_meter.g_ring[9].fg_ring            8.915          6.291       5.324
u_meter.g_ring[3].fg_ring            7.779          6.292       6.199
u_meter.g_ring[15].fg_ring           8.129          6.349       6.883
u_meter.g_ring[11].fg_ring           8.241          6.394       6.852
u_meter.g_ring[13].fg_ring           7.824          6.445       6.875
u_tracker.fg_loop                    8.383          6.476       5.447
u_meter.g_ring[12].fg_ring           8.769          6.487       6.853
u_meter.g_ring[18].fg_ring           7.929          6.552       6.958
u_meter.g_ring[2].fg_ring            9.080          6.603       6.960
u_meter.g_ring[1].fg_ring            9.227          6.614       6.379
u_arbiter.fg_pattern_word            9.173          6.720       7.482
u_meter.g_ring[14].fg_ring           8.431          6.730       5.491
u_arbiter.fg_request_data            8.743          6.737       6.772
u_correlator.u_peak_search.fg_found  9.202          6.750       5.409
u_meter.g_ring[17].fg_ring           9.235          6.942       7.057
u_meter.g_ring[4].fg_ring            8.640          6.952       6.688
u_arbiter.fg_timing_word             9.723          7.391       7.172
u_cfg_bridge.fg_held                 9.792          7.404       7.598
u_meter.fg_payload_total             9.323          7.477       7.224
u_arbiter.fg_power_word              9.896          7.541       7.191
u_record_stream.g_fab                -              8.396       7.379
u_log_b.g_read.fg_port1              13.326         13.243      13.327
u_log_a.g_read.fg_port1              13.214         13.265      13.422
u_register_port.g_cfg                -              41.747      42.961
===================================  =============  ==========  ============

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
