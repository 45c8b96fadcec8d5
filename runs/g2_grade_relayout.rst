.. ===========================================================================
.. g2_grade_relayout.rst    layouts of the 100 MHz grade, release 1.6
.. ===========================================================================

===============================================
G2 Layouts of the 100 MHz grade, release 1.6
===============================================

1 Runs
======

Release 1.6 corrects the frame sync of the sequencer (specification,
section 5.3). Synthesis of the grade then gives 31,422 cells against
31,304, every cell of the layout moves, and G2 lays the new netlist out
three times in release 1.0's outline with release 1.4's pins. The three
layouts start from one placement, byte-equal in each, and each ran the
whole flow at 4 threads in 3 to 4 minutes. Each was judged at the tree
stage and after routing by the flow's reports, and on its final layout by
the own trunk check on sign-off's extraction (``make GRADE=100
check-trunk``) and by the power report. G2b and G2c were signed off whole.

The table gives the flow's setup and hold after the ECO stage, the aim of
the balance at the tree stage and on the routed layout, clk_smp insertion
in the layout tool (ECO stage, extracted with the rules of the ss
sign-off) and at sign-off's extraction, and full-load energy per sample
against release 1.4's. Times are in ns.

========  ===============================  ======  ======  =====  ======  ======  ==========  ======
Layout    Change                           Setup,  Hold,   Tree   Routed  Layout  Sign-off    Energy
                                           ss      ff      aim    aim     tool    extraction
