.. ===========================================================================
.. r17_release.rst    release runs of the dwell tracker, 1.6
.. ===========================================================================

===================
R17 Release 1.6
===================

1 Runs
======

Release 1.6 was built in two release runs, each in a fresh clone with an
empty build folder, 4 threads a layout stage, beside the lock (copying the
lock changed no file, and the lock check passed in every sign-off run).

* R17, at commit 4cce211, built release 1.0's outline and the compact
  outline at 80 MHz with the corrected frame sync, ran the release bars of
  both, their power reports against release 1.3, drill E2 and revision 1.
  The two ``make signoff`` started side by side, and the compact one was
  stopped and started again when the machine ran short of memory with
  four sign-off runs on it.
* R18, at commit c88f610, built the 1,024-slot derivative (layout l1i of
  run L1) and the 100 MHz grade (layout g2c of run G2) side by side, with
  their release bars and power reports against release 1.4.

Between the two commits the 80 MHz levels' RTL and netlist stayed the
same, and their layout inputs changed only by settings and scripts that
apply to the grade and the derivative alone. Their final DEFs rebuilt at
commit 1e83688, the merge of the derivative's layout, are byte-equal to
R17's (a6b30da2... in release 1.0's outline, 61a3decd... compact), as are
the grade's and the derivative's to R18's (be7dc4d9..., ac55801d...).
After c88f610 the derivative's mutant list and its power report's idle
rule changed, besides documents: the report had held the derivative's idle
power to release 1.4's (2.297 mW), which the derivative's target does not
ask, and failed at 2.995 mW, 6.4 % of full load. Its target is idle at
most 15 % of full load, and the report, run again at 991ccca in R18's tree,
judges idle by that share alone.

The steps and their times are given below.

=========================================  =====  ========  =================================
Step                                       Run    Time      Result
=========================================  =====  ========  =================================
``make signoff``                           r17    70 min    SIGNOFF PASS, every project and
                                                            hand-off check passed
``make signoff OUTLINE=compact``           r17    33 min    SIGNOFF PASS, every project and
                                                            hand-off check passed, LEF and
                                                            frozen outline equal to release
                                                            1.2's
``make release``, both 80 MHz levels       r17    28, 32    SIGNOFF PASS, 30 and 31 passed,
                                                  min       record 21 of 21
``make power-report``, both outlines       r17    8, 5 min  79.3 % and 80.1 % of release
                                                            1.3's, idle 6.1 % and 4.7 %, PASS
``make OUTLINE=compact drill-e2``          r17    4 min     no misses, setup +0.216 ns at ss,
                                                            hold +0.154 ns at ff
``make revision-1`` and checks             r17    6 min     patch equal, layout equal to
                                                            r12's (e3e4dcc5...)
``make revision-1-signoff`` and hand-off   r17    25, 14    SIGNOFF FAIL: the tracking
                                                  min       run's take-cycle trial fails on
                                                            release 1.3's RTL (section 6);
                                                            hand-off checks passed
checks
``make signoff GRADE=100``                 r18    61 min    SIGNOFF PASS, every project and
                                                            hand-off check passed
``make signoff PLAN=1024``                 r18    72 min    SIGNOFF PASS, every project and
                                                            hand-off check passed
``make release``, grade and derivative     r18    34, 38    SIGNOFF PASS, 30 passed each,
                                                  min       record 21 of 21
``make power-report``, grade and           r18    4, 4 min  grade 104.8 % of release 1.4's
derivative                                                  energy per sample, PASS;
                                                            derivative 101.3 %, idle 6.4 %,
                                                            failed on idle against release
                                                            1.4's, PASS at 991ccca (section 1)
=========================================  =====  ========  =================================

The sign-off runs took longer than in release 1.5 (42 to 58 minutes)
because up to four sign-off runs and CI shared the machine's 15 cores.

2 Results
=========

Every level ended in SIGNOFF PASS in ``func`` and ``shift`` with every
project and hand-off check passing, and in SIGNOFF PASS under the release
bars. The README gives each level's targets against these results. Lines
of the logs are given below.

