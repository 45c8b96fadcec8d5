.. ===========================================================================
.. r28_release.rst    layouts and release runs of the dwell tracker, 1.10
.. ===========================================================================

====================
R28 Release 1.10
====================

1 Layouts of release 1.10's RTL
===============================

Release 1.10's RTL counts the plan distance of the handed-start check up
to 196 cycles, in an 8-bit saturating sum in place of a 24-bit one, and
takes a monitored slot whose take a sync moved to 1 to 31 cycles before its
read there, with its record, behind a flag that the first take on time
after the start sets. Each layout below ran a level from synthesis to the
final DEF at 4 threads a stage and was read in a sign-off run of the slack,
electrical and clock checks alone (the grade's step 3 and 4 of the slack
check alone). The table gives sign-off's setup slack at ss.

==== ============================================ ============== ============== ================ ==============
Step Change                                       1.0 outline    Compact        Grade            Derivative
==== ============================================ ============== ============== ================ ==============
1    release 1.9's flow                           +0.339         placement      -0.068,          +0.354
                                                                 stopped        slew fail
2    halo move over every row (compact)           (unchanged)    +0.162, spare  (unchanged)      (unchanged)
                                                                 check fail
3    grade: lead of each credited origin          (unchanged)    (unchanged)    -0.072           (unchanged)
4    grade: count into the compares in every      (unchanged)    (unchanged)    -0.075           (unchanged)
     cycle, step 3 taken back
5    halo move after every repair                 (unchanged)    +0.349         (unchanged)      (unchanged)
6    grade: 0.25 ns setup margin before routing   (unchanged)    (unchanged)    +0.028, slew     (unchanged)
                                                                                fail
7    grade: 280 um leaf bound in the tree stage   (unchanged)    (unchanged)    recovery         (unchanged)
                                                                                stopped
8    grade: step 7 taken back, leaves over        (unchanged)    (unchanged)    +0.027, 105.8 %  (unchanged)
     280 um split in the ECO stage                                              power
9    grade: step 4 taken back                     (unchanged)    (unchanged)    recovery stopped             (unchanged)
==== ============================================ ============== ============== ================ ==============

Step 1. The grade missed 10 ns at four endpoints, ``lead[18]`` to
``lead[23]``, from ``sync_reg``: the sync event fans out into the masked
count, the window compare, the select of the credited origin and the add
of the lead follow in series, and the path holds about 40 cells. Its
clock slew at tt read 151.25 ps at four pins of a meter ring leaf, over
150 ps. The compact placement stopped in its move of logic cells out of the
SRAM halos and blocked pockets: the legalizer had put a repair inverter
into the north-west pocket, whose rows end at the pocket's sides, and the
move searched only past the fence's side in one row segment at the cell's
height.

Step 2. The move takes the nearest free site outside every fence in any
row (174.1 um here, to the row below the pocket). The compact layout then
met the slack and clock checks, and the spare check of the final layout
failed on one inverter that the tree stage's repair had legalized into the
same pocket.

Steps 3 and 4 rebuilt the grade's sequencer logic without a change of
function. Forming the lead of each origin that a sync can give beside the
compares moved the worst path to the ``back_bias`` registers (15 endpoints,
-0.072 ns from ``count[6]``). Taking the count into the compares in every
cycle raised the flow's own timing before recovery from -0.364 to
-0.297 ns, but sign-off read -0.075 ns at two endpoints from
``back_bias[3][7]`` to ``lead[23]``.

Step 5. The move of step 2 is a procedure of the settings, run after every
repair's legalization in the placement, tree, routing, recovery and ECO
stages. It moved the tree stage's inverter by 70.7 um, and the compact
layout met every check read, the spare check included.

Step 6. The grade's paths read up to 0.3 ns slower in the routed
extraction than in the estimates of placement and global routing, and the
routed repair changed six cells on them. With 0.25 ns of setup margin in
the repairs before detailed routing, the flow's own timing before recovery
rose to -0.191 ns and sign-off read +0.028 ns. The clock slew at tt then
read 151.48 ps at the 24 registers of a meter ring leaf over 297 um.

Step 7 bounded the grade's fine-gate leaves to 280 um in the tree stage,
as in the compact outline. Ten ring entries took tap buffers and builder
leaves, the clk_smp balance moved, and the recovery stopped at -0.752 ns in
the flow's own timing, with the routed estimate putting ``lead`` at
-0.615 ns and the reset's recovery path at -0.274 ns.

Step 8 took step 7 back and splits, in the ECO stage, each fine-gate leaf
whose registers span more than 280 um in two, the second half behind a new
leaf cell at its centre. Six ring leaves of 16 to 24 registers over 286 to
303 um were split. Sign-off read +0.027 ns with the clock, slew and
capacitance checks passing, but the power report read 61.017 mW at 10 ns,
105.8 % of release 1.4's energy per sample, over 105 %.

Step 9 took step 4 back, so that the grade's RTL is again that of every
level. The recovery stage then worsened setup from -0.215 to -0.245 ns and stopped, and so did it with a recovery margin of 0.15 ns; a count masked by the registered sync alone read -0.507 ns in the flow's own timing. Step 8's RTL was taken again (58e0c1f), and the grade's miss of its power bound stays open.

2 Runs
======

r28 (release 1.0's outline, c190392), r28d (compact, 093e799) and r30
(derivative, 7bcca58) ended in SIGNOFF PASS, under the release bars too,
with every project and hand-off check passing; their final DEFs rebuilt
at 58e0c1f are byte-equal. Full-load power reads 80.7 %, 82.9 % and
102.7 % of their baselines, idle 5.5 %, 4.7 % and 6.8 %. Two sign-off
runs (r28's first and r30's first) were stopped by the kernel for memory
while three ran side by side with layouts, and were run again whole. The
grade's run r29r did not finish: its last sign-off stopped in the hand-off
views on a parasitics file that a second run in the same tree was writing.

