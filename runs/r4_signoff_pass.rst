.. ===========================================================================
.. r4_signoff_pass.rst    layout that passes sign-off in both modes
.. ===========================================================================

====================================
R4 Sign-off pass
====================================

1 Run
=====

R4 is built from the RTL that gives 27,645 synthesized cells and 5,871
clk_smp sinks, with the crossings listed in the configuration. It carries
the fixes of R1 to R3 and three changes made on this RTL, each for a cause
found in the clock paths of the tree stage.

* A group of taps that k-means makes larger than four is split again, so
  that no hub drives more than four tap chains. One hub of g_track had
  driven ten.
* Trunk buffers stand up to 1,500 um apart. Wire delay on met4 and met5 is
  small next to a buffer's own, and each stage cost about 0.3 ns.
* Only the chains from a head start with a buffer beside it. Tap chains from
  a hub are short, and the extra stage cost more than it saved.

The routing stage repairs antennas on global routes with diodes alone,
because a repeater on a balanced clock net made that branch late (see r3).
The ECO stage found no setup, hold, slew or antenna fault and changed
nothing.

2 Result
========

The whole sign-off run in both modes ends in ``SIGNOFF PASS dwelltrack: 29
passed``. Every project check passes as well.

.. code-block:: text

   CHECK trunk_report PASS clk_smp=3.336/0.322,clk_fab=2.334/0.153,clk_cfg=2.581/0.163,gates=0.378
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 5.4
   CHECK gate_enables_func PASS func=2.333
   CHECK scan_shift PASS 10/10

3 Figures
=========

The figures of R3 and R4 are compared below. Clock figures are those of the
trunk report at ss with the late derate, to every flop and SRAM clock pin.
SRAM timing and power rest on their typical-only views and are estimates.

===============================  ==============  ==============  ===========
Figure                           R3              R4              Target
===============================  ==============  ==============  ===========
Setup WNS (func, ss)             0.536 ns        0.225 ns        0
Hold WNS (func, ff)              0.111 ns        0.106 ns        0
Setup WNS (shift, ss)            16.6 ns         16.7 ns         0
clk_smp insertion, skew          3.324, 0.499    3.336, 0.322    3.5, 0.6
clk_fab insertion, skew          2.545, 0.278    2.334, 0.153    3.0, 0.5
clk_cfg insertion, skew          3.000, 0.326    2.581, 0.163    3.0, 0.5
Gate clock-pin arrival           0.378 ns        0.378 ns        1.0 ns
Clock-pin slew at tt             121 ps          127 ps          150 ps
Port skew                        0.157 ns        0.194 ns
Placed cells                     34,089          34,843
Cell area                        426,405 um2     427,998 um2
Utilization                      46.1 %          46.2 %
Router violations, DRC markers   0, 0            0, 0
Global route overflow            11 edges        13 edges
Full-load power                  94.1 mW         94.1 mW
===============================  ==============  ==============  ===========

Global route overflow counts gcell edges over the capacity left after the
layer adjustments, all of them with free tracks, so no edge is short of
real tracks. Setup WNS fell because the new RTL put more logic on the
paths into the comparator. The flow's own extraction read 0.166 ns for it
and sign-off 0.225 ns.

4 Not checked
=============

Static IR drop (0.03 %) is fed over every met5 strap of the block, which is
the command's default, and says little until the chip top's feed points are
given. The LEF abstract of the hand-off is the full abstract of the tool
(17 MB) and was not read back by a chip top.
