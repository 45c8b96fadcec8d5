.. ===========================================================================
.. r2_buffers.rst    layout with port and SRAM input buffers
.. ===========================================================================

====================================
R2 Port and SRAM input buffers
====================================

1 Run
=====

R2 carries the fixes of R1 and the trunk of trial 6 (see t1) on the RTL of
27,572 synthesized cells and 5,871 clk_smp sinks. A whole sign-off run in
both modes followed.

2 Result
========

Antennas, parasitics, gate simulation, equivalence, placement, routing,
DRC, LVS, slack and clocks passed. The layout failed one electrical item.

.. code-block:: text

   slew/func/ss_100C_1v60   10 pins over; worst _26904_/S 1.047 ns
                            (at most 0.75), _27460_/S 1.047 ns (at most 0.75)

The other failures were the crossings list, which the configuration does
not hold yet, the mutant score of the bench (76.7 % against 85 %) and the
missing row of runs/signoff.csv.

3 Diagnosis and fix
===================

The pins over the limit are the loads of the net behind the ``test_mode``
inverter: the six clock gates' test enables and the reset bypass muxes.
The inverter stands next to the pin at the south edge and drives 0.14 pF up
to the gate bank. The net is constant under the case analysis of both
modes, and ``repair_design`` leaves constant nets alone, while sign-off holds
every net to the slew limit. The tree and routing stages now free
``test_mode`` for the slew repair alone and set it again for timing repair.

4 Figures
=========

The figures of the run are given below.

==========================  ================
Figure                      R2
==========================  ================
Setup WNS (func, ss)        0.578 ns
Hold WNS (func, ff)         0.104 ns
Clock skew (sign-off)       0.293 ns
Port skew                   0.204 ns
Clock-pin slew at tt        122 ps
Router violations           0
DRC markers                 0
Placed cells                34,058
Cell area                   428,071 um2
Utilization                 46.2 %
Full-load power             94.3 mW, of which 36.1 mW SRAMs (estimate)
Static IR drop              0.03 %
==========================  ================

The IR figure is fed over every met5 strap of the block, which is the
command's default, and shows little.
