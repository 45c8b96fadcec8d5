.. ===========================================================================
.. r13_release.rst    release run of the dwell tracker, 1.4
.. ===========================================================================

=================
R13 Release 1.4
=================

1 Run
=====

R13 is the release run of commit 1fc5020, in a fresh clone with an empty
build folder on 4 threads, placed beside the lock so that the sign-off
command compares the locked limits. Synthesis came first. Then ``make
signoff`` and ``make signoff OUTLINE=compact`` ran side by side, and then the
release bars of both outlines, the power reports against release 1.3 and
drill E2. Metal revision 1 ran in a clone of its own at dd5bc06, whose
difference to 1fc5020 (placement's port buffers and the ECO stage's
transition margin) touches nothing that the patch of release 1.2's layout
reads.

====================================  ==========  ==================================
Step                                  Time        Result
====================================  ==========  ==================================
``make synth``                        0 min       done
``make signoff``                      30 min      SIGNOFF PASS, every project and
                                                  hand-off check passed
``make signoff OUTLINE=compact``      27 min      SIGNOFF PASS; every project check
                                                  passed but the hand-off SDC check
                                                  (37.7 ps at rec_tready)
``make release``                      18 min      SIGNOFF PASS, 30 passed, record 21 of 21
``make release OUTLINE=compact``      15 min      SIGNOFF PASS, 31 passed, record 21 of 21
``make power-report``, both outlines  3 min each  80.1 % and 80.5 % of release
                                                  1.3's full load, PASS
``make drill-e2``                     4 min       six pins over 0.75 ns, fails
``make revision-1`` and checks        8 min       no misses, layout equal to r12's
(dd5bc06)
``make revision-1-signoff`` and       20 min      SIGNOFF PASS, 30 passed; hand-off
hand-off checks (dd5bc06)                         SDC within 2.9 ps, read-back passed
====================================  ==========  ==================================

Three earlier starts of the run were stopped, as run P2, section 8, says:
at b147c96 the compact outline failed sign-off's port buffer rule at
rec_tready, at 7b52bf1 its hand-off timing of that port missed the
project's by 36 ps, and at dd5bc06 two pins of one compact net were 2 ps
over the transition limit. A fourth start failed when the disk filled.

2 Result
========

Both outlines ended in SIGNOFF PASS in the ``func`` and ``shift`` modes.
In release 1.0's outline every project and hand-off check passed. In the
compact outline every project check passed, but the hand-off SDC check
found the hold slack of ``rec_tready`` at ss 37.7 ps lower with the
hand-off constraints than in the project's run (0.8274 against 0.8651 ns),
over its 10 ps tolerance; the views are the more pessimistic of the two
there. The cause was not found within the session: an earlier start with a
placement buffer on that port gave 36.3 ps, so it is not the port's buffer.
The check stays open.

Later note: run R14 (Release 1.4, second release run, section 2) found the
cause. The check timed the hand-off constraints in the layout tool, whose
timer speeds up a min-path cell whose inputs switch together, and the
project's constraints in OpenROAD; in OpenROAD the two agree within
0.3 ps on that path.

The figures of both layouts:

================================== ====================== ======================
Item                               Release 1.0 outline    Compact outline
================================== ====================== ======================
Setup slack, ss, func              +0.078 ns              +0.217 ns
Hold slack, ss and ff              +0.423, +0.111 ns      +0.512, +0.136 ns
Scan shift setup, ss               +15.96 ns              +16.36 ns
clk_smp insertion, skew            3.225 ns, 0.297 ns     3.214 ns, 0.377 ns
clk_fab insertion, skew            2.340 ns, 0.199 ns     2.440 ns, 0.211 ns
clk_cfg insertion, skew            2.592 ns, 0.288 ns     2.621 ns, 0.254 ns
Regional gate clock pins           0.382 ns               0.395 ns
Gated share                        95.3 %                 95.3 %
Gate enables, least slack          +0.462 ns              +0.392 ns
Full-load standard cells           46.137 mW (80.1 %)     47.567 mW (80.5 %)
Idle standard cells                2.297 mW               2.414 mW
Static IR drop                     0.29 %                 0.30 %
Placed cells                       36,273                 38,060
Hand-off SDC against sign-off      2.4 ps                 37.7 ps (fails)
================================== ====================== ======================

The power reports label the layouts ``a70e951-dirty``, because ``make
signoff --record`` had rewritten runs/signoff.csv and the pictures in the
clone, as it does in every release run; those files are committed after
the run.

3 Lines of the logs
===================

::

    release 1.0 outline, make signoff, then make release
    SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK gated_share PASS 95.3
    CHECK handoff_sdc PASS 2.4ps
    CHECK idle_ratio PASS 5.0
    CHECK scan_shift PASS 10/10
    CHECK trunk_report PASS clk_smp=3.225/0.297,clk_fab=2.340/0.199,clk_cfg=2.592/0.288,gates=0.382,fine=49
    PASS  drc          3 of 3 items passed, 1128 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults
    
    compact outline, make signoff OUTLINE=compact, then make release OUTLINE=compact
    CHECK gated_share PASS 95.3
    CHECK handoff_sdc FAIL 37.7ps
    CHECK idle_ratio PASS 5.1
    CHECK scan_shift PASS 10/10
    CHECK trunk_report PASS clk_smp=3.214/0.377,clk_fab=2.440/0.211,clk_cfg=2.621/0.254,gates=0.395,fine=49
    LEF PINS PASS: outline and 211 pins equal to the reference
    SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 916 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults
    
    make power-report, both outlines
    CHECK power_compare PASS 80.1/5.0
    CHECK power_compare PASS 80.5/5.1
    
    drill E2 on release 1.4's base
    MISS 6 slew, capacitance or fanout violations after the patch, see eco_limits.txt
    
    metal revision 1, rebuilt from release 1.3's RTL
    GDS LAYERS PASS: 6 layers differ, all metal-only
    no misses: every slack, slew, capacitance and fanout limit met
    SIGNOFF PASS dwelltrack_revision_1: 30 passed; not applicable: rebuilt, levels, faults, record
    CHECK handoff_sdc PASS 2.9ps
