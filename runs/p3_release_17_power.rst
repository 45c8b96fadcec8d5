.. ===========================================================================
.. p3_release_17_power.rst    power of release 1.7's layouts before release
.. ===========================================================================

================================
P3 Power of release 1.7's RTL
================================

1 Runs
======

Release 1.7 mends five faults of the dwell datapath and sequencer (design
review, section 11). Each step of its RTL was laid out in a working tree
with ``make final`` at 4 threads and measured with ``make power-report``,
the grade also in a second tree with another recovery margin. The grade's
bound is full-load standard-cell energy per clk_smp cycle at most 5 % over
release 1.4's in release 1.0's outline (46.137 mW at 80 MHz, so 60.55 mW at
100 MHz). Release 1.6, rebuilt from 991ccca in the same way, reads
60.446 mW (104.8 %) in the grade and 45.631 mW (79.3 % of release 1.3's)
in release 1.0's outline, as in run R17.

========  =========  ==================================================  ==========  ========  ============
Run       RTL        Change                                              Level       Full      Against
                                                                                     load      bound
========  =========  ==================================================  ==========  ========  ============
p3a       05e6149    first RTL: g_fe, g_corr and g_meter kept open       grade       64.107    111.2 %
                     while any context waits                             1.0 outl.   48.563    84.3 %
p3b       bb29700    regions kept only for a dwell of another shift      grade       61.409    106.5 %
                     epoch                                               1.0 outl.   46.672    81.1 %
p3c       ab39cdd    payload slots keep their hit count                  grade       61.113    106.0 %
p3d       d70b021    payload slots' operands isolated                    grade       61.049    105.9 %
                                                                         derivative  47.328    102.6 %
p3e       d70b021    p3d with a recovery margin of 0.15 ns               grade       60.940    105.7 %
p3f       d70b021    p3d with a recovery margin of 0.10 ns               grade       60.910    105.6 %
p3g       f8c391a    sync crediting one add from the count               grade       60.772    105.4 %
p3h       f8c391a    p3g with a recovery margin of 0.10 ns               grade       60.509    104.9 %
========  =========  ==================================================  ==========  ========  ============

2 Findings
==========

p3a kept the regions open while any monitored slot's context waited for
its prediction. In a dense plan a context always waits, so g_corr no longer
closed between dwells: the correlator, 33 mW of the grade's full load,
rose by 2.8 mW. Only a dwell that a frame sync moved closer to the dwell
before it can find its opening compare passed, so from p3b a slot carries
the epoch of its fetch and the regions are kept only for a dwell of
another epoch than the one before it. A simulation of the sustained
workload on release 1.6's RTL and on p3b's then gives the same count of
open cycles for every regional gate (g_meter one fewer).

p3b's meter drew 0.47 mW more than release 1.6's in the grade. Its payload
slots compared their ends with the count by subtraction and formed both
capture values in every cycle. p3c keeps each slot's hit as a count,
formed only in the cycle of a new peak and compared by equality while the
payload is pending, and p3d forms the capture values only in a cycle of
capture. The meter then draws 5.04 mW against release 1.6's 5.08 mW.

The grade's correlator and front end, whose RTL is release 1.6's, drew
0.3 to 1.1 mW more than in release 1.6 from run to run, and their cells
and those of the setup repair rose with them: p3d's layout holds 3,653
cells of rebuilt logic against 650 in release 1.6's, and 1,644 more cells
stand in the sequencer. The sync crediting of p3b formed the distances to
both frames, the window compare, the moved origin and the lead in series
from the count; p3g keeps the frame before as its length and a bias, so
that the compare and the new origin are each one add from the count.

The recovery stage downsizes a cell only where every path through it
keeps the recovery margin of setup slack. In release 1.0's outline that
margin stays 0.30 ns, which that outline needs to close (run R14). The
grade's p3h at 0.10 ns reads 104.9 % with setup +0.150 ns and hold
+0.104 ns at sign-off's extraction (``--only slack,electrical``), against
+0.245 ns and +0.116 ns for p3b at 0.30 ns. p3h's settings are the
release's.

3 Weakness
==========

The grade's margin is 0.04 mW. The combinational power of the repair moved
by up to 1.1 mW between layouts of nearly the same netlist, so a later
change of RTL or flow that moves the netlist can fail the bound without a
fault of its own. The layout repeats exactly at 4 threads from the same
inputs.