.. code-block:: text

   r17, release 1.0's outline: make signoff, make release, make power-report
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.192/0.379,clk_fab=2.371/0.108,clk_cfg=2.695/0.211,gates=0.383,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 6.1
   CHECK scan_shift PASS 10/10
   CHECK handoff_sdc PASS 0.4ps
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK power_compare PASS 79.3/6.1

   r17, compact outline: the same with OUTLINE=compact
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.158/0.312,clk_fab=2.421/0.118,clk_cfg=2.602/0.199,gates=0.387,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.7
   CHECK handoff_sdc PASS 0.4ps
   LEF PINS PASS: outline and 211 pins equal to the reference
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults
   CHECK power_compare PASS 80.1/4.7

   r17, drill E2 and metal revision 1 from release 1.3's RTL
   no misses: every slack, slew, capacitance and fanout limit met
   patch derived again equals eco/revision_1.tcl
   GDS LAYERS PASS: 6 layers differ, all metal-only
   SIGNOFF FAIL dwelltrack_revision_1 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; ...
     fail run/test=tracking: BENCH FAIL record 72 is 95000090 00140014 000118d6 00032a60, expected 85000090 00000000 000118d6 00032a60

   r18, 100 MHz grade: make signoff GRADE=100, make release GRADE=100, make power-report GRADE=100
   SIGNOFF PASS dwelltrack_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.125/0.334,clk_fab=2.277/0.270,clk_cfg=2.907/0.217,gates=0.373,ports=0.126,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.8
   CHECK handoff_sdc PASS 0.5ps
   LEF PINS PASS: outline and 211 pins equal to the reference
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK power_compare PASS 104.8/4.8

   r18, 1,024-slot derivative: the same with PLAN=1024
   SIGNOFF PASS dwelltrack_plan1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.328/0.376,clk_fab=2.274/0.250,clk_cfg=2.437/0.204,gates=0.371,ports=0.101,fine=51
   CHECK gated_share PASS 94.2
   CHECK idle_ratio PASS 6.4
   CHECK gate_enables_func_ff_n40C_1v95 PASS func/ff_n40C_1v95=0.494
   CHECK handoff_sdc PASS 0.5ps
   LEF PINS PASS: 209 signal pins with the reference's names, edges and order
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_plan1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK power_compare PASS 101.3/6.4

3 Worst paths
=============

The worst setup path at ss and the worst hold path at ff of each level,
from the sign-off command's reports, are given below. Stages count the
cells from the startpoint's output to the endpoint.

============= ====== ========= ================================================ ====== ===========================
Level         Check  Slack     Path                                             Stages Cause
============= ====== ========= ================================================ ====== ===========================
1.0 outline   setup  +0.314    u_correlator.g_lane[2].u_tree_i.g_odd            17     adder tree step
                               .lone_sum[1] to sum[14]
1.0 outline   hold   +0.119    u_front_end.power[0][2] to sample_power[2]       1      adjacent flops of the front
                                                                                       end
compact       setup  +0.204    u_tracker.pattern[30] to u_correlator.g_lane[0]  20     pattern bit fanned out
                               .u_tree_i.group_sum[3][10]                              into an adder tree
compact       hold   +0.141    u_arbiter.req_rdata[8] to                        1      adjacent flops of the
                               u_cfg_bridge.held_rdata[8]                              register-port read
100 MHz grade setup  +0.316    u_gate_control.tvalid_reg to                     23     sample valid into the
                               u_front_end.product_q[0][9]                             product at 10 ns
100 MHz grade hold   +0.113    u_reset.fab_running to                           1      adjacent flops
                               u_record_stream.next_valid
Derivative    setup  +0.235    u_correlator.g_lane[3].u_tree_i.g_odd            17     adder tree step, as in
                               .lone_sum[1] to sum[14]                                 release 1.0's outline
Derivative    hold   +0.091    u_meter.g_ring[14].ring[5] to                    1      meter ring entries
                               u_meter.g_ring[3].ring[5]                               behind two fine gates
============= ====== ========= ================================================ ====== ===========================

