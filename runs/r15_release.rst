.. ===========================================================================
.. r15_release.rst    release runs of the dwell tracker, 1.5
.. ===========================================================================

===================
R15 Release 1.5
===================

1 Runs
======

Release 1.5 was built in two release runs, each in a fresh clone with an
empty build folder, 4 threads a layout stage, beside the lock (lock check
3 of 3 in every sign-off run; copying the lock changed no file).

* R15, at commit 96c8c4e, built all three levels: release 1.0's outline
  and the compact outline at 80 MHz, and the 100 MHz grade in release
  1.0's outline (layout G1e of run G1). It ran the three ``make signoff``
  side by side, the release bars of each, the power reports, drill E2 and
  revision 1.
* R16, at commit 8b1d22f, the release commit, built the grade again after
  R15 had shown that its pins were not release 1.4's. The commit places
  every pin of the grade where release 1.4 has it and adds the LEF check
  against release 1.4's LEF (layout G1g). R16 ran the grade's ``make
  signoff``, its release bars and its power report, and rebuilt both 80
  MHz layouts to compare them.

Between the two commits only the grade's settings, its pin list and its
LEF check changed, and documents. The final DEFs of both 80 MHz levels are
byte-equal in R15, in R16 and in run R14 (fc23ff0c... in release 1.0's
outline, 3207b3a8... compact), and every file of both hand-off folders of
R15 equals R14's, so every figure of release 1.4 stands for them: power
80.1 % and 80.5 % of release 1.3's, the compact outline's frozen outline,
pins, LEF and spare base, and clk_smp insertion of 3.225 and 3.214 ns
against 3.32 and 3.25 ns. The patch script and the ECO stage are the same
at both commits, so R15's drill E2 and revision 1 stand too.

The steps and their times are given below.

=========================================  =====  ========  =================================
Step                                       Run    Time      Result
=========================================  =====  ========  =================================
``make synth``, ``make GRADE=100 synth``   r15    0 min     done
``make signoff``                           r15    50 min    SIGNOFF PASS, every project and
                                                            hand-off check passed
``make signoff OUTLINE=compact``           r15    47 min    SIGNOFF PASS, every project and
                                                            hand-off check passed
``make signoff GRADE=100`` (G1e)           r15    58 min    SIGNOFF PASS; insertion 3.339 ns
                                                            over 3.32 ns, pins not release
                                                            1.4's (no LEF check yet)
``make release``, both 80 MHz levels       r15    26, 22    SIGNOFF PASS, 30 and 31 passed,
                                                  min       record 21 of 21
``make power-report``, both outlines       r15    4, 4 min  80.1 % and 80.5 % of release
                                                            1.3's, PASS
``make OUTLINE=compact drill-e2``          r15    4 min     no misses
``make revision-1`` and checks             r15    6 min     patch equal, layout equal to r12's
``make revision-1-signoff`` and hand-off   r15    28 min   SIGNOFF PASS, 30 passed
checks
``make signoff GRADE=100`` (G1g)           r16    42 min     SIGNOFF PASS, every project and
                                                            hand-off check passed
``make release GRADE=100``                 r16    20 min    SIGNOFF PASS, 30 passed,
                                                            record 21 of 21
``make GRADE=100 power-report``            r16    4 min    103.8 % of release 1.4's energy
                                                            per sample, PASS
``make final``, both 80 MHz outlines       r16    3 min     final DEFs equal to r14's
=========================================  =====  ========  =================================

2 Results
=========

The sign-off command and the project's checks ended as below.

