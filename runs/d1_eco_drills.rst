.. ===========================================================================
.. d1_eco_drills.rst    drills of the metal-only ECO stage
.. ===========================================================================

===============================
D1 Drills of the metal-only ECO
===============================

1 Question
==========

Release 1.2's compact layout carries spare cells so that a fix can be made
in metal alone (specification, section 14). The two drills below ran the
ECO stage (``make OUTLINE=compact drill-a``, ``drill-b``) on copies of the
routed layout of run c6 (final DEF 7fb276b9...) with function-preserving
patches, so that the patched netlist must still match the released RTL.
Each was then signed off in a folder of its own (``make OUTLINE=compact
drill-signoff-a``, ``drill-signoff-b``), with a frozen table that holds the
base layers, met4, via3, met5, via4, the pins, the pin order and the
outline of the base layout. The drills are not released.

2 Patches
=========

Drill d1 (patch ``eco/drill_a.tcl``) rebuilds ``_34723_``, the xnor2 that
forms bit 4 of the correlation product of history word 76 in the
correlator, as the nearest spare xor2 (``spare_70_xor2``, 25.9 um away)
followed by the nearest spare inverter (``spare_70_inv``, 19.3 um away).
The original gate stays in place with its output unloaded, and its loads
(a nor2 and an xor2 of the adder tree) move to the spare inverter.

Drill d2 (patch ``eco/drill_b.tcl``) copies bit 11 of the tracker's pattern
bank (``u_tracker.pattern[11]``, an sdfxtp_4) into the nearest spare flop
(``spare_53_dff``, 110.5 um away). The copy takes its D from the register's
D net and its clock from the nearest leaf under the same regional gate of
drive 8 or more (``clknet_leaf_2_g_track_tap45_19726``, a clkbuf_16 leaf
with a sink 39.2 um from the spare), and it drives the half of the
register's functional loads that lies most towards it. The scan path stays
on the register.

3 Results
=========

The table gives both drills against the base layout of run c6. Slacks and
figures come from the sign-off command, except the ECO stage's own times.

=================================== ============== ============== ==============
Item                                Base (c6)      d1 (gate)      d2 (flop)
=================================== ============== ============== ==============
Nets routed by the patch                           6              5
Held-layer wires changed                           none           none
Cells added, removed, moved                        0, 0, 0        0, 0, 0
Masks that differ from the base                    mcon, met1,    mcon, met1,
                                                   via, met2      via, met2,
                                                                  via2, met3
LEF abstract                                       equal          equal
Setup, func, ss (ns)                +0.4816        +0.4816        +0.4814
Hold, func, ff (ns)                 +0.0549        +0.0549        +0.0549
Setup, shift, ss (ns)               +16.554        +16.554        +16.554
clk_smp skew at ss (ns)             0.320          0.320          0.332
Power (mW)                          94.744         94.747         94.751
IR drop (%)                         0.380          0.380          0.380
ECO stage, wall time (s)                           4.9            4.9
Mask comparison, 4 threads (min)                   2.1            1.7
Sign-off command (min)              20             17             22
=================================== ============== ============== ==============

Both drills ended in SIGNOFF PASS, the frozen check finding no change on
the held and base layers:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 202 s
           pass base_layers: 0 changes
           pass layer/met4: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
   SIGNOFF PASS dwelltrack_drill_a: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 876 s
   SIGNOFF PASS dwelltrack_drill_b: 30 passed; not applicable: rebuilt, levels, faults, record

The mask comparison of d1 read as below (d2 added via2 and met3):

.. code-block:: text

   mcon            67/44  shapes         0.6647 um2       23  allowed
   met1            68/20  shapes        11.0945 um2      162  allowed
   via             68/44  shapes         0.4725 um2       21  allowed
   met2            69/20  shapes         8.2068 um2       33  allowed
   GDS LAYERS PASS: 4 layers differ, all metal-only

In d2 the copy is a cloned register, which sign-off's comparison with the
RTL paired with ``u_tracker.pattern[11]`` (19,557 compare points against
19,550 in the base). The leaf gained one sink and 11.6 ps of clk_smp skew.
The ECO stage's patched layouts repeat exactly: d1 run twice at 8 threads
gave the same DEF and netlist (SHA-256 30895ec6... and 98b9e0ec...).

4 How the stage came to be
==========================

The router keeps the wires of untouched nets and adds a branch to a net
that gains a pin, so a patch on the routed database reroutes only its own
nets. Three trials on a first drill A, which rebuilt ``_34637_``, decided
how new wires are kept off met4 and met5:

* A lower top routing layer (met3) for the whole route made the router
  route anew every net that had wire above it, 3,145 nets, so the range
  stays met1 to met5.
* With no capacity on met4 and met5 in global routing, the branch of the
  gate's input net ``net5898``, which already had met4 wire, still took a
  met4 segment 62 um long. Binding that net to met1 to met3 made the router
  route all of it anew, without its met4 wires.
* Routing obstructions on met4 and met5 over the patch made the router
  move a clock net's met4 wires aside.

The stage therefore binds every changed net without held wires to met1 to
met3, lets a net with held wires keep them and take its branch in place,
compares the held layers of every net before and after, and fails on any
change; drill A then took a gate whose nets run below met4. A spare flop's
clock leaf of drive 4 would have reached 0.43 ns of clock slew, so the stage
takes leaves of drive 8 or more only. The comparison of nets and cells
(scripts/eco_nets.py) was seen to fail on a neighbour's rerouted wire and on
a moved cell (tests/cases/eco), and the mask comparison on a moved cell and
a changed met4 wire (tests/cases/gds, in CI).

5 Not covered
=============

No patch lost a pin on a net with held wires, which the stage refuses.
Neither drill stitched its spare flop into a scan chain, and d2's copy
stays off the chains. The drills were signed off on the layout of run c6,
which the release run rebuilt unchanged; they were not run again in the
release's clean checkout.
