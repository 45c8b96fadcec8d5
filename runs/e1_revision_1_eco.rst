.. ===========================================================================
.. e1_revision_1_eco.rst    metal revision 1 as a metal-only ECO
.. ===========================================================================

=========================================
E1 Metal revision 1 as a metal-only ECO
=========================================

1 Question
==========

Metal revision 1 (specification, section 15) must reach the compact chips
as a metal-only ECO of release 1.2's compact layout. The base is rebuilt
from commit 43e5695 with its own RTL (``make revision-1``), and its final
DEF equals run c6's (7fb276b9...). The patch is derived by
scripts/eco_patch.py from the netlist of the new RTL and committed as
eco/revision_1.tcl. Each run below derives the patch again, compares it with
the committed one, and applies it with the ECO stage (flow/eco_metal.tcl),
which refuses a patch that leaves a negative slack or a slew, capacitance or
fanout violation. None of the six attempts passed that check, so no
sign-off run was made of the patched layout, and the compact outline has no
release 1.3.

2 What the change needs
=======================

All six attempts find the same change. Of the 6,366 registers of the new
netlist, 6,357 pair with the base by name. Five data pins changed:
``viol_flag``'s D and the D of ``cfg_rdata`` bits 0, 24, 25 and 26 in the
register port. Nine registers are new: ``loop_fields[22:20]`` and
``image_loop_fields[22:20]`` in the register port, and
``viol_mask[2:0]`` in the tracker. Of the unchanged data pins, 5,874 were
proved equal over every input or by decision diagrams and 1,112 rest on
6,144 random words, which the equivalence check of sign-off would have to
settle. The changed cones are cut at 49 nets of the base, 40 of them proved
equal (31 over every input, 9 by decision diagrams).

3 Attempts
==========

The table gives each attempt and the ECO stage's result. Every attempt
routed without router violations and left met4, via3, met5 and via4 equal
to the base, once every other net was frozen during routing (flow/eco_metal.tcl,
two passes).

=========================================== ====== ======= ====== ====== ==========
Attempt                                     Gates  Buffers Setup  Hold   Slew, cap
                                                           ss     ff     violations
=========================================== ====== ======= ====== ====== ==========
1 Cones mapped gate by gate                 67     0       +0.416 +0.083 209
2 Old net joined with a leaf, strong taps,  42     (1)     +0.416 +0.081 90
  flops within reach of a leaf of drive 8
3 As 2, no held net as a tap, gates placed  44     18      +0.416 +0.085 109
  in order beside their inputs
4 As 3, with chains of spare buffers on     44     23      +0.416 +0.082 100
  wires over 300 um (hops up to 350 um)
5 As 4, spare xor2s as buffers too (other   44     30      +0.416 +0.082 80
  input on the low tie, hops up to 200 um)
6 As 5, base nets matched across           34     19      +0.416 +0.081 42
  redundant sources, gates beside the
  registers they drive, taps within the
  driver's reach in all
=========================================== ====== ======= ====== ====== ==========

Each attempt also uses nine spare flops. (1) The buffer count of attempt 2
was not kept. Setup and hold are the ECO stage's
figures at ss and ff from its own extraction (release 1.2: +0.482 and +0.055
in sign-off). Attempt 1 mapped each gate of the new netlist onto the spare
functions. Its longest wires came from weak single-drive gates of the base
(up to 4.9 ns of transition at ``_26820_``). Attempt 2 joined four of the
changed pins as their old net and a leaf (for ``cfg_rdata[24]``, the old D
or the loop read select and ``loop_fields[20]``), rebuilt a cut net whose
every copy has a weak driver from spares, and gave far loads a spare buffer.
Attempt 3 kept held nets off the taps, since a net with met4 wire that
gains a pin was rerouted (``net1708``), and placed each gate beside its
inputs. Attempt 4 adds chains of free spare buffers on every wire of the
patch longer than 300 um, found as the shortest path over free buffers with
no hop above 350 um (a buf_2 stays within 0.75 ns over about 400 um of met3
by the figures of section 14.2). It found chains for four wires only,
because no chain of free buffers reaches the register-port corner once its
buffers are used. Attempt 5 also takes the spare xor2s, which no gate of
the patch needs, as buffers (the other input stays on the island's low
tie). An xor2_4 stays within the limit over about 200 um only, by the same
table. It found chains for four wires and brought the violations to 80 (78 of
transition, 2 of capacitance).

An independent review of attempt 2's patch then showed that the base
already carries the image-load select (``net3858``), which the script had
rejected because the two cones read different sets of sources, one of them
redundantly; that cells stood far from the registers they feed; and that a
base driver took several far loads at once. Attempt 6 matches nets whose
sources differ by up to four when decision diagrams prove them equal, puts
each gate that drives a register beside it, and lets a tap carry new wire up
to its driver's reach in all, buffering the rest. The patch falls to 34
gates, 19 buffers and 9 flops (62 spares), and 7 nets keep 42 pins over the
transition limit, the worst at 0.97 ns. It is the committed patch, and its
figures are the best reached. Five variants after it were tried and not
kept: per-spare wire lengths for the repeaters, spare mux2s as buffers,
the weakest drivers served first, gates drawn towards weak drivers, and
buffers kept for the weak drivers before any gate is placed. They left 38
to 52 pins over the limit, with the worst at 1.12 to 1.52 ns,
because the buffers and gates of the four islands around the comparator
and the flag register are all taken by the patch.

4 Cause
=======

The change sits in the register-port corner, which holds 13 of the 78
islands (specification, section 14.3). Attempt 3 needed 44 gates, 18
buffers and 6 of its 9 flops there, while the tracker's load enable, the
comparator's violation bits and the viol_mask flops stand about 1,000 um
further west. Once the corner's islands are used, the nearest
free spares of a function stand 150 to 540 um from their place, and the
drive-2 spares and buffers (buf_2, inv_2, nand2_2, mux2_2) give 1.0 to 1.7 ns
of transition over wires of 500 to 1,270 um against the 0.75 ns limit. The
report of attempt 6 lists these nets (worst pin of each):

::

    max slew
    Pin                                    Limit    Slew   Slack
    spare_49_xor2/A                         0.75    0.97   -0.22 (VIOLATED)
    (u_comparator.timing_viol, u_comparator.illum_viol, rebuffer2226,
     _27833_, u_gate_control.viol_flag, spare_66_oai21, spare_74_buf:
     0.75 to 0.97 ns at 42 pins)

Three of the seven are flops of the comparator and the flag (sdfxtp_1 and
sdfrtp_1) whose only copy is their Q net, with loads already on it. The
nearest islands stand about 100 um away, and with those loads the wire to
them takes the nets over the limit in this attempt.

Of the 71 spares that attempt 3 uses (83 in attempt 5), 44 were the last free spare of their
function within 150 um of some cell, so the spare distance of section 14.1
would no longer hold for later fixes.

5 Not run
=========

No sign-off run, hand-off views, LEF comparison, mask comparison or
zero-delay simulation of the patched netlist was made, because the ECO
stage refused every patch. The compact outline's metal-only delivery of
revision 1 stays open with the figures of attempt 6. A fix of the cause
needs either more spares in the register-port corner, which changes the
base layers and so the masks, or a spare mix with stronger buffers, and
both are outside a metal-only change of release 1.2.
