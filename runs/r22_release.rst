.. ===========================================================================
.. r22_release.rst    layouts and release runs of the dwell tracker, 1.8
.. ===========================================================================

===================
R22 Release 1.8
===================

1 Layouts of release 1.8's RTL
==============================

Release 1.8's RTL adds a fourth payload slot and wait entry, a third
tracker context and the sequencer's four earlier frames, about 3,300
synthesized cells and 390 registers over release 1.7 (35,059 cells at
12.5 ns). Each layout below ran all four levels from synthesis to the
final DEF at 4 threads a stage, about five minutes a level, and was read
at the trunk report of ss (the project's check on the OpenROAD extraction
of ``make handoff``) and, from step 5, in a sign-off run of the slack,
electrical and clock checks alone.

The first layout kept release 1.7's trunk rules. clk_smp insertion in the
layout tool's figure rose from 3.107 to 3.251 ns in release 1.0's outline
and from 3.081 to 3.432 ns in the grade. In the grade a group of g_track
taps whose centre lay just under one chain step (1,500 um) from the head
had no chain cell, so the cell beside the head drove a two-step chain to
each tap, and the arbiter's power-word gate came 0.2 ns late. A hubless
group whose farthest tap lies over a step away now keeps one cell half
way to its centre, and release 1.0's outline took the compact outline's
hubless taps and 0.30 ns trunk cells (step 2).

The fourth earlier frame (step 3) moved every placement. The payload-wait
entries spread over 540 to 560 um, over a tap's 500 um, and with the
context queue they headed branches of their own beside g_track's gate,
which drove nine loads against four in release 1.7. Its delay rose from
0.41 to 0.50 ns, on every tap of the region:

