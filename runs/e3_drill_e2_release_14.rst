.. ===========================================================================
.. e3_drill_e2_release_14.rst    drill E2 on release 1.4's spare base
.. ===========================================================================

=======================================
E3 Drill E2 on release 1.4's spare base
=======================================

1 Question
==========

Drill E2 (E2 Revision 1 patched onto the revised spare base) lays release
1.2's RTL out in the compact outline with this checkout's flow, derives
metal revision 1's patch with scripts/eco_patch.py from release 1.3's
netlist and applies it with the ECO stage. With release 1.4's flow it left
six pins on two nets over the 0.75 ns transition limit (runs r13 and r14),
where release 1.3's flow left none. Run E3 finds the cause and mends it in
the patch script, which leaves the base layout as it is.

2 Cause
=======

The spare base is not the cause. The drill's base has the same 78
islands, 24 of them with repeaters, and the same 36 repeaters under both
flows, and each of its 816 spare and tie cells stands at the same place as
in the drill base that release 1.3's flow builds (e248c08 with release
1.2's RTL). The logic around the spares differs. Release 1.4's flow gives
37,397 cells in the final netlist against 36,612, with 28,741 of drive 1
against 26,824, so the patch cuts its cones at other nets and places its
gates in other islands.

The ECO stage's limit report named these pins:

.. code-block:: text

   spare_58_oai21/A2                       0.75    1.34   -0.59 (VIOLATED)
   spare_51_oai21/A1                       0.75    1.34   -0.59 (VIOLATED)
   spare_66_xor2/X                         0.75    1.34   -0.59 (VIOLATED)
   _46947_/B1                              0.75    0.88   -0.13 (VIOLATED)
   spare_50_buf/A                          0.75    0.88   -0.13 (VIOLATED)
   rebuffer3370/X                          0.75    0.88   -0.13 (VIOLATED)

The first net is ``eco_r1_n28``, the output of an inverter on
spare_66_aoi21, with loads at spare_58_oai21 (290 um west) and
spare_51_oai21 (264 um south-east). The a21oi_4 carries 55.4 fF within the
script's 0.65 ns target and the net needs 129.5 fF. Either load alone
already overloads it, so no chain of repeaters could start from it, and the
script handed both loads to a cell within 50 um. Island 66 holds two
repeaters, 6 and 8 um from the driver, and both were taken first. The
repeater spare_66_rep2 went to ``eco_r1_n10``, the output of
spare_66_oai21, which is overloaded too (96.8 fF against 53.9 fF), and
spare_66_rep to the chain of ``eco_r1_n13`` from island 75, whose own two
repeaters had gone to the tap buffers of ``net1748`` and ``net1759``. The
one cell left beside the driver was spare_66_xor2, 3 um away. From its A
input an xor2_4 carries 55.2 fF within the target, no more than the gate
that it relieved, so its net of 553 um (128 fF) found no chain either (1.37
ns estimated, 1.34 ns measured). The nearest free repeater at that point
was spare_40_rep, 275 um away, beyond the 240 um that an a21oi_4 can send
to a buf_8 input.

The second net is ``net3370``, the output of rebuffer3370, a buf_1 whose
only base load is _46947_ (o21ai_0), a cell of the old cone that the patch
leaves idle, at the end of 89 um of wire. A spare nand2 of the patch takes
the net through a buffer, and the nearest, spare_50_buf, stands 122 um from
the driver, so the buf_1 drove 45 fF where it carries 34.5 fF. For a weak
driver the script can move every load behind the buffer, but it counted
only the loads that stay in use, so on this net it moved nothing and kept
the idle cell's wire on the buf_1.

3 Fix
=====

Three rules of the patch script change, each only where the base carries
repeater spares, so that revision 1's patch on release 1.2's base derives
unchanged:

* A spare gate that cannot drive its own output within the target keeps
  the nearest free repeater within 50 um, the most overloaded gate first.
  Taps and the chains of other nets leave it, and the nets split off the
  gate's own net may take it. The patch plan lists the kept repeaters.
* A driver hands its loads only to a cell that carries more within the
  target than itself, so a spare xor2 never stands in for a repeater
  beside a drive-4 gate.
* A weak driver that hands every load to a tap buffer hands the idle cells
  of the old cones too.

On release 1.4's base ``eco_r1_n28`` then goes to spare_66_rep beside its
driver, ``eco_r1_n13`` chains through spare_76_buf, and _46947_/B1 moves
behind spare_49_buf, 151 um from rebuffer3370, which then drives only that
wire.

4 Result
========

The table gives the drill before and after the change, with the figures of
the ECO stage's own extraction. Release 1.3's drill base was built from
e248c08 with release 1.2's RTL in a build folder of its own and patched by
the same script and ECO stage.

======================== ================== ================== ================== ==================
Item                     1.4 base, before   1.4 base, after    1.3 base, before   1.3 base, after
======================== ================== ================== ================== ==================
Misses                   6 pins on 2 nets   none               none               none
Worst transition (ns)    1.34               0.68               0.65               0.62
Setup at ss (ns)         +0.216             +0.216             +0.179             +0.179
Hold at ff (ns)          +0.154             +0.154             +0.115             +0.115
Spares used              64                 62                 64                 64
Repeaters, xor2          14, 1              12, 0              11, 1              11, 1
Freed cells used         2                  4                  4                  4
Nets routed              141                141                145                145
======================== ================== ================== ================== ==================

After the change the worst transition is at spare_49_buf/A on ``net3370``.
The drill's ECO stage reports:

.. code-block:: text

   Patch build/drill_e2/patch/revision_1.tcl on build/drill_e2/tree/build/flow_compact/final.odb
   Freed cells:  _26232_ _46943_ _46945_ rebuffer2252
   Timing:       setup_ss 0.216 hold_ss 0.590 setup_ff 4.679 hold_ff 0.154 ns
   Limits:       0 slew, capacitance or fanout violations
   Nets routed:  141
   no misses: every slack, slew, capacitance and fanout limit met
   ECO NETS PASS

The patch uses 62 spares (12 repeaters, 9 buffers, 9 flops, 8 OAI, 6 NOR,
6 multiplexers, 5 NAND, 4 AOI and 3 inverters) and four freed cells.
``make OUTLINE=compact check-eco-patch`` derives revision 1's patch again
on release 1.2's rebuilt layout and finds it equal to eco/revision_1.tcl.

The table gives the run times on 4 threads.

=========================================== ==========
Step                                        Time
=========================================== ==========
``make drill-e2``, empty build folder       4 min
``make drill-e2``, patch and ECO stage      2.5 min
``make check-eco-patch``, base built        2.2 min
Release 1.2's compact layout (build)        1 min
=========================================== ==========

5 Not run
=========

No sign-off run was made of the patched layout, and the drill is judged by
the ECO stage's checks alone. Its worst pin keeps 0.07 ns to the limit at
the stage's extraction, less than the 0.2 ns that the flow's own repair
holds back for sign-off's extraction. The kept repeaters are chosen
greedily, so a later patch with more overloaded gates than repeaters in
one island can still miss.
