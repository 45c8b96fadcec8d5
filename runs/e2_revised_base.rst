.. ===========================================================================
.. e2_revised_base.rst    drill E2, revision 1 on the revised spare base
.. ===========================================================================

=================================================
E2 Revision 1 patched onto the revised spare base
=================================================

1 Question
==========

Run E1 found that release 1.2's spare base could not carry metal revision 1
within the transition limit in six attempts, and named the cause: no strong
buffer, and islands spread over the free core without regard to where
control logic sits (specification, section 14.7). Drill E2 asks whether the
base revised from that cause carries the same change. ``make drill-e2``
copies this checkout's flow into build/drill_e2/tree with the RTL of
release 1.2 (commit 43e5695, revision 0), lays it out in the compact outline
with the revised base, derives revision 1's patch with scripts/eco_patch.py
from this RTL's netlist, and applies it with the ECO stage, which must leave
no miss: every slack, slew, capacitance and fanout limit met at ss and ff
from its own extraction, met4, via3, met5 and via4 unchanged, and only the
patch's nets and no cell beyond the spares changed.

2 Tries
=======

The table gives each try in order. The first base is that of run c7's
first sign-off (24 islands with one repeater each). The script of attempt
6 had no use for the repeaters, attempt 7 takes them first.

================================== ============== ================== ======== =============
Base and script                    Spares used    Over 0.75 ns       Setup ss Hold ff
================================== ============== ================== ======== =============
First revision, attempt 6 script   62, 0 rep      40 pins, worst     +0.451   +0.065
                                                  1.45 ns
First revision, attempt 7 script   66, 8 rep      6 pins on 2 nets,  +0.434   +0.091
                                                  worst 1.36 ns
Second revision, attempt 7 script  17 rep of 36   7 pins on 1 net,   +0.179   +0.115
                                                  worst 1.87 ns
Second revision, buffers first and 64, 11 rep     none               +0.179   +0.115
a repeater beside an overloaded
driver
================================== ============== ================== ======== =============

With the first revision the patch took 8 of the 24 repeaters, all those of
the islands around the register port (39, 49, 50, 58, 66, 74 and 75), and
two nets between the new register-port flops stayed over the limit
(``eco_r1_n28`` and ``eco_r1_n14``, 559 and 532 um, "no chain of free
repeaters found"). The six new register-port flops land in six islands,
because an island holds one flop, so the load and select nets between them
span up to 560 um.

The second revision gives an island one repeater for each 64 control
registers nearest to it, up to four (specification, section 14.7): 36
repeaters in the same 24 islands, four of them in each of islands 49, 50
and 58, where the register port sits. The attempt 7 script then took all
four of island 58 and most of the others for short duties first, and one
net of six loads over 1,004 um (``eco_r1_n33``, driven by an a21oi_4) found
no chain, because its driver could not carry its other loads and a first
hop. Two changes of the script followed, both only where the base has
repeater spares, so that release 1.2's patch derives unchanged (make
check-eco-patch): plain buffers come before repeaters, and a driver whose
net finds no chain hands all its loads to a repeater within 50 um, whose
net is then split in turn.

3 Result
========

The last try meets every limit:

.. code-block:: text

   Patch build/drill_e2/patch/revision_1.tcl on build/drill_e2/tree/build/flow_compact/final.odb
   Freed cells:  _26232_ _46943_ _46945_ rebuffer2252
   Timing:       setup_ss 0.179 hold_ss 0.432 setup_ff 4.851 hold_ff 0.115 ns
   Limits:       0 slew, capacitance or fanout violations
   Nets routed:  145
   no misses: every slack, slew, capacitance and fanout limit met
   ok   components equal
   ok   145 nets differ, 145 routed by the patch
   ECO NETS PASS

The patch uses 64 spares (11 repeaters, 11 buffers, 9 flops, 9 OAI, 6
multiplexers, 5 inverters, 5 NAND, 4 AOI, 3 NOR and 1 XOR) and four freed
cells of the old cones. Against attempt 7 on release 1.2's base (69 spares
and four freed cells, 0 pins over, setup +0.416 ns, hold +0.081 ns) it
needs fewer spares. Its setup slack is lower (+0.179 ns), because the
register-port logic still spans several islands.

4 Not run
=========

No sign-off run, GDS, mask comparison or simulation was made of the
drill's patched layout; the drill is judged by the ECO stage's checks
alone. The base of the drill lays out
revision 0, so its layout is not a deliverable.