::

    4  0.023  0.094  0.410  g_track.u_icg/GCLK   (release 1.7's loads)
    9  0.051  0.261  0.496  g_track.u_icg/GCLK   (release 1.8, step 3)

A gate of more than 48 registers, which drives a tap buffer and builder
leaves anyway, now heads a branch only beyond 700 um (step 4). In the
derivative a hub over six taps drove 0.39 pF of spokes at 0.59 ns of slew
(insertion 4.151 ns):

::

    6  0.389  0.593  0.550  wire12510/X (sky130_fd_sc_hd__clkbuf_16)
    3  0.073  0.355  0.756  u_arbiter.fg_pattern_word.u_icg/GCLK

so the derivative took the hubless taps and 0.30 ns trunk cells of the
other levels (step 5). In step 4 the grade missed 10 ns by 0.216 ns at
the sequencer's ``lead`` and ``back_bias`` registers, whose sync
crediting added the selected frame's length after the four-way select.
Step 5's RTL forms each frame's new origin beside its window compare.

Step 5's sign-off run of the grade failed one electrical item: rst_fab_n
met a reset pin with no buffer between. The grade's placement had split
the port's net over three timing buffers, the placement stage took out
only a lone buffer, so no port buffer went in, and the recovery then left
the port on the pin. Every timing buffer of a port net now goes (step 6).
Step 6's compact outline failed the clock slew at tt: a leaf of 24 meter
ring registers over 425 um read 170 ps, over 150 ps. With the 700 um bound
its ring entries of 48 registers had become taps that drive their own
leaves. Gates of up to 48 registers keep the 500 um bound, and in the
compact outline a gate whose own leaves would span over 300 um drives a
tap buffer and builder leaves (step 7). The other levels' final DEFs are
byte-equal with and without that bound.

The table gives clk_smp insertion at ss from the trunk report (bounds
3.32 ns in release 1.0's outline and the grade, 3.25 ns compact, 3.5 ns
for the derivative) and, where it was run, sign-off's setup slack.

==== ================================ ============== ============== ============== ==============
Step Change                           1.0 outline    Compact        Grade          Derivative
==== ================================ ============== ============== ============== ==============
1    release 1.7's rules              3.251 (tool)   3.098 (tool)   3.432 (tool)   3.350 (tool)
2    hubless chain cell, 1.0 hubless  3.151          3.116          3.254, +0.057  3.434
3    fourth earlier frame (RTL)       3.323 fail     3.171          3.362 fail     4.151 fail
4    700 um for branch heads          3.189          3.252 fail     3.242          3.603 fail
5    origins beside the compares      2.953          3.137          3.077, +0.118  3.174
     (RTL), derivative hubless
6    port buffers                     2.953, +0.300  3.091, slew    3.100, +0.127  3.174, +0.273
                                                     fail
7    48-register gates keep 500 um,   3.045, +0.346  3.191, +0.357  3.135, +0.096  3.174, +0.273
     compact leaf span 300 um
==== ================================ ============== ============== ============== ==============

Power against the bounds was measured on step 6's layouts with ``make
power-report``: 80.5 % of release 1.3's in release 1.0's outline, 81.5 %
compact, 103.3 % of release 1.4's energy per sample in the grade and
103.0 % of release 1.4's 46.137 mW in the derivative.

2 Runs
======

Release 1.8 was built in four release runs at 6cc0d5b, each in a fresh
clone with an empty build folder but for the earlier releases' layouts
that the power report and the LEF check compare with, 4 threads a layout
stage, beside the lock (copying the lock changed no file, and the lock
check passed in every sign-off run). The layout inputs of each level are
those of step 7 above.

* r22: release 1.0's outline.
* r22c: the compact outline.
* r23: the 100 MHz grade.
* r24: the derivative.

The machine's disk filled at 17:56 while r22, r23 and r24 ran side by side
with the release bars of r22c. The sign-off command of r22 and r23 had
passed; their project checks after it, r22c's release bars and power
report, and r24's hand-off views before its sign-off run stopped on
writes that failed. After space was freed, r22's project checks were run
again with its check folder emptied, r23's and r22c's from where they
stopped, and r24's ``make signoff`` whole, each in its own tree. The
steps and their results are given below.

=========================================  =====  ==============================================
Step                                       Run    Result
=========================================  =====  ==============================================
``make signoff``                           r22    SIGNOFF PASS, 29 passed; project checks again
                                                  after the disk filled: every one passed
``make release``                           r22    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report``                      r22    80.4 % of release 1.3's, idle 5.1 %, PASS
``make signoff OUTLINE=compact``           r22c   SIGNOFF PASS, 30 passed, every project and
                                                  hand-off check passed, LEF and frozen outline
                                                  equal to release 1.2's
``make release OUTLINE=compact``           r22c   stopped on the full disk; again: SIGNOFF
                                                  PASS, 31 passed, record 21 of 21
``make power-report OUTLINE=compact``      r22c   81.6 % of release 1.3's, idle 5.0 %, PASS
``make signoff GRADE=100``                 r23    SIGNOFF PASS, 29 passed; project checks again
                                                  after the disk filled: every one passed
``make release GRADE=100``                 r23    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report GRADE=100``            r23    103.2 % of release 1.4's energy per sample,
                                                  idle 5.3 %, PASS
``make signoff PLAN=1024``                 r24    stopped on the full disk; again: SIGNOFF PASS,
                                                  29 passed, every project and hand-off check
                                                  passed
``make release PLAN=1024``                 r24    SIGNOFF PASS, 30 passed, record 21 of 21
``make power-report PLAN=1024``            r24    103.0 % of release 1.4's 46.137 mW, idle
                                                  6.9 %, PASS
``bash .ci/run`` in a clean clone          ci22   32 of 32 steps passed
=========================================  =====  ==============================================


3 Results
=========

The figures of the sign-off runs and the project's checks are given below,
setup and hold at the slow and fast corners of ``func`` with extracted
parasitics and 5 % OCV.

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 outline     Compact         Grade           Derivative
=============================  ==============  ==============  ==============  ==============
Setup, func ss (ns)            +0.346          +0.357          +0.096          +0.273
Hold, func ss and ff (ns)      +0.521, +0.099  +0.549, +0.141  +0.536, +0.109  +0.550, +0.112
Scan shift setup, ss (ns)      +15.84          +15.98          +16.43          +15.78
clk_smp insertion, skew (ns)   3.045, 0.415    3.191, 0.312    3.135, 0.332    3.174, 0.395
Gated share                    92.8 %          92.8 %          92.8 %          91.9 %
Gate enables, least slack      +0.415 ns       +0.386 ns       +0.502 ns       +0.415 ns
Placed cells                   43,028          47,103          49,433          44,685
Synthesis cells                35,052          35,052          39,381          34,967
IR drop                        0.28 %          0.29 %          0.36 %          0.33 %
Mutants (all, control)         93.3, 90.0 %    93.3, 90.0 %    93.3, 90.0 %    90.0, 95.0 %
Full-load power (mW)           46.278          48.242          59.496          47.536
=============================  ==============  ==============  ==============  ==============

Against release 1.7 (run record R19), placed cells rose by 3,434 in
release 1.0's outline, 4,602 in the compact outline, 4,676 in the grade and
3,160 in the derivative. Synthesis gives 3,398 cells more at 12.5 ns and
4,123 at 10 ns; the repair after placement adds the rest. Setup at ss fell
in release 1.0's outline (+0.355 to +0.346 ns) and the grade (+0.150 to
+0.096 ns) and rose in the compact outline (+0.243 to +0.357 ns); the
grade's energy per sample fell from 104.9 % to 103.2 % of release 1.4's,
with the hubless trunk and fewer loads on the regional gates. The share of
clk_smp flops behind a regional gate fell from 94.7 % to 92.8 %: the
sequencer, which runs free (specification, section 9), keeps 144 registers
more for its four earlier frames, and 146 more flops stand outside the
regional gates (478 of 6,640 against 332 of 6,254).

