.. ===========================================================================
.. r11_revision_1.rst    metal revision 1 in release 1.0's outline
.. ===========================================================================

=============================================
R11 Metal revision 1 in release 1.0's outline
=============================================

1 Run
=====

R11 lays out metal revision 1 (specification, section 15) in release 1.0's
outline as a full new layout. It ran on commit c6d72f1 in a fresh clone with
an empty build folder on 8 threads, beside the lock (lock check 2 of 2 in
both runs): ``make signoff``, then ``make release`` on the layout just
built.

==================  ==========  ==============================================
Step                Time        Result
==================  ==========  ==============================================
``make signoff``    25 min      SIGNOFF PASS, 29 passed, and every project and
                                hand-off check passed
``make release``    16 min      SIGNOFF PASS, 30 passed, record 21 of 21
==================  ==========  ==============================================

The final DEF differs from run r7's, since the netlist changed (SHA-256
428db74e...). Later commits of this work change the compact outline's
patch, its records and documents only.

2 Figures against r7
====================

The table compares the run with release 1.0's run r7 (the same outline,
flow and settings, revision 0 RTL).

========================================== ==================== ====================
Item                                       r7 (revision 0)      r11 (revision 1)
========================================== ==================== ====================
Setup slack, ss, func                      +0.288 ns            +0.666 ns
Hold slack, ss and ff, func                +0.445, +0.100 ns    +0.302, +0.082 ns
Scan shift setup, ss                       +16.4 ns             +16.69 ns
clk_smp insertion, skew (limit 3.5, 0.6)   3.449, 0.418 ns      3.320, 0.394 ns
clk_smp insertion margin                   51 ps                180 ps
clk_fab insertion, skew (limit 3.0, 0.5)   2.446, 0.237 ns      2.476, 0.275 ns
clk_cfg insertion, skew (limit 3.0, 0.5)   2.673, 0.144 ns      2.482, 0.326 ns
Gate clock pins after clk_smp (limit 1.0)  0.382 ns             0.376 ns
clk_smp flops behind a gate                95.3 %               95.3 %
Idle over full load (limit 15 %)           5.5 %                5.9 %
Gate enables, setup at the gate            +2.713 ns            +2.995 ns
Static IR drop                             0.35 %               0.35 %
Power, full-load phase                     93.2 mW              93.7 mW
Placed cells                               35,194               34,707
Cell area                                  424,730 um2          427,511 um2
Router and DRC violations, LVS             0, 0, pass           0, 0, pass
Hand-off SDC against sign-off              2.2 ps               3.5 ps
Views read back in a one-instance top      15.6 ps              13.6 ps
Scan chains, longest clk_smp chain         10, 973              10, 973
Lines and branches covered                 99.6, 98.2 %         99.6, 98.2 %
Mutants caught (all, control)              90, 95 %             90, 95 %
========================================== ==================== ====================

The sign-off command's rtl check proves the final netlist against the RTL
except 873 of 19,577 compare points (the power statistic's arithmetic),
which rest on its random cycles, as in r7. The nine new registers and the
changed flag and read-data logic are among the proved points.

Lines of the run's log:

::

    PASS  bench        17 of 17 items passed, 32 s
    PASS  slack        45 of 45 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK trunk_report PASS clk_smp=3.320/0.394,clk_fab=2.476/0.275,clk_cfg=2.482/0.326,gates=0.376
    CHECK gated_share PASS 95.3
    CHECK idle_ratio PASS 5.9
    CHECK gate_enables_func PASS func=2.995
    CHECK scan_shift PASS 10/10
    CHECK handoff_sdc PASS 3.5ps

3 Not run
=========

The compact outline was not laid out anew for revision 1, since its
delivery is a metal-only ECO of release 1.2 (run E1), which the ECO stage
refused. No release 1.3 was cut.
