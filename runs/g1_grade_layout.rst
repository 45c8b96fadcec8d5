.. ===========================================================================
.. g1_grade_layout.rst    layouts of the 100 MHz grade
.. ===========================================================================

================================
G1 Layouts of the 100 MHz grade
================================

1 Runs
======

G1 lays out the grade's netlist (``make GRADE=100``, enables of
specification section 16.3) in release 1.0's outline with release 1.0's
floorplan, trunk and gates, four times, and signs off the last. Each layout
ran the whole flow at 4 threads in about 3.5 minutes. The first three were
judged by the flow's reports, the own trunk check on OpenROAD's extraction,
and sign-off runs that were stopped once a failure was seen or the layout
was replaced.

========  ==============================================  =========  ==========  ==========  ===============
Layout    Change                                          Setup, ss  Hold, ff    Insertion   Sign-off
                                                          (flow)     (flow)      (trunk)
========  ==============================================  =========  ==========  ==========  ===============
G1a       none (release 1.0's fine-gate leaves)           +0.013     +0.113      3.336       every group to
                                                                                             ir passed
G1b       a fine gate's registers in the fewest leaves    +0.059     +0.120      3.324       not run
G1c       G1b, and no routed tap above the balance's aim  +0.069     +0.120      3.326       clocks failed
G1d       G1c, fewest leaves only where they have room    +0.028     +0.113      3.388       see section 3
G1e       G1d, trunk cells sized for 0.30 ns of slew      +0.166     +0.122      3.339       slack, clocks,
                                                                                             electrical passed
G1f       G1e, trunk hubs 1,000 um apart                  +0.132     +0.125      3.527       not run
G1g       G1e, with release 1.4's pins of release 1.0's   +0.085     +0.116      3.206       run r16
          outline
========  ==============================================  =========  ==========  ==========  ===============

G1a to G1f let the pin placer place the pins on their planned sides, as
release 1.0's outline always had, so their pins stood elsewhere than
release 1.4's, and the LEF of the grade would not have fitted a chip top
built for release 1.0's outline. G1g takes every signal pin from release
1.4's layout of that outline (``flow/pins_base.tcl``), and its LEF check
passes against release 1.4's LEF. It is what the committed settings
build, and release run r16 signed it off. G1d was signed off whole
(section 3) before G1e was made, and G1e in release run r15.

2 Insertion
===========

Every enable launches at full insertion, so the grade keeps clk_smp
insertion to release 1.4's 3.32 ns, which the own trunk check holds
(``INSERTION_BOUND``). In G1a the latest pin was u_plan_a's SRAM clock at
3.336 ns. The routed balance had aimed every tap at 3.265 ns, set by
u_arbiter.fg_power_word, whose 32 registers the timing-driven placement
had spread over 166 um. The leaf split made four leaves of them, and the
gate drove 0.076 pF with 0.364 ns of slew, so gate and leaf took 0.93 ns
where release 1.4's took 0.80 ns:

.. code-block:: text

   4  0.076  0.364  0.510  12.658 ^ u_arbiter.fg_power_word.u_icg/GCLK (sdlclkp_4)
  15  0.035  0.090  0.354  13.012 ^ _00454__leaf39597/X (clkbuf_16)

G1b splits such a group into the fewest leaves (two of 16), and that tap
came to 3.094 ns. The aim fell to 3.236 ns, but sign-off's extraction reads
the latest taps 60 to 90 ps above the layout tool's, and the latest pin
was 3.324 ns. G1c let no tap end above the aim (the overshoot of 20 ps was
taken away): 3.326 ns, again at u_plan_a's SRAM clock pin. G1c also forced
the meter ring's 48 flops per gate into two full leaves, which sign-off's
clock slew check failed at 164 pins (176.5 ps at tt against 150 ps), so
G1d keeps the plain split wherever the fewest leaves would all be full.

G1d reads 3.388 ns, again at u_plan_a's SRAM clock pin, later than any
layout before it, so the two settings did not lower insertion once the
meter ring kept its split: the SRAM taps balance in steps of a 0.30 ns
delay cell, and where one ends just under the aim in the layout tool's
extraction, sign-off's reads it up to 0.15 ns above. The path to that pin in G1d shows why:

.. code-block:: text

  1  0.201  0.535  0.579  11.322 ^ clk_smp_free_hub4_1/X (clkbuf_8)
  2  0.153  0.408  0.709  12.031 ^ clk_smp_free_hub4_2/X (clkbuf_8)
  1  0.002  0.069  0.253  12.284 ^ _00459__delay9621/X (clkbuf_1)

The tree stage had sized both hubs down to clkbuf_8 within its 0.40 ns
slew limit on the layout tool's estimate, and sign-off's extraction read
0.535 ns. G1e sizes trunk cells for 0.30 ns, which kept more hubs at
clkbuf_16 (97 against 78) and brought the SRAM pin in, and the latest pin
became u_arbiter's pattern word (3.339 ns). That tap set the routed
balance's aim (3.269 ns in the layout tool): its gate stands among the
north-row SRAMs, and two clkbuf_16 hubs of 0.26 and 0.29 pF reach it.
Hubs 1,000 um apart (G1f) only added stages everywhere (3.527 ns).

The bound of 3.32 ns was missed by G1a to G1f, by 4 to 207 ps. G1g, laid
out with release 1.4's pins, reads 3.206 ns, with the latest pin again in
u_arbiter's pattern word: the fixed pins gave another placement, and its
pattern-word tap came earlier (the routed balance aimed at 3.181 ns where
G1e's aimed at 3.269 ns). The pins, not a setting, closed the bound, so
the margin of 114 ps rests on that placement, and sign-off's extraction
still reads the taps 60 to 150 ps above the layout tool's.

3 Sign-off of G1d
=================

``make GRADE=100 signoff``, started at commit 7ef5eb4, ran sign-off in
both modes on G1d, then the project's checks and the hand-off checks. The
own checks ran again with ``make -k`` after the trunk check had stopped
them (the signoff target now runs every check whatever fails).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 150 s
   PASS  clocks       22 of 22 items passed, 235 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  lvs          11 of 11 items passed, 837 s
   PASS  drc          3 of 3 items passed, 1428 s
   SIGNOFF PASS dwelltrack_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK trunk_report FAIL clk_smp=3.388/0.439,clk_fab=2.267/0.210,clk_cfg=2.926/0.241,gates=0.379,ports=0.139,fine=49
   CHECK gated_share PASS 95.3
   CHECK idle_ratio PASS 4.9
   CHECK gate_enables_func_ss_100C_1v60 PASS func/ss_100C_1v60=0.412
   CHECK scan_shift PASS 10/10
   CHECK reset_states_synth PASS 0/3250
   CHECK gate_mutants PASS 2/2
   CHECK handoff_sdc PASS 0.5ps
   CHECK readback_func_ss_100C_1v60 PASS

The worst setup path at ss is the recovery check of
``u_gate_control.tvalid_reg`` from the clk_smp reset synchronizer
(+0.143 ns); the worst data path runs from
``u_correlator.g_lane[0].u_tree_i.group_sum[0][0]`` to ``pair_sum[0][12]``
(+0.224 ns), an adder tree step. The worst hold path at ff runs between
two meter ring entries, ``g_ring[4].ring[45]`` to ``g_ring[3].ring[45]``
(+0.115 ns). Every gate enable passes at every corner of both modes. The
least is fg_search at +0.412 ns at ss, which the rule of section 16.3 left
as it was (3.2 ns at 12.5 ns) and the recovery downsized to its guard,
then g_track (+1.054 ns) and u_pattern's port gate (+1.349 ns). Each port
register stands within 0.139 ns of its clock's mean arrival
(``viol_flag`` +0.025 ns).

4 Power
=======

``make GRADE=100 power-report`` measured G1d against release 1.4 rebuilt
from ceeb2c6 (its final DEF equal to run R14's, 46.137 mW at full load).
The bound is energy per clk_smp cycle, and so per sample, at most 5 % over
release 1.4's: 60.56 mW at 100 MHz. G1c had measured 59.747 mW.

=====================  ===========  ===========  ===========  ==========
Group, full load (mW)  R14, 80 MHz  R14 x 1.25   G1d          Change
=====================  ===========  ===========  ===========  ==========
Sequential             18.789       23.486       24.153       +0.667
Combinational          18.401       23.001       24.346       +1.345
Clock                  8.947        11.184       11.194       +0.010
Standard cells         46.137       57.671       59.693       +2.022
Idle                   2.297        2.871        2.931        4.9 % of full
=====================  ===========  ===========  ===========  ==========

Full-load energy per cycle is 103.5 % of release 1.4's
(``CHECK power_compare PASS 103.5/4.9``). Against the budget of section
16.5, the clock ratio gives 57.671 mW as planned. The new registers and
their compares add about 0.04 mW in the sequencer, tracker and comparator
over the ratio. The rest, about 2.0 mW, is the faster mapping and the
setup repair of the datapath at 10 ns (correlator +1.20, front end +0.51,
meter +0.30 mW over the ratio), above the 1.3 mW that the placed area had
suggested. Nothing is duplicated. SRAM power is an estimate (0.660 mW at
full load).

5 Placed cells
==============

The grade places 39,055 cells against release 1.4's 36,273 (+2,782), about
the 38,000 of the plan. The count by cause is taken from the instance names
of the two final netlists.

==============================================  ========  ========  =======
Cause                                           R14       G1d       Change
==============================================  ========  ========  =======
Synthesis (27,913 cells at 12.5 ns, 31,311      21,198    24,235    +3,037
at 10 ns), as kept after repair
Logic rebuilt by the setup repair               150       594       +444
Setup repair buffers                            6,052     5,289     -763
Hold buffers                                    472       474       +2
Transition and capacitance repair               243       225       -18
Antenna diodes                                  554       650       +96
Registers and gates named from the RTL          6,532     6,535     +3
Port buffers, clock tree, SRAM pin buffers,     1,072     1,053     -19
scan output drivers
==============================================  ========  ========  =======

Most of the change is synthesis mapping for 10 ns (+3,398 synthesized
cells, 0.6 % more area), of which the repair then replaced some buffers.

6 Not done
==========

The grade's hand-off views are written and checked by ``make GRADE=100
signoff``, but the release run of release 1.5, its release bars and the
views' checksums in the release note are not made yet. Drill E2 on the
compact base is not worked in this run.
