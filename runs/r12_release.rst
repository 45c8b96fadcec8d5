.. ===========================================================================
.. r12_release.rst    release run of the dwell tracker, 1.3
.. ===========================================================================

=================
R12 Release 1.3
=================

1 Run
=====

R12 is the release run of commit e248c08, in a fresh clone with an empty
build folder on 8 threads, placed beside the lock so that the sign-off
command compares the locked limits (the lock check passed in every run).
Synthesis and release 1.2's compact layout (rebuilt from commit 43e5695)
came first. Then ``make signoff``, ``make signoff OUTLINE=compact`` and
the steps of the metal-only patch ran side by side, and then the release
bars of both outlines and the sign-off of the patch:

====================================  ==========  ==================================
Step                                  Time        Result
====================================  ==========  ==================================
``make synth``, release 1.2 rebuilt   1 min       done
``make signoff``                      24 min      SIGNOFF PASS, every project and
                                                  hand-off check passed
``make signoff OUTLINE=compact``      21 min      SIGNOFF PASS, every project and
                                                  hand-off check passed
``make revision-1``                   0 min       failed at once, then passed
                                                  when run again alone: no misses
``make revision-1-checks``            2 min       masks run, scan shift, used
                                                  spares, trunk, bad cases: pass
``make revision-1-handoff``           5 min       views written
``make drill-e2``                     3 min       no misses
``make release``                      19 min      SIGNOFF PASS, 30 passed, record
                                                  21 of 21
``make release OUTLINE=compact``      15 min      SIGNOFF PASS, 31 passed, record
                                                  21 of 21
``make revision-1-signoff``           18 min      SIGNOFF PASS, 30 passed
``make revision-1-handoff-checks``    2 min       hand-off SDC within 2.9 ps,
                                                  read-back passed
====================================  ==========  ==================================

The three final DEFs equal those of the working checkout: release 1.0's
outline that of run r11 (428db74e...), the compact outline that of run c7's
second sign-off (3c7c8d4a...), and the metal-only patch that of attempt 7
(e3e4dcc5...).

``make revision-1`` stopped at once, because it ran beside the two sign-off
makes, and all three evaluate synthesis's checksum, whose draft file one of
them moved away from another (``mv: cannot stat
'build/flow/sums/synth.sum.new'``). ``make revision-1-checks`` then built
the patched layout, and ``make revision-1``, run again alone on the same
checkout after the other steps, passed (no misses, the mask comparison and
the LEF comparison passing, and the picture equal to the committed one).
Commit e305b81 gives each draft the shell's process number. ``--record``
left runs/signoff.csv and the layout pictures equal to the committed ones.

2 Result
========

The lines below are from the logs of the run.

.. code-block:: text

   release 1.0 outline, make signoff, then make release
   SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.320/0.394,clk_fab=2.476/0.275,clk_cfg=2.482/0.326,gates=0.376
   CHECK idle_ratio PASS 5.9
   CHECK handoff_sdc PASS 3.5ps
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults

   compact outline, make signoff OUTLINE=compact, then make release OUTLINE=compact
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.250/0.397,clk_fab=2.344/0.176,clk_cfg=2.552/0.261,gates=0.386
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 5.3
   CHECK scan_shift PASS 10/10
   CHECK handoff_sdc PASS 2.2ps
   LEF PINS PASS: outline and 211 pins equal to the reference
   PASS  frozen       3 of 3 items passed, 225 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults

   metal-only patch of release 1.2, make revision-1 and its checks, sign-off and hand-off
   no misses: every slack, slew, capacitance and fanout limit met
   GDS LAYERS PASS: 6 layers differ, all metal-only
   LEF abstract equal to release 1.2's compact hand-off LEF
   CHECK revision_masks PASS 2/2
   CHECK revision_scan PASS 10/10
   CHECK trunk_report PASS clk_smp=3.232/0.363,clk_fab=2.304/0.218,clk_cfg=2.678/0.365,gates=0.396
   PASS  frozen       8 of 8 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 553 s
   SIGNOFF PASS dwelltrack_revision_1: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK handoff_sdc PASS 2.9ps

   drill E2
   no misses: every slack, slew, capacitance and fanout limit met

3 Equivalence of the metal-only patch
=====================================

The patch's own sign-off proves the patched netlist equal to the netlist
that synthesis makes of the new RTL at every compare point (68 outputs and
6,368 registers; the equiv check fails on any undecided point), so the
changed points are proved and do not rest on random cycles. Its comparison
with the RTL leaves about 860 arithmetic compare points of the correlator,
meter and power statistics on 20,000 random cycles, as for every layout of
the block; none of them is ``viol_flag``, ``cfg_rdata``, the masks or the
LOOP fields.

4 Views
=======

The run wrote 22 views of release 1.0's outline, 23 of the compact outline
and 19 of the metal-only patch (with its README.txt, which states the
sign-off verdict of its layout). The release note (Dwell tracker releases) lists them with their
checksums. The LEF in the patch's folder, written by the read-back check,
equals release 1.2's compact LEF byte for byte (774ee22f...).

5 Not run
=========

The metal-only patch has no release bars of its own: its configuration
signs off the patched layout against release 1.2's, and the release bars
belong to the outlines' own layouts. The ECO drills A and B were not
repeated.
