.. ===========================================================================
.. r10_release.rst    release run of the dwell tracker, 1.2
.. ===========================================================================

=================
R10 Release 1.2
=================

1 Run
=====

R10 is the release run of commit 43e5695, in a fresh clone with an empty
build folder on 8 threads, placed beside the lock so that the sign-off
command compares the locked limits and testbench (the lock check passed, 3
of 3 items, in every run). Synthesis ran first, then both ``make signoff``
runs side by side, then both release runs side by side, on the layouts just
built:

==================================  ==========  ================================
Step                                Time        Result
==================================  ==========  ================================
``make signoff``                    37 min      SIGNOFF PASS, every check passed
``make signoff OUTLINE=compact``    33 min      SIGNOFF PASS, every check passed
``make release OUTLINE=compact``    20 min      SIGNOFF PASS, 31 passed
``make release``                    25 min      SIGNOFF PASS, 30 passed
==================================  ==========  ================================

``make signoff`` rebuilt release 1.0's layout from the RTL, and its final
DEF equals that of run r7 (SHA-256 d54626f6...). The compact outline's
final DEF equals that of run c6 (7fb276b9...), the layout on which the ECO
drills d1 and d2 ran. ``make signoff OUTLINE=compact`` also rebuilt
release 1.1's compact layout from commit 200ecdc, whose final DEF equals
that of run r8 (45d61b30...), and the frozen check found the outline, pins
and pin order of release 1.2 equal to it. ``--record`` left
runs/signoff.csv unchanged in both runs. The 23 compact hand-off files
equal byte for byte those built from the same layout in the working
checkout, and the 22 files of release 1.0's outline equal those of release
1.1 (Dwell tracker releases).

2 Result
========

The lines below are from both release runs, and then from the project
checks of the compact ``make signoff`` run.

.. code-block:: text

   compact outline, signoff run signoff/dwelltrack_compact.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 180 s
   PASS  frozen       3 of 3 items passed, 295 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults

   release 1.0 outline, signoff run signoff/dwelltrack.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults

   compact outline, make signoff
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.232/0.363,clk_fab=2.304/0.217,clk_cfg=2.643/0.337,gates=0.396
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.8
   CHECK gate_enables_func PASS func=2.244
   CHECK scan_shift PASS 10/10
   CHECK reset_states_synth PASS 0/3250
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 2.6ps
   CHECK readback_func_ss_100C_1v60 PASS

The spare check of the final compact layout, which writes the spare list
of the hand-off, read:

.. code-block:: text

   ok   78 islands of spare cells
   ok   every spare input tied by its island's tie cell, reset and set high
   ok   78 spare flops, every one out of the scan chains
   ok   no spare in a macro halo or blocked pocket
   ok   dff: every cell within 143.1 um of a spare
   note 780 spares of 10,443 um2, 2.39 % of the 436,952 um2 of standard cells without taps and fill; farthest cell 143.4 um from a spare function, reach 150 um

3 Not run
=========

The ECO drills were not repeated in this checkout; they ran on the same
compact layout in runs d1 and d2. The compact layout picture with its
spare islands (doc/layout_compact_spares.png) was rebuilt by the run and
equals the committed one.