Release 1.0's outline re-closed at +0.314 ns, above release 1.5's
+0.078 ns, with the recovery's guard of 0.30 ns kept: the new netlist's
placement left the recovery more paths above its guard. The derivative's
worst path is the same adder tree step, 79 ps closer, in a band about
690 um wider. Its least hold slack lies between two meter ring entries
behind different fine gates, whose leaves arrive apart.

4 Placed cells
==============

The count by cause comes from the instance names of the final netlists:
cells that synthesis named, registers and gates named from the RTL,
buffers of the setup repair (rebuffer, split) and the logic that it rebuilt
(remap), hold buffers (hold), transition and capacitance repair (load_slew,
wire, max_cap), port buffers (input, output), SRAM pin buffers (sram_in),
clock-tree cells, antenna diodes and spares. The table gives release 1.5's
layout of release 1.0's outline (release 1.4's, run r14) beside the four
levels of release 1.6.

=================================  ========  ===========  =======  ======  ==========
Cause                              1.5 base  1.0 outline  Compact  Grade   Derivative
=================================  ========  ===========  =======  ======  ==========
Synthesis                            21,078       20,746   20,591  24,304      20,968
Named from the RTL                    6,534        6,534    6,533   6,536       6,640
Setup repair                          6,052        5,110    5,561   5,123       5,972
Rebuilt logic                           150          433      605     650         412
Hold repair                             472          513    1,329     611         628
Transition and capacitance repair       243          239      299     284         261
Port buffers                            204          205      205     205         204
SRAM pin buffers                        166          153      120     125         193
Clock tree                              806          774      754     964         891
Antenna diodes                          554          564      674     519         732
Spares                                    0            0      814       0           0
Other                                    14           14       20      12          16
Total                                36,273       35,285   37,505  39,333      36,917
=================================  ========  ===========  =======  ======  ==========

Release 1.0's outline places 988 fewer cells than in release 1.5, mostly
setup buffers (-942), with 283 more cells of rebuilt logic. The compact
outline keeps 1,329 hold buffers and its 814 spares. The derivative places
36,917 cells, under the planned 37,000 and 644 more than release 1.5's
36,273: 106 more registers and gates named from the RTL (the read
registers, select and window bit, plan depth and the wider slot), 262 more
cells of rebuilt logic, 156 hold buffers, 178 antenna diodes, 85 clock-tree
cells (the chains of the plan and clk_cfg taps and the smaller leaves) and
27 SRAM pin buffers (nine SRAMs), less 110 cells of synthesis and 80 setup
buffers. The grade places 4,048 more cells than release 1.0's outline at
80 MHz, 3,558 of them from synthesis for 10 ns.

5 Pictures
==========

The derivative's layout (doc/layout_plan1024.png) stands beside release
1.0's outline (doc/layout.png), both from these runs, in the README. The
derivative is 690.46 um wider and 16.32 um taller, with u_stat_power and
the four plan SRAMs in the north row and u_pattern moved to the south row.

6 Metal revision 1
==================

Revision 1 is built from release 1.3's RTL, which carries the frame-sync
fault that release 1.6 corrects. R17 derived its patch again (equal to
eco/revision_1.tcl) and rebuilt its patched layout equal to run r12's, and
its hand-off checks passed. Its sign-off ran the bench of release 1.6 and
failed the tracking run at the first take-cycle trial, on the RTL and on
both netlists, and with it the coverage and mutant checks, which need every
run to pass:

.. code-block:: text

   fail run/test=tracking: BENCH FAIL record 72 is 95000090 00140014 000118d6 00032a60,
        expected 85000090 00000000 000118d6 00032a60 (t=185607.3 ns, cycle 14751)
   SIGNOFF FAIL dwelltrack_revision_1 (not signed off): 26 passed; failed: bench, coverage,
        mutants, gatesim; not applicable: rebuilt, levels, faults, record

Every layout check of that sign-off passed. The failure stays listed in
the README, since the chips that take revision 1 keep the fault.

7 Not run
=========

The release bars were not run again on the 80 MHz levels at c88f610,
since their layouts are the same as R17's.
