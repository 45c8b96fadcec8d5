.. ===========================================================================
.. r3_test_mode_slew.rst    slew repair of the test mode net
.. ===========================================================================

====================================
R3 Test mode slew
====================================

1 Run
=====

R3 is R2 with the slew repair of the ``test_mode`` net (see r2). The RTL
and the trunk are those of R2. A whole sign-off run in both modes followed,
with its figures written to runs/signoff.csv.

2 Result
========

Every check of the layout passed, electrical included. Two checks failed,
and neither reads the layout.

.. code-block:: text

   crossings  unlisted/func: 913 crossings with no [[crossing]] entry:
              rst_cfg_n (asynchronous) to u_reset.u_cfg_sync.stage[1] ...
   mutants    all: 76.667 % (at least 85), 23 of 30 caught

The crossings need their entries in the configuration, and the mutant score
belongs to the testbench.

3 Figures
=========

The figures of R2 and R3 are compared below.

==========================  ============  ============
Figure                      R2            R3
==========================  ============  ============
Setup WNS (func, ss)        0.578 ns      0.536 ns
Hold WNS (func, ff)         0.104 ns      0.111 ns
Setup WNS (shift, ss)       16.3 ns       16.6 ns
Slew items over the limit   10            0
Clock skew (sign-off)       0.293 ns      0.274 ns
Port skew                   0.204 ns      0.157 ns
Clock-pin slew at tt        122 ps        121 ps
Placed cells                34,058        34,089
Cell area                   428,071 um2   426,405 um2
DRC markers                 0             0
==========================  ============  ============

4 Not checked here
==================

The clk_cfg branch of this layout reached 3.000 ns in the trunk report,
exactly its limit. The latest pin sat behind a repeater that antenna repair
had put on a balanced clock net after the tree was built. Antenna repair on
global routes now uses diodes alone, which gave 2.929 ns on the same RTL.
