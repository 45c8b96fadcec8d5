.. ===========================================================================
.. runs/README.rst    table of implementation runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record beside this file. The table
gives the stage that each run reached and its main figures, all at the ss
corner with 5 % OCV and the specification's uncertainty unless the record says
otherwise. Slack of the sign-off runs is that of the sign-off command, and
t1 is a study of the clock tree stage alone. Runs c2, c4, r8 and later are
of the compact outline (C1 Trials of the compact outline), whose trials c1 and c3
reached the router stage only. Runs c5 and c6 add the spare cells of
release 1.2 (C5 Trials of the spare-cell islands), c5 reaching the router stage only, and
d1 and d2 are the drills of the metal-only ECO on c6's layout
(D1 Drills of the metal-only ECO). Run r11 lays metal revision 1 out in release 1.0's
outline (R11 Metal revision 1 in release 1.0's outline), and e1 is its metal-only ECO of the compact
outline, which the ECO stage refused six times and passed at the seventh
attempt (E1 Metal revision 1 as a metal-only ECO). Run c7 lays revision 1 out anew in the
compact outline on the revised spare base (C7 Metal revision 1 laid out anew in the compact outline), e2
drills that base with revision 1's patch (E2 Revision 1 patched onto the revised spare base), and r12 is
the release run of 1.3 (R12 Release 1.3). P1 measures release 1.3's power
in both outlines (P1 Power baseline of release 1.3), P2 records the power measures of
release 1.4 and the trials of its clock trunk (P2 Power measures of release 1.4), and
r13 is the first release run of 1.4 (R13 Release 1.4), whose compact hand-off
SDC check failed, and r14 the second, after that check was mended (R14
Release 1.4, second release run). S1 times release 1.4's netlist at the
100 MHz grade's 10 ns (S1 Release 1.4's netlist at 10 ns), and g1a
to g1g are the grade's own layouts, of which g1d, g1e and g1g were signed
off (G1 Layouts of the 100 MHz grade), and r15 and r16 are the release runs
of 1.5 (R15 Release 1.5); the grade's slack is at 10 ns.
Run e3 repeats drill E2 on release 1.4's spare base, where it failed, and
passes it after a change of the patch script (E3 Drill E2 on release 1.4's
spare base). Runs g2a to g2c lay out the grade's netlist of release 1.6,
and g2b and g2c were signed off (G2 Layouts of the 100 MHz grade, release
1.6). Runs l1a to l1i are the layouts of the 1,024-slot derivative
in its own outline, of which l1e and l1i were signed off (L1 Layouts of the
1,024-slot derivative), and r17 and r18 are the release runs of 1.6 (R17
Release 1.6). Runs p3a to p3h measure the power of release 1.7's RTL step
by step in the grade and release 1.0's outline (P3 Power of release 1.7's
RTL), and r19, r19c, r20 and r21 are the release runs of 1.7 (R19 Release
1.7). Runs r22, r22c, r23 and r24 are the release runs of 1.8, after the
layouts of its RTL step by step (R22 Release 1.8), and r25, r25c, r26 and r27
are the release runs of 1.9 (R25 Release 1.9). Overflow counts gcell edges over
the adjusted capacity of global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - t1
     - 2f3d8a3+
     - clock tree
     - 0.149
     - 0.000
     - 0.070 (ff)
     -
     -
     -
     -
   * - r1
     - 2f3d8a3+
     - sign-off
     - 0.976
     - 0.000
     - 0.013 (ff)
     - 8 edges, free tracks
     - 0
     - 30,853
     - 385,488
   * - r2
     - 246b846+
     - sign-off
     - 0.578
     - 0.000
     - 0.104 (ff)
     - 11 edges, free tracks
     - 0
     - 34,058
     - 428,071
   * - r3
     - 246b846+
     - sign-off
     - 0.536
     - 0.000
     - 0.111 (ff)
     - 11 edges, free tracks
     - 0
     - 34,089
     - 426,405
   * - r4
     - e609986+
     - sign-off, pass
     - 0.225
     - 0.000
     - 0.106 (ff)
     - 13 edges, free tracks
     - 0
     - 34,843
     - 427,998
   * - r5
     - 494afba
     - clean rebuild, sign-off, pass
     - 0.225
     - 0.000
     - 0.106 (ff)
     - 13 edges, free tracks
     - 0
     - 34,843
     - 427,998
   * - r6
     - 0f2168e
     - closure, sign-off, pass
     - 0.288
     - 0.000
     - 0.100 (ff)
     - 8 edges, free tracks
     - 0
     - 35,194
     - 424,730
   * - r7
     - 81abfc2
     - release 1.0, sign-off and release bars, pass
     - 0.288
     - 0.000
     - 0.100 (ff)
     - 8 edges, free tracks
     - 0
     - 35,194
     - 424,730
   * - c2
     - 118e83b
     - compact, sign-off
     - 0.761
     - 0.000
     - 0.034 (ff)
     - 22 edges, free tracks
     - 0
     - 35,115
     - 428,735
   * - c4
     - 0f38d23
     - compact, sign-off
     - 0.507
     - 0.000
     - 0.087 (ff)
     - 10 edges, free tracks
     - 0
     - 35,210
     - 434,284
   * - r8
     - e9ffa3c+
     - compact, sign-off, pass
     - 0.507
     - 0.000
     - 0.087 (ff)
     - 10 edges, free tracks
     - 0
     - 35,210
     - 434,284
   * - r9
     - 200ecdc
     - release 1.1, 1.0 outline, sign-off and release bars, pass
     - 0.288
     - 0.000
     - 0.100 (ff)
     - 8 edges, free tracks
     - 0
     - 35,194
     - 424,730
   * - r9
     - 200ecdc
     - release 1.1, compact, sign-off and release bars, pass
     - 0.507
     - 0.000
     - 0.087 (ff)
     - 10 edges, free tracks
     - 0
     - 35,210
     - 434,284
   * - c5
     - 1dd1077+
     - compact with spares, router stage (flow)
     - 0.402
     - 0.000
     - 0.061 (ff)
     - not kept
     -
     -
     -
   * - c6
     - 1dd1077+
     - compact with spares, sign-off, pass
     - 0.482
     - 0.000
     - 0.055 (ff)
     - 10 edges, free tracks
     - 0
     - 36,379
     - 436,952
   * - d1
     - 1dd1077+
     - ECO drill A on c6, sign-off, pass
     - 0.482
     - 0.000
     - 0.055 (ff)
     - 6 nets rerouted
     - 0
     - 36,379
     - 436,952
   * - d2
     - 1dd1077+
     - ECO drill B on c6, sign-off, pass
     - 0.481
     - 0.000
     - 0.055 (ff)
     - 5 nets rerouted
     - 0
     - 36,379
     - 436,952
   * - r10
     - 43e5695
     - release 1.2, 1.0 outline, sign-off and release bars, pass
     - 0.288
     - 0.000
     - 0.100 (ff)
     - 8 edges, free tracks
     - 0
     - 35,194
     - 424,730
   * - r10
     - 43e5695
     - release 1.2, compact with spares, sign-off and release bars, pass
     - 0.482
     - 0.000
     - 0.055 (ff)
     - 10 edges, free tracks
     - 0
     - 36,379
     - 436,952
   * - e1
     - a35b137
     - revision 1, metal-only ECO of r10's compact layout, attempt 6, refused (7 nets over the transition limit)
     - 0.416 (stage)
     - 0.000
     - 0.081 (ff, stage)
     - 141 nets rerouted
     - 0 (router)
     - 36,379
     - 436,952
   * - r11
     - c6d72f1
     - revision 1, 1.0 outline, sign-off and release bars, pass
     - 0.666
     - 0.000
     - 0.082 (ff)
     - 1 edge, free tracks
     - 0
     - 34,707
     - 427,511
   * - e1
     - 1183bb5
     - revision 1, metal-only ECO of r10's compact layout, attempt 7, passes the ECO stage
     - 0.416 (stage)
     - 0.000
     - 0.081 (ff, stage)
     - 152 nets rerouted
     - 0 (router)
     - 36,379
     - 436,952
   * - c7
     - b352e74
     - revision 1, compact laid out anew on the revised spare base, sign-off, pass
     - 0.612
     - 0.000
     - 0.093 (ff)
     - 26 edges, free tracks
     - 0
     - 35,890
     - 443,001
   * - e2
     - b352e74
     - revision 0 on the revised spare base, revision 1's metal-only ECO, passes the ECO stage
     - 0.179 (stage)
     - 0.000
     - 0.115 (ff, stage)
     - 145 nets rerouted
     - 0 (router)
     -
     -
   * - r12
     - e248c08
     - release 1.3, 1.0 outline with revision 1, sign-off and release bars, pass
     - 0.666
     - 0.000
     - 0.082 (ff)
     - 1 edge, free tracks
     - 0
     - 34,707
     - 427,511
   * - r12
     - e248c08
     - release 1.3, compact with revision 1 on the revised spare base, sign-off and release bars, pass
     - 0.612
     - 0.000
     - 0.093 (ff)
     - 26 edges, free tracks
     - 0
     - 35,890
     - 443,001
   * - r12
     - e248c08
     - release 1.3, metal-only patch of release 1.2's compact layout (attempt 7), sign-off, pass
     - 0.482
     - 0.000
     - 0.055 (ff)
     - 152 nets rerouted
     - 0
     - 36,379
     - 436,952
   * - r13
     - a70e951
     - release 1.4, 1.0 outline with fine gates, sign-off and release bars, pass
     - 0.078
     - 0.000
     - 0.111 (ff)
     - 2 edges, free tracks
     - 0
     - 36,273
     - 424,767
   * - r13
     - a70e951
     - release 1.4, compact with fine gates, sign-off and release bars, pass, hand-off SDC check open
     - 0.217
     - 0.000
     - 0.136 (ff)
     - 74 edges, free tracks
     - 0
     - 38,060
     - 440,491
   * - r13
     - dd5bc06
     - release 1.3's metal-only patch of release 1.2's compact layout, rebuilt from release 1.3's RTL, sign-off, pass
     - 0.482
     - 0.000
     - 0.055 (ff)
     - 152 nets rerouted
     - 0
     - 36,379
     - 436,952
   * - r14
     - ceeb2c6
     - release 1.4, 1.0 outline with fine gates, sign-off and release bars, pass, layout equal to r13's
     - 0.078
     - 0.000
     - 0.111 (ff)
     - 2 edges, free tracks
     - 0
     - 36,273
     - 424,767
   * - r14
     - ceeb2c6
     - release 1.4, compact with fine gates, sign-off and release bars, pass, hand-off SDC check within 0.5 ps, layout equal to r13's
     - 0.217
     - 0.000
     - 0.136 (ff)
     - 74 edges, free tracks
     - 0
     - 38,060
     - 440,491
   * - e3
     - c2a56bb
     - revision 0 on release 1.4's spare base, revision 1's metal-only ECO, refused (6 pins on 2 nets over the transition limit)
     - 0.216 (stage)
     - 0.000
     - 0.154 (ff, stage)
     - 141 nets rerouted
     - 0 (router)
     -
     -
   * - e3
     - dee9c5f
     - revision 0 on release 1.4's spare base, revision 1's metal-only ECO with repeaters kept for overloaded spare gates, passes the ECO stage
     - 0.216 (stage)
     - 0.000
     - 0.154 (ff, stage)
     - 141 nets rerouted
     - 0 (router)
     -
     -
   * - s1
     - 59ded63+
     - release 1.4's netlist at 10 ns, clock tree (before repair -3.028 ns at global placement)
     - 0.026
     - 0.000
     - 0.038 (ff)
     -
     -
     -
     -
   * - g1a
     - faab507
     - 100 MHz grade (flow's figures), routed and partly signed off (every group to ir passed), insertion 3.336 ns
     - 0.013
     - 0.000
     - 0.113 (ff)
     -
     -
     -
     -
   * - g1c
     - 6f673ea
     - 100 MHz grade, fewest leaves and no overshoot, sign-off clocks failed (slew 176.5 ps at tt)
     - 0.069
     - 0.000
     - 0.120 (ff)
     -
     -
     -
     -
   * - g1d
     - 7ef5eb4
     - 100 MHz grade, sign-off SIGNOFF PASS, own trunk check failed,, insertion 3.388 ns over the grade's 3.32 ns
     - 0.143
     - 0.000
     - 0.115 (ff)
     - 25 edges, free tracks
     - 0
     - 39,055
     - 434,334
   * - r15
     - 96c8c4e
     - release run of 1.5, both 80 MHz levels in sign-off and release bars, pass, layouts equal to r14's; grade g1e sign-off pass, insertion 3.339 ns
     - 0.078
     - 0.000
     - 0.111 (ff)
     - 2 edges, free tracks
     - 0
     - 36,273
     - 424,767
   * - r16
     - 8b1d22f
     - release 1.5, grade g1g with release 1.4's pins, sign-off and release bars, pass, every project and hand-off check passing
     - 0.219
     - 0.000
     - 0.107 (ff)
     - 22 edges, free tracks
     - 0
     - 38,739
     - 433,645
   * - g2a
     - 9eb0af1
     - 100 MHz grade of release 1.6 with release 1.5's settings (flow's figures), insertion 3.451 ns at sign-off's extraction, 105.6 % of release 1.4's energy per sample
     - 0.049
     - 0.000
     - 0.117 (ff)
     -
     -
     -
     -
   * - g2b
     - 9786c67
     - 100 MHz grade, a trunk chain for every fine gate, sign-off failed only the design's count of bench runs, every project and hand-off check passing, insertion 3.231 ns, 107.7 % of release 1.4's energy per sample
     - 0.302
     - 0.000
     - 0.107 (ff)
     - 24 edges, free tracks
     - 0
     - 40,635
     - 442,670
   * - g2c
     - feabff0
     - 100 MHz grade, groups of clk_smp taps without hub cells, sign-off failed only the design's count of bench runs, every project and hand-off check passing, insertion 3.125 ns, 104.8 % of release 1.4's energy per sample
     - 0.316
     - 0.000
     - 0.113 (ff)
     - 30 edges, free tracks
     - 0
     - 39,333
     - 437,060
   * - l1a
     - e4c1c6d
     - 1,024-slot derivative, first floorplan, routed (flow's figures), clk_cfg insertion 3.095 ns over 3.0 ns
     - 0.118
     - 0.000
     - 0.112 (ff)
     -
     - 0
     -
     -
   * - l1e
     - e35cc52
     - 1,024-slot derivative, sign-off clocks failed (slew 154.69 ps at tt), own gate-enable check failed (clk_cfg request into the plan port gates)
     - 0.347
     - 0.000
     - 0.116 (ff)
     -
     - 0
     - 37,411
     - 435,112
   * - l1i
     - 8af12a7
     - 1,024-slot derivative, sign-off SIGNOFF PASS in both modes, every project and hand-off check passing
     - 0.235
     - 0.000
     - 0.091 (ff)
     - 25 edges, free tracks
     - 0
     - 36,917
     - 431,196
   * - r17
     - 4cce211
     - release run of 1.6, both 80 MHz levels in sign-off and release bars, pass, every project and hand-off check passing; compact 0.204 ns setup, 37,505 cells
     - 0.314
     - 0.000
     - 0.119 (ff)
     -
     - 0
     - 35,285
     - 420,304
   * - r18
     - c88f610
     - release run of 1.6, derivative l1i and grade g2c in sign-off and release bars, pass, every project and hand-off check passing; grade 0.316 ns setup, 0.113 ns hold (ff), 39,333 cells
     - 0.235
     - 0.000
     - 0.091 (ff)
     -
     - 0
     - 36,917
     - 431,196
   * - p3h
     - f8c391a+
     - grade at 10 ns with a recovery margin of 0.10 ns, slack and electrical only, 104.9 % of release 1.4's energy per sample
     - 0.150
     - 0.000
     - 0.104 (ff)
     -
     -
     -
     -
   * - r19
     - b48ee63
     - release run of 1.7, release 1.0's outline in sign-off and release bars, pass, every project and hand-off check passing
     - 0.355
     - 0.000
     - 0.102 (ff)
     -
     - 0
     - 39,594
     - 450,451
   * - r19c
     - ab98d32
     - release run of 1.7, compact outline, no hub cells under the clk_smp taps and trunk cells sized for 0.30 ns; sign-off and release bars pass, every project and hand-off check passing
     - 0.243
     - 0.000
     - 0.149 (ff)
     -
     - 0
     - 42,501
     - 474,815
   * - r20
     - b48ee63
     - release run of 1.7, grade in sign-off and release bars, pass, every project and hand-off check passing; recovery margin 0.10 ns
     - 0.150
     - 0.000
     - 0.104 (ff)
     -
     - 0
     - 44,757
     - 472,332
   * - r21
     - b48ee63
     - release run of 1.7, derivative; sign-off run again alone after a stop for memory, pass, every project and hand-off check passing
     - 0.322
     - 0.000
     - 0.107 (ff)
     -
     - 0
     - 41,525
     - 465,023
   * - r22
     - 6cc0d5b
     - release run of 1.8, release 1.0's outline with hubless clk_smp taps and 0.30 ns trunk cells; sign-off and release bars pass, every project and hand-off check passing
     - 0.346
     - 0.000
     - 0.099 (ff)
     -
     - 0
     - 43,028
     - 480,757
   * - r22c
     - 6cc0d5b
     - release run of 1.8, compact outline, fine-gate leaves within 300 um; sign-off and release bars pass, every project and hand-off check passing
     - 0.357
     - 0.000
     - 0.141 (ff)
     -
     - 0
     - 47,103
     - 509,220
   * - r23
     - 6cc0d5b
     - release run of 1.8, grade in sign-off and release bars, pass, every project and hand-off check passing; recovery margin 0.10 ns
     - 0.096
     - 0.000
     - 0.109 (ff)
     -
     - 0
     - 49,433
     - 508,570
   * - r24
     - 6cc0d5b
     - release run of 1.8, derivative with hubless clk_smp taps; sign-off and release bars pass, every project and hand-off check passing
     - 0.273
     - 0.000
     - 0.112 (ff)
     -
     - 0
     - 44,685
     - 495,408
   * - r25
     - d89be2d
     - release run of 1.9, release 1.0's outline; sign-off (run again after the kernel stopped the first for memory) and release bars pass, every project and hand-off check passing
     - 0.378
     - 0.000
     - 0.113 (ff)
     -
     - 0
     - 44,750
     - 491,184
   * - r25c
     - e96fbe9
     - release run of 1.9, compact outline with a leaf bound of 280 um and logic out of the SRAM halos; sign-off and release bars pass, every project and hand-off check passing
     - 0.386
     - 0.000
     - 0.147 (ff)
     -
     - 0
     - 49,134
     - 516,031
   * - r26
     - d89be2d
     - release run of 1.9, 100 MHz grade with the ECO stage's rounds of weak drivers; sign-off and release bars pass, every project and hand-off check passing
     - 0.010
     - 0.000
     - 0.111 (ff)
     -
     - 0
     - 48,434
     - 516,965
   * - r27
     - d89be2d
     - release run of 1.9, derivative; sign-off and release bars pass, every project and hand-off check passing
     - 0.376
     - 0.000
     - 0.120 (ff)
     -
     - 0
     - 44,940
     - 498,745
