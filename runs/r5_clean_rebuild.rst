.. ===========================================================================
.. r5_clean_rebuild.rst    clean rebuild and sign-off of the frozen design
.. ===========================================================================

====================================
R5 Clean rebuild
====================================

1 Run
=====

R5 is ``make signoff`` in a fresh clone of commit 494afba with an empty build
folder, on 8 threads. It rebuilt the design from the RTL to GDS and the
hand-off views, ran the whole sign-off and then the project's checks, in 23
minutes in all, of which the DRC deck took 20. Its final DEF has the checksum of R4,
so the layout and every figure equal those of R4.

2 Result
========

The lines below are from the run's log.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 109 s
   PASS  gatesim      20 of 20 items passed, 200 s
   PASS  rtl          7 of 7 items passed, 491 s
   PASS  drc          3 of 3 items passed, 1203 s
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.336/0.322,clk_fab=2.334/0.153,clk_cfg=2.581/0.163,gates=0.378
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 5.4
   CHECK gate_enables_func PASS func=2.333
   CHECK scan_shift PASS 10/10

3 Not checked
=============

The rtl check rests 861 of 19,544 compare points (the comparator's
power-statistic arithmetic) on 20,000 random cycles rather than a proof. The
IR drop is fed over every met5 strap, since the chip's feed points are not
known to the block. The hand-off LEF was not read by a chip top.
