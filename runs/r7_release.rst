.. ===========================================================================
.. r7_release.rst    release run of the dwell tracker, 1.0
.. ===========================================================================

================
R7 Release 1.0
================

1 Run
=====

R7 is the release run of commit 81abfc2, in a fresh clone with an empty
build folder on 8 threads. ``make signoff`` rebuilt the design from the RTL
to GDS and the hand-off views, ran the whole sign-off and every project
check, in 25 minutes. ``make release`` then ran ``signoff run
signoff/dwelltrack.toml --release`` on that layout, in 19 minutes. Its final
DEF equals that of R6, so every figure equals R6's, and ``--record`` left
runs/signoff.csv unchanged.

The clone stood outside the project's usual folder, where the sign-off
command finds no locked limits to compare with, so both runs give the lock
check as not applicable. The lock check of commit 81abfc2 run in place
passed (2 of 2 items), as it did in R6 and in CI.

2 Result
========

The lines below are from the release run's log, and then from the project
checks of ``make signoff``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 103 s
   PASS  gatesim      22 of 22 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 233 s
   PASS  ir           2 of 2 items passed, 286 s
   PASS  lvs          11 of 11 items passed, 627 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK trunk_report PASS clk_smp=3.449/0.418,clk_fab=2.446/0.237,clk_cfg=2.673/0.144,gates=0.382
   CHECK idle_ratio PASS 5.5
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 2.2ps
   CHECK readback_shift_ss_100C_1v60 PASS

The views and their checksums are listed in the release note
(Dwell tracker releases).

3 Not checked
=============

What R6 left unchecked holds for R7 too (run record R6 Closure of the hand-off, section 3).
