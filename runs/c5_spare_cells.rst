.. ===========================================================================
.. c5_spare_cells.rst    trial layouts of the compact outline with spares
.. ===========================================================================

=====================================
C5 Trials of the spare-cell islands
=====================================

1 Question
==========

Release 1.2 adds islands of spare cells to the compact outline
(specification, section 14) without moving its outline, pins or grid. The
trials below chose how the islands are planned and what they hold, and
judged the layout against trial c4 of release 1.1 at placement, global
routing and the router stage. Every trial ran the whole compact flow in
about 45 seconds on 8 threads. Trial c6 was then signed off with ``make
signoff OUTLINE=compact`` in the working checkout.

2 Planning the islands
======================

The first plans covered the cells of the global placement, each cell a
point to be reached. They needed 82 to 95 islands, since greedy cover
is uneven, and missed cells that arrive later: the repeaters that the
routing stage puts at SRAM pins in the west pocket (up to 297 um from a
spare), clock tap buffers at the band's corners and rebuffers in parts of
the band that were empty at placement (up to 157 um). The planner then
covered the free area of the core instead (the core less the halos and the
blockages, the clock channel kept), which does not depend on the placement.
Seeding the greedy cover from a diamond lattice at several offsets took the
count from 88 to 75 islands at a plan reach of 135 um and to 78 at 138 um.
Two stretches of the core have no rows (the channel's sides and the row
ends by the east edge), so the row gaps became keepouts too, and an island
that meets the end of its row segment starts further west.

3 Trials
========

The table gives each trial against c4. Overflow counts gcell edges over the
adjusted capacity at the end of global routing and after the repair's
incremental routing; every such edge had free tracks. Slacks marked
"flow" come from the router stage's own extraction, the others from the
sign-off command.

=====  =========================================  =========  =========  =========  =================  =================
Trial  Islands                                    Overflow   WNS ss     Hold ff    clk_smp ss         Sign-off
=====  =========================================  =========  =========  =========  =================  =================
c4     none (release 1.1)                         24, 10     +0.449     +0.104     3.111 ns (flow)    +0.507 ns setup,
                                                             (flow)     (flow)                        +0.087 ns hold
c5     78 of 12 cells with fa_2 and a22o_2, all   not kept   +0.402     +0.061     3.189 ns,          not run
       at drive 2; 10,540 um2, 2.39 %                        (flow)     (flow)     0.399 ns (flow)
c6     78 of 10 cells, nor2, a21oi, o21ai and     24, 10     +0.417     +0.081     3.108 ns,          +0.482 ns setup,
       xor2 at drive 4; 10,443 um2, 2.39 %                   (flow)     (flow)     0.305 ns (flow)    +0.055 ns hold
=====  =========================================  =========  =========  =========  =================  =================

4 Causes and fixes
==================

c5 to c6. Timing the mix at ss with 150 um of met3 and three loads showed
the nor2, a21oi, o21ai and xor2 spares of drive 2 at 0.80 to 0.89 ns of
transition, over the 0.75 ns limit (specification, section 14.2). Drive 4
brings them to 0.48 to 0.56 ns. The full adder and the a22o were taken out
to pay for it, so the share stayed at 2.39 % of the standard cells.

c6 against c4. The islands take 0.28 % of the core and the placement kept
its figures: placed setup +0.392 ns and the pattern bank +0.545 ns, as in
c4, and the same overflow after repair. The sign-off's worst setup path is
inside lane 3's Q tree (``lone_sum[1]`` to ``sum[14]``, +0.482 ns against
+0.507 ns in c4); the worst hold at ff is the port path from
``smp_tdata[52]`` into ``u_front_end.port_data[52]`` (+0.055 ns, against
+0.087 ns on the ``rec_tready`` path in c4). The clock trees were rebuilt
around the islands: clk_smp reads 3.232 ns and 0.363 ns at ss in the trunk
report (3.183 ns and 0.348 ns in c4), 268 ps under its limit.

5 Sign-off of c6
================

``make signoff OUTLINE=compact`` on the layout of c6 (final DEF
7fb276b9...) passed every check of the sign-off command, the frozen check
against release 1.1's compact layout among them:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 39 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  frozen       3 of 3 items passed, 269 s
   PASS  drc          3 of 3 items passed, 1187 s
   SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   CHECK trunk_report PASS clk_smp=3.232/0.363,clk_fab=2.304/0.217,clk_cfg=2.643/0.337,gates=0.396
   CHECK gated_share PASS 95.3
   CHECK scan_shift FAIL 10/10
   CHECK handoff_sdc PASS 2.6ps

The scan shift check failed on its own count: it took the 78 spare flops,
which stay off the chains, for scan flops that no chain holds. It now
counts them apart, and the shift of every chain was clean in that run
(10 of 10 chains, no wrong or unknown bit). Every other own check and
hand-off check passed. The release run (run record R10 Release 1.2) repeats
the whole sign-off from a clean checkout.