========  ===============================  ======  ======  =====  ======  ======  ==========  ======
G2a       none (release 1.5's settings)    +0.049  +0.117  3.312  3.396   3.396   3.451       105.6 %
G2b       a trunk chain of its own for     +0.138  +0.133  3.138  3.157   3.159   3.231       107.7 %
          every fine gate
G2c       groups of clk_smp taps without   +0.148  +0.121  3.064  3.109   3.107   3.125       104.8 %
          hub cells, a tap more than
          400 um from its group's centre
          alone
========  ===============================  ======  ======  =====  ======  ======  ==========  ======

The latest clock pin of each domain in the two extractions is listed
below, with the gap by which sign-off's extraction reads it later, in ns.

========  =====================  =====================  =====================
Layout    clk_smp                clk_fab                clk_cfg
          tool, sign-off, gap    tool, sign-off, gap    tool, sign-off, gap
========  =====================  =====================  =====================
G2a       3.396  3.451  +0.055   2.196  2.274  +0.078   2.762  2.836  +0.074
G2b       3.159  3.231  +0.072   2.604  2.635  +0.031   2.781  2.885  +0.104
G2c       3.107  3.125  +0.018   2.213  2.277  +0.064   2.799  2.907  +0.108
========  =====================  =====================  =====================

clk_smp skew at sign-off's extraction is 0.406, 0.374 and 0.334 ns. G2c
is what the committed settings build.

2 Insertion
===========

In G2a the routed balance aimed at 3.396 ns, set by
u_arbiter.fg_pattern_word, and sign-off's extraction read 3.451 ns, 131
ps over the bound. The seven latest taps with no delay cell to give back
all stood behind hub cells of g_track: the arbiter's pattern and power
words, the tap buffers of the tracker's and comparator's gates of more
than 48 registers, and a flop tap on the pattern word's hub. The path to
the pattern word shows the cause (fan-out, slew and arrival at the output
in ns):

.. code-block:: text

   12  0.196  1.190  g_track_head8638 (clkbuf_16)
    2  0.383  1.723  g_track_hub64_1 (clkbuf_16)
    4  0.446  2.448  g_track_hub64_2 (clkbuf_16)
    2  0.194  3.033  u_arbiter.fg_pattern_word.u_icg (sdlclkp_4)
   24  0.138  3.392  _00455__leaf08786 (clkbuf_16)

The placement grouped the pattern word with the port gates of u_pattern
and u_log_a and a tap of two flops, 480 to 930 um from their centre, so
the hub drove 2.7 mm of trunk in 0.68 ns and the gate after it took 0.57
ns on its slow edge. The power word's hub drove two gates 71 um apart and
was the third trunk stage of a 1.74 mm path (3.282 ns). On the routed
trunk a stage took about 0.30 ns and 0.14 ns more for each mm of wire
that it drove, and a hub is a stage that a lone tap does not have: the
timing word, a lone gate 1.17 mm from the head, was reached at about 1.7
ns and carried three delay cells.

G2b gave every fine gate a chain of its own from its branch head. The aim
fell to 3.157 ns, set by the power word again (its head now drove 21
chains in 0.49 ns), and sign-off's extraction read 3.231 ns, so G2b
reached the aim. Its chains added 2.7 pF of clk_smp trunk capacitance at
tt (10.86 to 13.58 pF): 1.34 pF in g_track, and 0.76 pF in the free
branch and 0.60 pF in g_meter, whose gates had delay cells to spare.
Full-load energy per sample rose from 105.6 to 107.7 % of release 1.4's
(section 4). clk_fab changed too, because its flop taps were grouped
anew without its two port gates, and rose from 2.27 to 2.64 ns.

G2c keeps the groups of clk_smp and their shared chains, and drops the
hub cell: a group's chain stops one step short of its centre and its last
cell drives the taps, as a lone tap's chain does. A tap more than 400 um
from its group's centre takes a chain of its own. That splits the pattern
word's group and takes one free tap 663 um from its hub out of its group;
every other group had its taps within 360 um. The trunk has 148 cells
against 178 in G2a and 10.81 pF against 10.86 pF, the aim fell to 3.109
ns and sign-off's extraction read 3.125 ns. G2c is kept, since G2b's power
cannot pass.

The power word still sets G2c's aim, as the tap farthest from the gate
bank (3.102 ns with no delay cell), followed by the tap buffers of
fg_entry and fg_record (3.040 and 3.038 ns):

.. code-block:: text

   15  0.234  1.215  g_track_head8638 (clkbuf_16)
    1  0.214  1.651  g_track_hub90_1 (clkbuf_16)
    2  0.248  2.116  g_track_hub90_2 (clkbuf_16)
    2  0.273  2.695  u_arbiter.fg_power_word.u_icg (sdlclkp_4)
   24  0.149  3.099  _00454__leaf18803 (clkbuf_16)

Both changes apply to the grade alone. Both 80 MHz outlines were built
through the tree stage with each of them, and their placed and tree DEFs
equal those of the parent commit.

3 Sign-off
==========

``make GRADE=100 signoff`` ran on G2b (49 minutes) and on G2c (43
minutes), each with sign-off in both modes, the project's checks and the
hand-off checks. G2c ended as below.

.. code-block:: text

   LEF PINS PASS: outline and 211 pins equal to the reference
   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12)
   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        45 of 45 items passed, 432 s
   PASS  clocks       22 of 22 items passed, 584 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  lvs          11 of 11 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1905 s
   SIGNOFF FAIL dwelltrack_100 (not signed off): 28 passed; failed: design; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.125/0.334,clk_fab=2.277/0.270,clk_cfg=2.907/0.217,gates=0.373,ports=0.126,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.8
   CHECK gate_enables_func_ss_100C_1v60 PASS func/ss_100C_1v60=1.044
   CHECK gate_enables_func_ff_n40C_1v95 PASS func/ff_n40C_1v95=0.506
   CHECK scan_shift PASS 10/10
   CHECK reset_states_synth PASS 0/3250
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 0.5ps
   CHECK readback_func_ss_100C_1v60 PASS

The one failed item does not depend on the layout. Release 1.6 added the
bench run sync_take, the thirteenth in the design descriptions of the 80
MHz levels and of the grade, and the sign-off command takes at most 12. G2b ended alike: SIGNOFF
FAIL on the same item with 28 passed, and every project and hand-off
check passing (``CHECK trunk_report PASS clk_smp=3.231/0.374``).

