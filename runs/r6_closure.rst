.. ===========================================================================
.. r6_closure.rst    frozen outline, edge-fed grid and hand-off checks
.. ===========================================================================

==========================
R6 Closure of the hand-off
==========================

1 Run
=====

R6 is ``make signoff`` on commit 0f2168e, from the RTL to GDS, the hand-off
views, the whole sign-off and every project check, in 25 minutes on 8
threads. It follows a review of what R5 proved. Four changes reach the
layout:

* The floorplan places the outline frozen at RTL freeze (2,742.06 x 1,836.00
  um) from the settings, and only prints the derivation. The netlist fills
  45.01 % of the frozen core.
* The met5 supply straps run out to the west and east edges, where the chip
  grid can join them, and the IR-drop analysis is fed at both ends of each
  strap only (132 points on VDD, 134 on VSS). Fed along every strap, as in
  R5, the drop read 0.03 %.
* ``log_control`` adds the records of a bank whose handover is still
  unacknowledged at a reset of ``rst_fab_n`` to DROPS. Such a bank was
  handed over in the two to three cycles before clk_smp saw the reset and
  never reached the reader. This adds two flops and an adder, and moves the
  placement.
* The hand-off parasitics are extracted as sign-off extracts them, since the
  layout tool's own extraction gave 8 % more net capacitance from the same
  rules.

The bench gained a gate check, a pattern-race sweep, value checks after
resets and a sweep of ``rst_fab_n`` around a handover. The hand-off gained
plain SDCs per mode and corner, a compact LEF, shift timing views, trunk
reports per corner and the power ratio, each with a check.

2 Result
========

The lines below are from the run's log.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 121 s
   PASS  gatesim      22 of 22 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 260 s
   PASS  ir           2 of 2 items passed, 299 s
   PASS  lvs          11 of 11 items passed, 620 s
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.449/0.418,clk_fab=2.446/0.237,clk_cfg=2.673/0.144,gates=0.382
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 5.5
   CHECK gate_enables_func PASS func=2.713
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 2.2ps
   CHECK readback_func_ss_100C_1v60 PASS

The table compares R6 with R5.

=================================== ================ ================
Figure                              R5               R6
=================================== ================ ================
Setup slack, func ss                +0.225 ns        +0.288 ns
Hold slack, ff                      +0.106 ns        +0.100 ns
Setup slack, shift ss               +16.7 ns         +16.4 ns
IR drop, VDD and VSS                0.03 % (strap)   0.35 %, 0.35 %
                                                     (edge feed)
clk_smp insertion and skew, ss      3.336, 0.322 ns  3.449, 0.418 ns
clk_fab insertion and skew, ss      2.334, 0.153 ns  2.446, 0.237 ns
clk_cfg insertion and skew, ss      2.581, 0.163 ns  2.673, 0.144 ns
Idle over full load                 5.4 %            5.5 %
Placed cells                        34,843           35,194
Hand-off LEF                        17.0 MB          131 kB
Mutants caught, all and control     27/30, 19/20     27/30, 19/20
=================================== ================ ================

The clock insertion rose with the new placement, and clk_smp now keeps
51 ps to its 3.5 ns limit. The reference register of clk_fab, which the
port budgets count from, arrives 36 ps after the mean of its clock at ss.

3 Not checked
=============

The sign-off mutant runs still list the two mutants that hold g_fe and
g_meter open, because their bench may not look inside the block. The
project's gate check catches both. The control survivor (a plan-state copy
taken a few cycles early) lies inside the restore windows that section 8.4
of the specification now states. The margins of the gate check after a
record, a request or a handover (32 and 64 cycles) are the bench's, because
the specification bounds none of them. The rtl check rests part of the
power-statistic arithmetic on random cycles. The top's own met5 straps over
the LEF's supply lanes were not routed in the read-back top.