.. code-block:: text

   release 1.0 outline (r15)
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.225/0.297,clk_fab=2.340/0.199,clk_cfg=2.592/0.288,gates=0.382,fine=49
   CHECK gate_enables_func_ss_100C_1v60 PASS func/ss_100C_1v60=1.045
   CHECK handoff_sdc PASS 0.4ps
   SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK power_compare PASS 80.1/5.0

   compact outline (r15)
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.214/0.377,clk_fab=2.440/0.211,clk_cfg=2.621/0.254,gates=0.395,fine=49
   LEF PINS PASS: outline and 211 pins equal to the reference
   CHECK handoff_sdc PASS 0.5ps
   SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults
   CHECK power_compare PASS 80.5/5.1
   no misses: every slack, slew, capacitance and fanout limit met        (drill E2)
   patch derived again equals eco/revision_1.tcl                         (revision 1)
   SIGNOFF PASS dwelltrack_revision_1: 30 passed; not applicable: rebuilt, levels, faults, record

   100 MHz grade, G1e (r15)
   SIGNOFF PASS dwelltrack_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report FAIL clk_smp=3.339/0.383,clk_fab=2.262/0.147,clk_cfg=2.880/0.281,gates=0.373,ports=0.129,fine=49
   CHECK power_compare PASS 104.1/5.0

   100 MHz grade, G1g (r16)
   SIGNOFF PASS dwelltrack_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.206/0.433,clk_fab=2.364/0.253,clk_cfg=2.887/0.242,gates=0.373,ports=0.141,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.9
   CHECK gate_enables_func_ss_100C_1v60 PASS func/ss_100C_1v60=0.676
   CHECK gate_enables_func_ff_n40C_1v95 PASS func/ff_n40C_1v95=0.532
   CHECK scan_shift PASS 10/10
   CHECK reset_states_synth PASS 0/3250
   LEF PINS PASS: outline and 211 pins equal to the reference
   CHECK handoff_sdc PASS 0.5ps
   CHECK readback_func_ss_100C_1v60 PASS
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK power_compare PASS 103.8/4.9

3 Worst paths
=============

The worst setup path at ss and the worst hold path at ff of each level,
from the sign-off command's reports, are given below. Stages count the
cells from the startpoint to the endpoint.

============= ====== ========= ================================================ ====== ===========================
Level         Check  Slack     Path                                             Stages Cause
============= ====== ========= ================================================ ====== ===========================
1.0 outline   setup  +0.078    u_correlator.g_lane[0].u_tree_q.pair_sum[1][1]   16     adder tree step, full
                               to sum[13]                                              adders downsized by the
                                                                                       recovery to its guard
1.0 outline   hold   +0.111    smp_tdata[52] to u_front_end.port_data[52]       3      sample port at ff, input
                                                                                       delay 0 ns
compact       setup  +0.217    u_front_end.port_data[21] to product_i[1][10]    19     product of the front end
compact       hold   +0.136    scan_in[8] to u_reset.u_fab_sync.stage[0]        2      scan input at ff
100 MHz grade setup  +0.219    u_tracker.pattern[4] to u_correlator.g_lane[0]   21     pattern bit fanned out
                               .u_tree_i.group_sum[0][12]                              into an adder tree
100 MHz grade hold   +0.107    u_cfg_bridge.held_rdata[16] to                   1      adjacent flops, one
                               u_arbiter.req_rdata[0]                                  buffer
============= ====== ========= ================================================ ====== ===========================

Release 1.0's outline lost its setup margin of release 1.3 (+0.666 ns) to
the recovery of release 1.4, which downsizes every cell whose paths keep
0.30 ns at ss, and the repairs after it and the router took the rest
(specification, section 12.2). Its worst path is an adder tree step of the
correlator, whose full adders the recovery took from fa_2 to fa_1.

4 Placed cells
==============

The count by cause comes from the instance names of the final netlists:
cells that synthesis named, buffers of the setup repair (rebuffer, split)
and of hold repair (hold, delay), transition repair (load_slew, wire),
capacitance repair (max_cap), port buffers (input, output), clock-tree
cells, antenna diodes, registers and gates named from the RTL, spares, and
logic that the repair rebuilt (remap).

The table gives release 1.3 (its release run r12, rebuilt in R14) and
release 1.4 (R14, equal in R15) in both outlines, and the grade (G1g, R16)
beside release 1.4 in release 1.0's outline.

====================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Cause                 1.3      1.4      Change   1.3      1.4      Change   1.4      Grade    Change
                      base     base              compact  compact           base
====================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Synthesis             20,974   21,198   +224     20,944   21,003   +59      21,198   24,150   +2,952
Setup repair          5,057    6,052    +995     5,186    5,452    +266     6,052    5,126    -926
Hold repair           190      472      +282     345      1,647    +1,302   472      370      -102
Transition repair     125      243      +118     201      374      +173     243      244      +1
Capacitance repair    0        0        0        12       4        -8       0        0        0
Port buffers          152      204      +52      182      204      +22      204      205      +1
Clock tree            683      692      +9       655      723      +68      692      702      +10
Antenna diodes        652      554      -98      579      661      +82      554      555      +1
RTL-named             6,453    6,532    +79      6,452    6,531    +79      6,532    6,535    +3
Rebuilt logic         252      150      -102     364      506      +142     150      698      +548
Spares                0        0        0        816      815      -1       0        0        0
Other                 169      176      +7       154      140      -14      176      154      -22
Total                 34,707   36,273   +1,566   35,890   38,060   +2,170   36,273   38,739   +2,466
====================  =======  =======  =======  =======  =======  =======  =======  =======  =======

