.. ===========================================================================
.. r9_release.rst    release run of the dwell tracker, 1.1
.. ===========================================================================

================
R9 Release 1.1
================

1 Run
=====

R9 is the release run of commit 200ecdc, in a fresh clone with an empty
build folder on 8 threads, placed beside the lock so that the sign-off
command compares the locked limits and testbench (the lock check passed, 3
of 3 items, in every run). Four steps ran in turn, the last two with the
release bars of the sign-off command on the layouts just built:

==================================  ==========  ================================
Step                                Time        Result
==================================  ==========  ================================
``make signoff``                    38 min      SIGNOFF PASS, every check passed
``make signoff OUTLINE=compact``    24 min      SIGNOFF PASS, every check passed
``make release OUTLINE=compact``    14 min      SIGNOFF PASS, 30 passed
``make release``                    21 min      SIGNOFF PASS, 30 passed
==================================  ==========  ================================

``make signoff`` rebuilt release 1.0's layout from the RTL, and its final
DEF equals that of run r7 (SHA-256 d54626f6...). The compact outline's
final DEF equals that of run r8 (45d61b30...). ``--record`` left
runs/signoff.csv unchanged in both. The 22 hand-off files of each outline
equal byte for byte those built from the same layouts in the working
checkout, so the views now rebuild to the same bytes.

2 Result
========

The lines below are from both release runs, and then from the project
checks of both ``make signoff`` runs.

.. code-block:: text

   compact outline, signoff run signoff/dwelltrack_compact.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 79 s
   PASS  ir           2 of 2 items passed, 337 s
   PASS  lvs          11 of 11 items passed, 513 s
   PASS  drc          3 of 3 items passed, 835 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release 1.0 outline, signoff run signoff/dwelltrack.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release 1.0 outline, make signoff
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.449/0.418,clk_fab=2.446/0.237,clk_cfg=2.673/0.144,gates=0.382
   CHECK idle_ratio PASS 5.5
   CHECK scan_shift PASS 10/10
   CHECK handoff_sdc PASS 2.2ps

   compact outline, make signoff
   SIGNOFF PASS dwelltrack_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.183/0.348,clk_fab=2.361/0.196,clk_cfg=2.599/0.286,gates=0.382
   CHECK idle_ratio PASS 4.8
   CHECK scan_shift PASS 10/10
   CHECK handoff_sdc PASS 2.5ps
   CHECK readback_shift_ss_100C_1v60 PASS

The figures of both outlines equal those of runs r7 and r8, and are given
in the README. The views and their checksums are listed in the release note
(Dwell tracker releases).

3 Not checked
=============

What R6 left unchecked holds for both outlines (run record R6 Closure of the hand-off,
section 3). The sign-off command's mutant runs list the same survivors in
both outlines, since the netlist and bench are the same.
