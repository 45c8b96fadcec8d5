.. ===========================================================================
.. r1_first_route.rst    first routed layout and its sign-off
.. ===========================================================================

====================================
R1 First routed layout
====================================

1 Run
=====

The first layout went through the trunk of trial 4 (see t1), global and
detailed routing, antenna repair and fill, and a whole sign-off run in both
modes. The RTL then gave 25,082 synthesized cells and 5,143 clk_smp sinks.

2 Failures of the layout
========================

Sign-off reported the lines below against the layout. The failures of the
testbench, coverage and mutants came from the RTL and the bench of that
time and are left to their own records.

.. code-block:: text

   antenna     6 nets break an antenna rule: net1038 on via4 at
               u_log_a.u_macro/addr0[3] (ratio 10.67, at most 6.00) ...
   parasitics  25 of 34870 loaded nets have no or partial parasitics:
               clk_cfg_free_hub0_1, clk_cfg_free_hub2_1, ...
   electrical  33 ports meet logic with no buffer or pad between:
               cfg_addr[0], cfg_addr[10], ...
   gatesim     final.v:108871: ERROR: Cannot add cell `\clk_cfg_free_hub0_1'
               because a signal with the same name was already created

3 Diagnosis and fix
===================

The six antenna nets are the shared port-0 address of the two dwell logs.
Their driver stands in the clock channel, and the wire reaches the address
pins on u_log_a's west side over the macro on met5. The via4 cut onto the
met4 landing at the pin then carries ten times the gate area of 0.06 um2,
and no diode can stand within the 20 um halo. The routing stage now gives
every SRAM input whose driver is over 300 um away a buffer of its own just
outside the halo (149 to 173 inputs, depending on the RTL).

The hub buffers of the trunk were created with a net of the same name as
the instance. The netlist then held a cell and a signal of one name, which
stopped every check that reads it, and the parasitics of those nets were
lost. The hub nets now take the suffix ``_clk``.

Ports had no buffer of their own, so the placement stage now runs
``buffer_ports`` before its repair.

4 Figures
=========

The figures of the run are given below, at ss for setup and ff for hold.

==========================  ================
Figure                      R1
==========================  ================
Setup WNS (func, ss)        0.976 ns
Hold WNS (func, ff)         0.013 ns
Router violations           0
DRC markers                 0
Placed cells                30,853
Cell area                   385,488 um2
Global route overflow       8 gcell edges over the adjusted capacity, all
                            with free tracks
==========================  ================
