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
fanout violation. The first six attempts failed that check. Attempt 7 passes
it, and its patched layout was signed off in release run r12 (section 5).

2 What the change needs
=======================

All seven attempts find the same change. Of the 6,366 registers of the new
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
7 As 6, with nets estimated from the        34     30      +0.416 +0.081 0
  Liberty tables: a weak driver's loads
  behind a buffer, drive-4 inverting
  spares as inverters and as repeaters in
  pairs, freed cells as spares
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
transition limit, the worst at 0.97 ns. It was the committed patch until
attempt 7. Five variants after it were tried and not
kept: per-spare wire lengths for the repeaters, spare mux2s as buffers,
the weakest drivers served first, gates drawn towards weak drivers, and
buffers kept for the weak drivers before any gate is placed. They left 38
to 52 pins over the limit, with the worst at 1.12 to 1.52 ns,
because the buffers and gates of the four islands around the comparator
and the flag register are all taken by the patch.

Attempt 7 judges every net that the patch changes by an estimate of its
transition, from the ss tables of its driver and the load of its pins and
wire. The wire is taken at 0.20 fF/um, the top of what the stage's
extraction gave on attempt 6's nets, along the base route for a net that
only gains pins and along the spanning tree of the pins for the others. The
estimate must stay at 0.65 ns or less. On attempt 6's patch it gave 0.75 to
1.04 ns for the seven nets that the stage measured at 0.75 to 0.97 ns.

A tap is taken only where its net stays within the estimate. Far loads are
grouped by 150 um, and each group gets a buffer near a driver. A driver that
carries less than 60 fF within the target, such as the comparator and flag
flops or a single-drive gate, may also hand its own loads to that buffer, so
that it sees only the buffer's input. Six loads moved this way: three of
``u_comparator.timing_viol``, two of ``viol_flag``'s output and ``_27834_``
of the and2_1 that drives ``_02070_``. An inverter of the cone may take a
nor2_4, a21oi_4 or o21ai_4 with its other inputs tied, and six of the twelve
do. A net still over the estimate, or with a load more than 350 um away,
gets a chain of free repeaters with an even number of inverting ones. Ten
chains of 17 cells were built, six of them inverting pairs.

Nine cells of the old ``viol_flag`` cone feed only its moved D pin. The
freed inverters ``_26232_`` and ``_46943_`` now invert ``power_viol`` and
``illum_viol`` beside their flops, and ``_46945_`` (or3_2) and
``rebuffer7405`` serve as buffers, with unused inputs joined to the used
one. Each keeps its output on its old net, so that the idle cells behind it
stay driven. The stage takes such a cell only if each of its pins is
rewired or kept and its old output reaches no register, macro or port. The
case tests/cases/eco/freed_live.tcl takes ``_27834_``, which still feeds
registers, and the stage stops with ``freed cell _27834_ still drives
u_register_port.image_loop_fields\[14\]$_DFFE_PP_/D``. The patch check of
the script simulates the whole patched netlist pin by pin and compares it
with the new netlist at the changed and new registers and with the base at
every other register that the patch reaches. It passes, so the moved loads
keep their function.

The patch uses 69 spares (32 gates, 9 flops, 11 buffers and 17 repeaters)
and four freed cells, two as gates and two as buffers. The stage reports:

::

    Freed cells:  _26232_ _46943_ _46945_ rebuffer7405
    Timing:       setup_ss 0.416 hold_ss 0.347 setup_ff 4.645 hold_ff 0.081 ns
    Limits:       0 slew, capacitance or fanout violations
    no misses: every slack, slew, capacitance and fanout limit met

The worst transition on the changed nets is 0.66 ns, at ``spare_66_buf/A``
on ``_02070_``. ``make revision-1`` then passed its mask comparison (mcon,
met1, via, met2, via2 and met3 differ, all metal-only) and found the LEF
abstract equal to release 1.2's compact hand-off LEF. Two earlier runs of
this attempt's stage failed. In the first, the router put two antenna diodes
on the 317 um scan link to ``spare_21_dff`` (``net8037``), which the
comparison of cells refused, so long patch wires are split at 350 um again.
In the second, 5 pins on 2 nets stayed over the limit (worst 1.02 ns)
because a weak driver's buffer was chosen for the driver's fit alone. The
buffer is now the one that overloads either net least. The table compares
attempts 6 and 7.

=========================== ============ ============
Figure                      Attempt 6    Attempt 7
=========================== ============ ============
Pins over 0.75 ns           42           0
Nets over 0.75 ns           7            0
Worst transition (ns)       0.97         0.66
Setup at ss (ns)            +0.416       +0.416
Hold at ff (ns)             +0.081       +0.081
Spares used                 62           69, and 4 freed cells
=========================== ============ ============

The derivation takes the spares and their functions from the base DEF's
spare_NN_FUNCTION cells, so that an island may lack one. A spare of the
function ``rep`` (buf_8), where the base has it, is the first choice for a
far buffer, a weak driver's loads and a repeater. Release 1.2's base has
none, so no rep enters its patch. A copy of the base with a rep added in
eight islands near the control registers was derived as a check. The patch
took all eight as buffers, and one net stayed estimated over 0.65 ns
instead of six.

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

5 Sign-off and checks of attempt 7
==================================

Release run r12 (run record R12 Release 1.3) built the patched layout of attempt
7 from a clean checkout and signed it off with its own configuration
(signoff/dwelltrack_revision_1.toml): SIGNOFF PASS, 30 passed, in both
modes. Its frozen check found the base layers, met4, via3, met5 and via4,
the pins and the outline equal to release 1.2's compact layout, with 152
nets rerouted and no cell added, moved or removed. Sign-off's timing gave
setup +0.482 ns at ss, hold +0.055 ns at ff (release 1.2's own figures)
and scan shift setup +16.56 ns, and the electrical check met the
transition limit, where the ECO stage's worst was 0.66 ns. The equiv check
proves the patched netlist equal to the new RTL's synthesis at every
compare point, so the changed points do not rest on random cycles; the
rtl check leaves about 860 arithmetic points on random cycles, as for every
layout, none of them a changed point.

The project's checks of the patched layout passed: the masks run on the
patched netlist from an unknown and a random start, the scan shift through
all ten chains with the nine stitched spare flops (chains 6 and 9 hold 737
and 249 flops), the used-spare check (every output loaded, every input
driven, the 633 unused spares tied and open), the trunk report (clk_smp
3.232 and 0.363 ns, clk_cfg 2.678 and 0.365 ns with the spare flops on
their leaves), the mask comparison (mcon to met3 only), the abstract equal
to release 1.2's LEF byte for byte, and the hand-off constraints (within
2.9 ps) and read-back of its views. The scan check first failed on attempt
7, because its chain tracing did not follow the xor2 repeater with a tied
input that the patch puts behind ``viol_flag``; the tracing now treats a
gate whose other inputs are on tie cells as a buffer or an inverter.

6 Not run
=========

The spare distance of the spares left free after attempt 7 was not
measured; 36 of the used spares were the last free one of their function
within 150 um of some cells.