G2c's worst setup path at ss runs from ``u_gate_control.tvalid_reg`` to
``u_front_end.product_q[0][9]`` (+0.316 ns), then come the correlator's
tree sums into the magnitudes (+0.350 ns). The recovery check of
``tvalid_reg`` from the clk_smp reset synchronizer keeps +0.426 ns. The
worst hold path at ff runs from ``u_reset.fab_running`` to
``u_record_stream.next_valid`` (+0.113 ns). Every gate enable passes at
every corner of both modes, the least at ss being g_track's (+1.044 ns)
and fg_fill's (+2.060 ns). Each port register stands within 0.126 ns of
its clock's mean arrival (``viol_flag`` -0.023 ns), clock slew at tt is
at most 144 ps and static IR drop 0.37 %.

The sign-off figures of both layouts are compared below with release
1.5's layout of the grade (G1g, run r16).

==========================  ============  ============  ============
Figure                      G1g (r16)     G2b           G2c
==========================  ============  ============  ============
Setup at ss (ns)            +0.219        +0.302        +0.316
Hold at ff (ns)             +0.107        +0.107        +0.113
clk_smp insertion, skew     3.206, 0.433  3.231, 0.374  3.125, 0.334
clk_fab insertion, skew     2.364, 0.253  2.635, 0.215  2.277, 0.270
clk_cfg insertion, skew     2.887, 0.242  2.885, 0.245  2.907, 0.217
Placed cells                38,739        40,635        39,333
Cell area (um2)             433,645       442,670       437,060
==========================  ============  ============  ============

4 Power
=======

``make GRADE=100 power-report`` measured each layout against release 1.4
rebuilt from ceeb2c6 (46.137 mW at 80 MHz). The bound is energy per
clk_smp cycle at most 5 % over release 1.4's, 60.56 mW at 100 MHz. G2a
was measured in a build of its own commit with the same script. The
groups at full load are given below in mW.

=====================  ===========  ===========  ===========  ===========  ===========
Group, full load       R14, 80 MHz  G1g (r16)    G2a          G2b          G2c
=====================  ===========  ===========  ===========  ===========  ===========
Sequential             18.789       24.124       24.128       24.136       24.114
Combinational          18.401       24.266       24.734       24.942       24.318
Clock                  8.947        11.457       12.041       13.036       12.014
Standard cells         46.137       59.848       60.903       62.114       60.446
Idle                   2.297        2.918        2.921        3.229        2.875
Energy per sample      100 %        103.8 %      105.6 %      107.7 %      104.8 %
=====================  ===========  ===========  ===========  ===========  ===========

The new netlist missed the bound already with release 1.5's settings (G2a):
against G1g its clock drew 0.58 mW more and its logic 0.47 mW more. G2b's
chains added 1.0 mW of clock power. G2c's clock draws 0.03 mW less than
G2a's, and G2c passes (``CHECK power_compare PASS 104.8/4.8``) with 0.11
mW in hand. Of its 0.46 mW below G2a, 0.42 mW is combinational power that
the repair after routing left lower, not the trunk. Idle is 4.8 % of full
load. SRAM power is an estimate (0.660 mW at full load).

5 Not done
==========

* Since release 1.6's run sync_take, the grade's design description
  lists 13 bench runs, as does that of the 80 MHz levels, and the design
  check allows 12. The bench lies outside this run and was left as it is,
  so the grade is not signed off until that is settled.
* The README, the grade's figures in specification section 16.5, the
  layout pictures and the release note still give release 1.5's layout
  (G1g). No release run was made.
* clk_cfg reads 2.907 ns at sign-off's extraction, 93 ps under its limit.
  Neither change touches clk_cfg, whose figure moved from 2.836 ns (G2a)
  with the routing.
* The power margin of 0.11 mW rests partly on the repair's combinational
  power, which moved by 0.6 mW between layouts of the same netlist.
