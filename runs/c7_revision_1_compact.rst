.. ===========================================================================
.. c7_revision_1_compact.rst    revision 1 laid out anew in the compact outline
.. ===========================================================================

========================================================
C7 Metal revision 1 laid out anew in the compact outline
========================================================

1 Run
=====

C7 lays out metal revision 1 (specification, section 15) in the compact
outline as a full new layout on the revised spare base of release 1.3
(specification, section 14.7). ``make signoff OUTLINE=compact`` ran twice
in the working checkout on 8 threads, each time rebuilding release 1.2's
compact layout from commit 43e5695 for the frozen check: first on commit
2d1d583, with one repeater in each of 24 islands (21 minutes), and then on
commit b352e74, after drill E2 had led to one repeater for each 64 control
registers, 36 in the same 24 islands (20 minutes). Both ended in SIGNOFF
PASS (30 passed) with every project and hand-off check passing. The figures
below are those of the second run.

Two faults were found and fixed on the way, each at its cause:

* The first floorplan placed the pins anew, because pin placement follows
  the netlist, and 189 of the 211 LEF pins moved (``smp_tvalid`` from
  y = 722.35 to 584.99 um). The floorplan now places every signal pin
  from a list written out of release 1.2's layout, and the DEF pins equal
  release 1.2's byte for byte.
* The trunk report then failed: clk_smp insertion 3.546 ns at ss, over the
  3.5 ns limit, at ``u_gate_control.tvalid_reg`` on the free-running
  branch. The tap clustering had spent its twelve groups, and the
  sample-valid register beside the west pins was left in a tap at
  (1,741, 596) um, whose leaf tree ran 1,400 um to it through three levels
  of fanout 1. A flop more than the tap span from its group's centre now
  gets a tap of its own in the compact outline (three of them in this
  layout), and the insertion fell to 3.247 ns. Release 1.0's outline
  keeps its clustering, and its final DEF stays that of run r11
  (428db74e...).

2 Figures against r10
=====================

The table compares the second run with release 1.2's compact sign-off (run
r10, revision 0 RTL on release 1.2's spare base).

========================================== ==================== ====================
Item                                       r10 (release 1.2)    c7 (revision 1)
========================================== ==================== ====================
Setup slack, ss, func                      +0.482 ns            +0.612 ns
Hold slack, ss and ff, func                +0.285, +0.055 ns    +0.415, +0.093 ns
Scan shift setup, ss                       +16.6 ns             +16.61 ns
clk_smp insertion, skew (limit 3.5, 0.6)   3.232, 0.363 ns      3.250, 0.397 ns
clk_fab insertion, skew (limit 3.0, 0.5)   2.304, 0.217 ns      2.344, 0.176 ns
clk_cfg insertion, skew (limit 3.0, 0.5)   2.643, 0.337 ns      2.552, 0.261 ns
Gate clock pins after clk_smp (limit 1.0)  0.396 ns             0.386 ns
clk_smp flops behind a gate                95.3 %               95.3 %
Idle over full load (limit 15 %)           4.8 %                5.3 %
Gate enables, setup at the gate            +2.244 ns            +2.509 ns
Static IR drop                             0.37, 0.38 %         0.38 %
Power, full-load phase                     94.7 mW              95.2 mW
Spares (islands, with repeaters)           780 (78, 0)          816 (78, 24)
Repeaters                                  none                 36
Spare share of the standard cells          2.39 %               2.48 %
Farthest cell from a spare of a function   143.4 um             143.7 um
Farthest control register from a repeater  no repeaters         135.6 um
Placed cells                               36,379               35,890
Cell area                                  436,952 um2          443,001 um2
Router and DRC violations, LVS             0, 0, pass           0, 0, pass
Hand-off SDC against sign-off              2.6 ps               2.2 ps
Outline, pins, pin order                   equal to 1.1         equal to 1.2
LEF outline and pins against 1.2           not compared         equal
========================================== ==================== ====================

The first run, with 24 repeaters, gave setup +0.689 ns, hold +0.087 ns at
ff, clk_smp 3.247 and 0.408 ns, and a share of 2.44 %.

The LEF comparison (make check-lef-pins) finds the outline and all 211 pins
equal to release 1.2's hand-off LEF. The antenna figures of about half of
the pins and a few met3 obstructions differ, as they follow the routing
behind the pins.

3 Lines from the second run
===========================

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        45 of 45 items passed
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.250/0.397,clk_fab=2.344/0.176,clk_cfg=2.552/0.261,gates=0.386
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 5.3
   CHECK gate_enables_func PASS func=2.509
   CHECK scan_shift PASS 10/10
   CHECK handoff_sdc PASS 2.2ps
   ok   rep: 36 repeaters, every one of the 1224 control registers within 135.6 um of one
   note 816 spares of 10,983 um2, 2.48 % of the 443,001 um2 of standard cells without taps and fill
   LEF PINS PASS: outline and 211 pins equal to the reference

4 Not run
=========

The release bars were not run on this checkout; release run r12 ran them
on a clean checkout of the same layout.
