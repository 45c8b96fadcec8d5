.. ===========================================================================
.. r8_compact.rst    sign-off of the compact outline
.. ===========================================================================

==================================
R8 Sign-off of the compact outline
==================================

1 Run
=====

R8 is ``make signoff OUTLINE=compact`` on commit e9ffa3c, with the GDS
writer of commit 610b16f (no time stamps), in 23 minutes on 8 threads. It
built the layout of trial c4 (run record C1 Trials of the compact outline) bit for bit, the
compact hand-off views, a whole sign-off run with ``--record`` and every
project check. Release 1.0's netlist is laid out unchanged in a 2,487.22 x
1,509.60 um die.

2 Result
========

The lines below are from the run's log.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 102 s
   PASS  ir           2 of 2 items passed, 417 s
   PASS  lvs          11 of 11 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dwelltrack_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.183/0.348,clk_fab=2.361/0.196,clk_cfg=2.599/0.286,gates=0.382
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.8
   CHECK gate_enables_func PASS func=2.645
   CHECK scan_shift PASS 10/10
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 2.5ps
   CHECK readback_func_ss_100C_1v60 PASS

One project check failed in R8: the hand-off SDC self-test case that delays
the sample inputs' hold by 20 ps was caught by the check (20.2 ps against
10 ps), but the case expected the rounded text "+20" at ``smp_tdata[0]``,
which read +19.8 ps on this layout. The case now expects the port and the
sign of the fault (commit 95b6d5e), and the self-test, run again alone on
R8's build, passed all five cases. Release run r9 ran every check again.

The table compares R8 with release 1.0 (run r7).

==========================================  ==============  ==============
Figure                                      r7 (1.0)        r8 (compact)
==========================================  ==============  ==============
Die area                                    5,034,422 um2   3,754,707 um2
Width over height                           1.49            1.648
Setup slack, func ss                        +0.288 ns       +0.507 ns
Hold slack, func ff                         +0.100 ns       +0.087 ns
Setup slack, shift ss                       +16.4 ns        +16.1 ns
clk_smp insertion, skew at ss               3.449, 0.418    3.183, 0.348
clk_smp margin to 3.5 ns at ss              51 ps           317 ps
clk_fab, clk_cfg insertion at ss            2.446, 2.673    2.361, 2.599
Gate clock pins after the clk_smp pin       0.382 ns        0.382 ns
Gated share of clk_smp flops                95.3 %          95.3 %
Idle over full load                         5.5 %           4.8 %
Gate enables, setup slack                   +2.713 ns       +2.645 ns
Static IR drop, VDD and VSS                 0.35, 0.35 %    0.37, 0.38 %
Power, full load                            93.2 mW         94.9 mW
Placed cells                                35,194          35,210
Longest clk_smp scan chain                  973             734
Pattern bank to adder trees, setup at ss    +0.288 ns       +0.676 ns
Hand-off SDC against sign-off               2.2 ps          2.5 ps
Read-back against flat timing               15.6 ps         14.8 ps
==========================================  ==============  ==============

The worst setup path at ss now lies inside a lane tree
(``u_correlator.g_lane[3].u_tree_q.g_odd.lone_sum[1]`` to ``sum[14]``). The
worst hold path at ff runs from the input ``rec_tready`` into
``u_record_stream.rec_tvalid`` (+0.087 ns), a port path whose budget counts
from the reference register of clk_fab.
