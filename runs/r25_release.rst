.. ===========================================================================
.. r25_release.rst    layouts and release runs of the dwell tracker, 1.9
.. ===========================================================================

===================
R25 Release 1.9
===================

1 Layouts of release 1.9's RTL
==============================

Release 1.9's RTL adds a fourth tracker context and the registers that
check a handed slot's start against the slot handed before it, and drops
the sync-parity epoch. Synthesis gives 35,060 cells and 7,250 registers at
12.5 ns. Each layout below ran the levels from synthesis to the final DEF
at 4 threads a stage, about five minutes a level, and was read in a
sign-off run of the slack, electrical and clock checks alone.

The first layout kept release 1.8's flow. Release 1.0's outline and the
derivative passed. The grade missed 10 ns by 0.076 ns at three endpoints,
two of them the sample-gating path from ``tvalid_reg`` into the
differential products, and failed the transition limit at two pins
(0.792 ns). The flow's own timing of the routed layout put the sequencer's
``back_bias`` registers at -0.25 ns. Both paths ended in single-drive cells
on long wires:

::

    1  0.019  0.721  0.697  _45536_/Y (sky130_fd_sc_hd__a22oi_1)     tvalid_reg to product_i[0][9]
    1  0.020  0.711  0.633  _56693_/Y (sky130_fd_sc_hd__o21ai_1)     sync_prev to back_bias[3][10]

The ECO stage's repair round tried to size them and took the change back
(row ``1cx``), and the stage ended at -0.247 ns in its own timing. The
stage now gives each cell on a failing path whose output edge is slower
than 0.40 ns, and each driver of a net over its 0.55 ns, the next drive of
its family, for up to three rounds while setup at ss fails. Three rounds
took 29, 7 and 1 cells up, the stage's timing rose to -0.168 ns and the
transitions were mended. Sign-off read +0.010 ns. The other levels met
setup in the stage's timing, so their rounds did not run.

The compact outline failed the clock slew at tt: the 22 registers of one
leaf of meter ring entry 7 read 157.6 ps, over 150 ps. That gate drove
three leaves of its own over 253 um, and the failing leaf took 22
registers over 288 um half perimeter, under the 300 um bound that release
1.8 set. Leaves of 24 registers over 287 and 288 um under a gate of two
leaves passed. The bound is now 280 um, and the ring entries whose leaves
would span more, six of the nineteen in the layout that followed, drive a
tap buffer and builder leaves. The next compact layout met the clock
checks, and its spare check then failed on one inverter of a repair pair
that the legalizer had put at the edge of the south-west SRAM's halo,
where the check allows buffers only. Placement now moves such a cell to
the nearest free stretch of its row past the halo (0.9 um here), where
the outline carries spare islands, and the compact layout passed again.

The table gives clk_smp insertion at ss in the flow's clock report
(bounds 3.32 ns in release 1.0's outline and the grade, 3.25 ns compact,
3.5 ns for the derivative) and sign-off's setup slack.

==== ================================= ============== ============== ============== ==============
Step Change                            1.0 outline    Compact        Grade          Derivative
==== ================================= ============== ============== ============== ==============
1    release 1.8's flow                3.130, +0.378  3.058, +0.274, 3.159, -0.076   3.008, +0.376
                                                      slew fail      fail
2    ECO rounds of weak drivers,       (unchanged)    3.133, +0.384  3.159, +0.010  (unchanged)
     compact leaf span 280 um
3    logic out of halos (compact)      (unchanged)    3.114, +0.386  (unchanged)    (unchanged)
==== ================================= ============== ============== ============== ==============

The other levels' final DEFs rebuilt with step 3's layout scripts equal
those of their release runs below, which ran at step 2's.

2 Runs
======

Release 1.9 was built in four release runs, each in a fresh clone with an
empty build folder but for the earlier releases' layouts that the power
report and the LEF check compare with, 4 threads a layout stage, beside
the lock (copying the lock changed no file, and the lock check passed in
every sign-off run).

* r25: release 1.0's outline, at d89be2d (step 2).
* r25c: the compact outline, at e96fbe9 (step 3).
* r26: the 100 MHz grade, at d89be2d (step 2).
* r27: the derivative, at d89be2d (step 2).

