.. ===========================================================================
.. c1_compact_outline.rst    trial layouts of the compact outline
.. ===========================================================================

================================
C1 Trials of the compact outline
================================

1 Question
==========

The compact outline (specification, section 13) lays out release 1.0's
netlist in a 2,487.22 x 1,509.60 um die at 60 % utilization. The trials
below judged the floorplan at placement and global routing before any
sign-off run, and each differs from the one before for a cause read in its
reports. Every trial ran the whole flow in about 40 seconds on 8 threads;
c2 and c4 were then signed off with ``signoff run`` on a copy of their
output folder, without ``--record``, which is why those runs end in a
failed record item and nothing else.

2 Trials
========

The table gives, for each trial, what changed and the figures that decided
the next one. Overflow counts gcell edges over the adjusted capacity at the
end of global routing and after the repair's incremental routing; every
such edge of every trial still had free tracks. Slacks marked "flow" come
from the router stage's own extraction, the others from the sign-off
command.

=====  ===========================================  ===========  ==========  ==========  ============  ==================
Trial  Change                                       Overflow     WNS ss      Hold ff     clk_smp ss    Sign-off
=====  ===========================================  ===========  ==========  ==========  ============  ==================
c1     First compact floorplan, placement density   644, 289     +0.390      +0.097      3.246 ns      not run
       0.60 as in 1.0                                            (flow)      (flow)      (flow)
c2     Placement density 0.50, chains balanced      36, 22       +0.685      +0.061      3.268 ns      +0.761 ns setup,
       with least largest strip                                  (flow)      (flow)      (flow)        +0.034 ns hold
c3     c2, and the pattern bank moved onto the      21, 10       +0.435      not kept    not kept      not run
       median of its loads after placement                       (flow)
c4     c2, u_stat_power in R180, soft blockages     24, 10       +0.449      +0.104      3.111 ns      +0.507 ns setup,
       beside the north row, hold margin 0.10 ns                 (flow)      (flow)      (flow)        +0.087 ns hold
=====  ===========================================  ===========  ==========  ==========  ============  ==================

3 Causes and fixes
==================

c1 to c2. Global routing of c1 left 644 gcell edges over the adjusted
capacity, and 289 after repair, most in the correlator at x 560 to 1,180 um and y 590 to 815 um,
where the history lines and the lane trees cross (horizontal congestion,
for example 14 nets on 11 tracks at 759, 586 um). The band is 555 um high
against 881 um in 1.0, and the placer packed the correlator to the same
target density in less height. Its worst setup path at the router stage ran from
``u_gate_control.offset[0]`` to ``u_gate_control.lead[23]`` (+0.390 ns),
next to the lane trees (+0.424 ns), and its pattern bank's worst path was
+0.649 ns. A placement density of 0.50 spreads the correlator into the
band's lightly used west and east parts, and the overflow fell to 22 edges
after repair, against 8 in 1.0. Setup improved from +0.390
to +0.685 ns at the router stage; at sign-off the worst path of c2 lies
inside a lane tree (``g_lane[3].u_tree_i.pair_sum[0][1]`` to ``sum[14]``,
+0.761 ns). The clk_smp chains of c1 held 717 to 744
flops, because strips were cut at the first segment past an even share;
cutting at the least largest strip gave 721 to 738.

c2 to c3. The worst path of 1.0 runs from the tracker's pattern bank to the
adder trees. In c2 its worst slack at sign-off parasitics is +0.783 ns
against +0.288 ns in 1.0, and the bank's flops lie within 60 um of the
median of their loads, except six that global placement left 110 to 220 um
away. c3 moved every flop more than 50 um off that median onto it after
global placement. The bank's worst path at the router stage fell from
+0.778 to +0.566 ns, since the moved flops then lay farther from the
multiplexers in front of them, so the move was not kept. The placement stage
now reports the bank's paths (+0.545 ns at placement, +0.255 ns for 1.0).

c2 to c4. The review of the compact plan (design review results, section 5)
found u_stat_power's nine port-0 control pins facing the west edge (CR-1)
and clk_smp leaves allowed in the rows beside the north row (CR-3), and the
sign-off run of c2 read hold at ff 16 ps under the flow's 0.05 ns margin, on
input ports whose reference register arrives early (smp_tdata[44] into
u_front_end.port_data[44], +0.034 ns). c4 places u_stat_power in R180, puts
soft blockages over those rows, and repairs hold to 0.10 ns in the compact
outline. The latest clk_smp leaf moved from 3.268 to 3.111 ns at the router
stage (3.183 ns at sign-off parasitics), and hold at ff rose to +0.087 ns.
Setup fell to +0.507 ns, on a path inside a lane tree
(``u_correlator.g_lane[3].u_tree_q.g_odd.lone_sum[1]`` to ``sum[14]``); the
pattern bank's worst path is +0.676 ns.

4 Sign-off of c4
================

The lines below are from the sign-off run of c4.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 185 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1059 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dwelltrack_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The table compares c4 with release 1.0 (run r7).

==========================================  ==============  ==============
Figure                                      r7 (1.0)        c4 (compact)
==========================================  ==============  ==============
Die area                                    5,034,422 um2   3,754,707 um2
Setup slack, func ss                        +0.288 ns       +0.507 ns
Hold slack, func ff                         +0.100 ns       +0.087 ns
Setup slack, shift ss                       +16.4 ns        +16.1 ns
Static IR drop, worst rail                  0.35 %          0.38 %
Power, full load                            93.2 mW         94.9 mW
Placed cells                                35,194          35,210
clk_smp insertion, skew (trunk report, ss)  3.449, 0.418    3.183, 0.348
==========================================  ==============  ==============

c4 is the layout that the compact outline's ``make signoff`` builds.