Release 1.4 added cells mostly in repair: setup buffers in release 1.0's
outline (+995), hold buffers in the compact outline (+1,302), where the
downsized cells and the fine gates' leaves moved the hold of many short
paths. The fine gates and the meter ring add 79 registers and gates named
from the RTL and 224 and 59 cells of synthesis. The saving of the
recovery is therefore net of about 1,400 and 1,800 repair cells. The
grade's cells come from synthesis mapping for 10 ns (+2,952) and logic
that its repair rebuilt (+548), less setup buffers (-926).

5 The 100 MHz grade
===================

R15 signed off the grade's layout G1e, whose pins the pin placer had
placed on their planned sides but not where release 1.4 has them, and
whose clk_smp insertion read 3.339 ns against the 3.32 ns that the grade
keeps. Commit 8b1d22f takes every pin from release 1.4's layout and adds
the LEF check. In R16 the grade's layout G1g (final DEF 5fda38e3..., equal
to the layout that the same commit gives in a working tree) passed every
check: clk_smp insertion 3.206 ns with skew 0.433 ns, every port register
within 0.141 ns of its clock's mean arrival, every gate enable at
+0.532 ns or more in every corner of both modes (the least at ss is
fg_search, +0.676 ns), the LEF's outline and 211 pins equal to release
1.4's, and the hand-off constraints within 0.5 ps of the project's.

The grade's power against release 1.4 rebuilt from ceeb2c6 (its layout
equal to R14's, 46.137 mW) and against release 1.3 rebuilt from e248c08
(57.576 mW), both by energy per clk_smp cycle, is given below in mW.

=====================  ===========  ===========  ===========
Group, full load       Release 1.3  Release 1.4  Grade
                       (80 MHz)     (80 MHz)     (100 MHz)
=====================  ===========  ===========  ===========
Sequential             26.277       18.789       24.124
Combinational          18.280       18.401       24.266
Clock                  13.020       8.947        11.457
Standard cells         57.576       46.137       59.848
Idle                   3.378        2.297        2.918
Energy per cycle       120.3 %      96.4 %       100 %
against the grade
=====================  ===========  ===========  ===========

The grade draws 103.8 % of release 1.4's energy per sample (bound 105 %)
and 83.2 % of release 1.3's, and idle is 4.9 % of full load. Against the
budget of section 16.5 (59.3 mW), the grade came 0.5 mW higher: the
datapath's mapping and repair for 10 ns took about 2 mW over the clock
ratio where the placed area had suggested 1.3 mW.

The grade's layout is pictured with the five registers that form its
enables a cycle early (red) and the seven gates that they open (cyan):

.. image:: ../doc/layout_100_enables.png

beside release 1.4's layout of the same outline:

.. image:: ../doc/layout.png

6 Not checked
=============

* The 80 MHz levels were signed off at 96c8c4e (R15), not again at
  8b1d22f. R16 rebuilt their final DEFs at 8b1d22f and found them equal to
  R15's and R14's. The tracking case changed in between (two tied peaks
  for the grade's mutants, commit ad2ed13), so the sign-off command's bench
  and gate-level runs of both 80 MHz levels were repeated with it at
  be8a642 (``--only bench,gatesim``): 17 of 17 and 24 of 24 items passed
  in release 1.0's outline, 24 of 24 in the compact outline.
* Drill E2 and revision 1 ran at 96c8c4e. Their scripts (the patch script,
  the ECO stage and their settings) are the same at 8b1d22f.
* Drill E2's worst pin (0.68 ns) has 0.07 ns to the transition limit by the
  ECO stage's own extraction, and the patched drill layout was not signed
  off.
* The equivalence checker could not relate the grade's netlist to the
  80 MHz RTL (INCONCLUSIVE with registers free, and again with the three
  resets named after 1,398 s), so the grade's function rests on the grade
  comparison of every bench run and on the locked bench on both netlists.
* The grade's enable register ``open_match`` stands about 1 mm from the
  gate bank, not beside g_fe, g_corr and g_meter.