r25's sign-off command was stopped by the kernel for memory at 21:13,
during its design-rule check, while r25, r26 and r27 signed off side by
side with the layouts of step 3; the project's checks after it ran, and
the hand-off SDC check failed for want of the sign-off report. r25c's
first run, at d89be2d, failed the spare check (step 3) and was stopped.
r25's ``make signoff`` was run again whole in its tree once r26's release
bars had ended. The steps and their results are given below.

=========================================  =====  ==============================================
Step                                       Run    Result
=========================================  =====  ==============================================
``make signoff``                           r25    stopped for memory; again: SIGNOFF PASS, 29
                                                  passed, every project and hand-off check passed
``make release``                           r25    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report``                      r25    80.8 % of release 1.3's, idle 6.1 %, PASS
``make signoff OUTLINE=compact``           r25c   SIGNOFF PASS, 30 passed, every project and
                                                  hand-off check passed, LEF and frozen outline
                                                  equal to release 1.2's
``make release OUTLINE=compact``           r25c   SIGNOFF PASS, 31 passed, record 21 of 21
``make power-report OUTLINE=compact``      r25c   81.7 % of release 1.3's, idle 5.1 %, PASS
``make signoff GRADE=100``                 r26    SIGNOFF PASS, 29 passed, every project and
                                                  hand-off check passed
``make release GRADE=100``                 r26    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report GRADE=100``            r26    103.5 % of release 1.4's energy per sample,
                                                  idle 5.0 %, PASS
``make signoff PLAN=1024``                 r27    SIGNOFF PASS, 29 passed, every project and
                                                  hand-off check passed
``make release PLAN=1024``                 r27    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report PLAN=1024``            r27    102.2 % of release 1.4's 46.137 mW, idle
                                                  6.7 %, PASS
``bash .ci/run`` in a clean clone          ci25   32 of 32 steps passed (e96fbe9)
``bash .ci/run`` in a clean clone          ci25b  32 of 32 steps passed (3fe4170, the
                                                  documents of the release)
=========================================  =====  ==============================================

3 Results
=========

The figures of the sign-off runs and the project's checks are given below,
setup and hold at the slow and fast corners of ``func`` with extracted
parasitics and 5 % OCV.

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 outline     Compact         Grade           Derivative
=============================  ==============  ==============  ==============  ==============
Setup, func ss (ns)            +0.378          +0.386          +0.010          +0.376
Hold, func ss and ff (ns)      +0.526, +0.113  +0.603, +0.147  +0.543, +0.111  +0.530, +0.120
Scan shift setup, ss (ns)      +16.16          +16.32          +16.04          +15.59
clk_smp insertion, skew (ns)   3.147, 0.405    3.119, 0.377    3.207, 0.335    3.019, 0.351
Gated share                    92.2 %          92.2 %          92.2 %          91.3 %
Gate enables, least slack      +0.426 ns       +0.384 ns       +0.275 ns       +0.409 ns
Placed cells                   44,750          49,134          48,434          44,940
Synthesis cells                35,060          35,060          39,166          35,300
IR drop                        0.29 %          0.29 %          0.37 %          0.33 %
Mutants (all, control)         93.3, 90.0 %    93.3, 90.0 %    93.3, 90.0 %    90.0, 95.0 %
Full-load power (mW)           46.539          48.280          59.695          47.156
=============================  ==============  ==============  ==============  ==============

Against release 1.8 (run record R22), placed cells rose by 1,722 in
release 1.0's outline, 2,031 in the compact outline and 255 in the
derivative and fell by 999 in the grade. Synthesis gives 8 cells more at
12.5 ns, 215 fewer at 10 ns and 333 more in the derivative; the repair
after placement gives the rest. The share of clk_smp flops behind a regional
gate fell from 92.8 % to 92.2 % (91.9 % to 91.3 % in the derivative):
the sequencer, which runs free (specification, section 9), holds the
handed-start check's registers, and 524 of 6,753 flops of release 1.0's
outline stand outside the regional gates against 478 of 6,640. The grade's setup at ss fell from
+0.096 to +0.010 ns, and its energy per sample rose from 103.2 % to
103.5 % of release 1.4's. Idle power rose from 2.368 to 2.832 mW (5.1 %
to 6.1 % of full load) in release 1.0's outline and moved by -0.16 to +0.06 mW
in the other levels.

4 What was not run
==================

The revision 1 patch and the drills were not run (README, weaknesses).
The model's property test covers plans of one frame of 68 cycles or more;
plans whose frames differ were not tried, and no run reaches three frame
syncs between two fetches.
