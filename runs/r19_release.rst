.. ===========================================================================
.. r19_release.rst    release runs of the dwell tracker, 1.7
.. ===========================================================================

===================
R19 Release 1.7
===================

1 Runs
======

Release 1.7 was built in four release runs, each in a fresh clone with an
empty build folder, 4 threads a layout stage, beside the lock (copying the
lock changed no file, and the lock check passed in every sign-off run).
The layout inputs of each level are those of the layouts measured in run
P3, so each layout repeats P3's last one of its level.

* r19 at b48ee63: release 1.0's outline.
* r19c at ab98d32: the compact outline. A first run at b48ee63 stopped at
  the hand-off trunk report: clk_smp insertion 3.321 ns over the outline's
  3.25 ns (and 3.3 ns budget), and the latest leaves of g_corr, g_meter and
  g_track 2.875 to 2.930 ns after their gates, over 2.85 ns. With no hub
  cell under the clk_smp tap groups, as in the grade, clk_smp came to
  3.091 ns, but clk_cfg to 2.811 ns and g_cfg's latest leaf to 2.436 ns,
  over 2.8 and 2.4 ns. With the trunk cells also sized for 0.30 ns of
  slew, as in the grade, every bound of the outline is met (section 2).
* r20 at b48ee63: the 100 MHz grade.
* r21 at b48ee63: the derivative. Its first sign-off run was stopped by the
  machine's memory while four sign-off runs and CI shared it (the routing
  check's router and then the sign-off command itself); the project's own
  checks of that ``make signoff`` had passed but for the hand-off SDC
  check, which reads the sign-off report. The sign-off command was run
  again alone in the same tree, and the hand-off SDC check after it.

Between b48ee63 and ab98d32 only the compact outline's trunk settings,
documents, run records and bench notes changed.

The steps and their results are given below.

=========================================  =====  ==============================================
Step                                       Run    Result
=========================================  =====  ==============================================
``make signoff``                           r19    SIGNOFF PASS, every project and hand-off
                                                  check passed
``make release``                           r19    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report``                      r19    79.6 % of release 1.3's, idle 6.0 %, PASS
``make signoff OUTLINE=compact``           r19c   SIGNOFF PASS, every project and hand-off
                                                  check passed, LEF and frozen outline equal
                                                  to release 1.2's
``make release OUTLINE=compact``           r19c   SIGNOFF PASS, 31 passed, record 21 of 21
``make power-report OUTLINE=compact``      r19c   80.8 % of release 1.3's, idle 5.2 %, PASS
``make signoff GRADE=100``                 r20    SIGNOFF PASS, every project and hand-off
                                                  check passed
``make release GRADE=100``                 r20    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report GRADE=100``            r20    104.9 % of release 1.4's energy per sample,
                                                  idle 4.9 %, PASS
``make signoff PLAN=1024``                 r21    project and hand-off checks passed but the
                                                  hand-off SDC check; sign-off stopped for
                                                  memory
``signoff run`` of the derivative, alone,  r21    SIGNOFF PASS, 29 passed; hand-off SDC check
                                                  passed (0.5 ps)
then the hand-off SDC check
``make release PLAN=1024``                 r21    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report PLAN=1024``            r21    101.4 % of release 1.4's 46.137 mW, idle
                                                  6.9 %, PASS
``make final`` of the 1.0 outline, grade   eq20   final DEFs byte-equal to r19's (1c6d9abc...),
and derivative at ab98d32                         r20's (18a1cc1f...) and r21's (a5c73b57...)
=========================================  =====  ==============================================

2 Results
=========

The figures of the sign-off runs and the project's checks are given below,
setup and hold at the slow and fast corners of ``func`` with extracted
parasitics and 5 % OCV.

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 outline     Compact         Grade           Derivative
=============================  ==============  ==============  ==============  ==============
Setup, func ss (ns)            +0.355          +0.243          +0.150          +0.322
Hold, func ss and ff (ns)      +0.404, +0.102  +0.525, +0.149  +0.485, +0.104  +0.482, +0.107
Scan shift setup, ss (ns)      +16.36          +15.90          +16.20          +0.322H
clk_smp insertion, skew (ns)   3.219, 0.349    3.076, 0.304    3.111, 0.331    3.375, 0.392
Gated share                    94.7 %          94.7 %          94.7 %          93.7 %
Gate enables, least slack      +0.469 ns       +0.428 ns       +0.347 ns       +0.456 ns
Placed cells                   39,594          42,501          44,757          41,525
Synthesis cells                31,654          31,654          35,258          31,777
IR drop                        0.28 %          0.29 %          0.37 %          0.34 %
Mutants (all, control)         93.3, 95.0 %    93.3, 95.0 %    93.3, 95.0 %    90.0, 95.0 %
=============================  ==============  ==============  ==============  ==============

Against release 1.6 (run R17), placed cells rose by 4,309 in release 1.0's
outline, 4,996 in the compact outline and 5,424 in the grade. Synthesis
gives 3,909 and 3,836 cells more at 12.5 and 10 ns, for the payload slots
and wait entries, the sync crediting and the late windows; the repair
after placement adds the rest. Setup at ss rose in release 1.0's outline
(+0.314 to +0.355 ns) and the compact outline (+0.204 to +0.243 ns) and fell
in the grade (+0.316 to +0.150 ns), whose recovery now keeps 0.10 ns (run
P3). The grade's gate enables keep +0.347 ns at ss, where release 1.6 kept
+0.506 ns.

