.. ===========================================================================
.. integration.rst    integration notes for the dwell tracker macro
.. ===========================================================================

=================================
Dwell tracker integration notes
=================================

1 Macro
=======

``dwelltrack`` is a hard macro on sky130_fd_sc_hd with seven sky130 SRAMs
inside. The chip holds four instances, one per monitored carrier. The die is
2,742.06 x 1,836.00 um, frozen at RTL freeze (specification, section 10.1).
Signals route on met1 to met5 inside the macro, and the signal pins lie on
met3 on the west and east edges and on met2 on the south edge.

The supply pins ``VDD`` and ``VSS`` are the macro's horizontal met5 straps,
1.6 um wide at the chip's pitch of 27.2 um, with 66 straps of ``VDD`` and
67 of ``VSS``. Every strap runs from the west edge to the east edge. Nothing
of the chip runs above met5, so the chip grid must join each strap where it
meets the west and the east edge, by met5 straps of its own that abut or
overlap the macro's straps there. The LEF abstract keeps a lane clear along
each strap for that.

The figures in these notes come from run r6 (run record R6 Closure of the hand-off), the
sign-off of the layout that is handed off. Release run r7 of release 1.0
rebuilt that layout bit for bit (Dwell tracker releases).

2 Views
=======

``make handoff`` writes the views below into build/handoff/ from the routed
database. Each timing view and each set of parasitics is written in a session
that loads one corner alone, so that a fast view never carries slow
figures. The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

==================================== ===============================================
File                                 Contents
==================================== ===============================================
``dwelltrack.gds``                   layout, SRAMs as the kit's cells
``dwelltrack.lef``                   abstract: outline, signal pins with antenna
                                     figures, met5 supply straps, obstructions by
                                     layer on li1 to met5
``dwelltrack.v``                     routed netlist, for simulation and timing
``dwelltrack_<corner>.lib``          timing view of the functional mode
``dwelltrack_shift_<corner>.lib``    timing view of scan shift
``dwelltrack_<corner>.spef``         extracted parasitics, as sign-off extracts them
``dwelltrack_func_<corner>.sdc``     constraints of each mode and corner in plain
``dwelltrack_shift_<corner>.sdc``    SDC, with the clock arrivals written in
``dwelltrack_trunk_<corner>.txt``    trunk report of each clock and regional gate
``dwelltrack_power.txt``             idle and full-load power of the workload
==================================== ===============================================

The netlist view holds every logic cell, the SRAMs, the clock-tree and
repair buffers, antenna diodes and tie cells, and it matches the names of
the parasitics. It leaves out the tap and fill cells and every supply
connection (``VPWR``, ``VGND``, ``VPB`` and ``VNB`` of the cells and
``vccd1`` and ``vssd1`` of the SRAMs). It serves gate-level simulation and
timing, and not the chip's LVS, which should treat the macro as a black box
with its GDS and LEF pins.

A timing view carries the 5 % derates of the constraints inside its setup
and hold checks only. The chip top must apply its own derates to the view's
delay arcs, or clock-to-output comes out 5 % optimistic. The shift view has
its own reset arcs, because in shift every reset runs from its pin to every
register, and it must be used for shift timing.

The views were read back by a top of one instance, linked from the LEF and
each Liberty view with the constraints of the same mode and corner. It links
with no missing pin or arc, a router reaches every pin, and the view's port
slacks agree with the flat layout as the table below gives, for func and
shift alike (tolerance 20 ps).

============== ============================ ============================
Corner         Setup and clock-to-output    Hold and early clock-to-output
============== ============================ ============================
ss_100C_1v60   204 ports, at most 15.6 ps   201 ports, at most 15.1 ps
tt_025C_1v80   204 ports, at most 11.2 ps   201 ports, at most 9.1 ps
ff_n40C_1v95   204 ports, at most 7.1 ps    201 ports, at most 5.1 ps
============== ============================ ============================

The hand-off constraints give the same port slacks as the sign-off
constraints, within 2.2 ps at ss and ff in both modes (tolerance 10 ps).

Both sets of constraints are timed there in OpenROAD, sign-off's timer. A
timer that lowers a cell's delay on a min path when several of its inputs
switch together reads less hold slack where a port's path passes such a
cell. In release 1.4's layouts (runs r13 and r14) the hold path from
``rec_tready`` to ``u_record_stream.rec_tlast`` passes an a32oi_1 whose B1
and B2 both follow the port, and such a timer reads it 37.7 ps lower at ss
in the compact outline (0.827 against 0.865 ns) and 36.4 ps lower in
release 1.0's outline (1.308 against 1.344 ns), with the same
constraints.

3 Clocks
========

Every port budget counts from the clock arrival at the register nearest the
mean arrival of its clock inside the macro. The hand-off constraints hold
that arrival as a number at each corner, early for ``-min`` and late for
``-max``. The chip's clock tree must deliver each clock pin of the macro at
the same time as the clock pins of the neighbouring blocks on that clock,
with no delay of its own added. The neighbours balance their registers to
the same insertion limits (3.5 ns for clk_smp, 3.0 ns for clk_fab and
clk_cfg, at ss), so the port registers on both sides then clock within the
skew that the port budgets allow.

The insertion delay from each clock pin to every flop and SRAM clock pin is
given below for each corner, with the late derate, together with the
reference arrival of the port budgets.

======== ============== ============ ============ ========= ===================
Clock    Corner         Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                            and late (ns)
======== ============== ============ ============ ========= ===================
clk_smp  ss_100C_1v60   3.032        3.449        0.418     2.931, 3.239
clk_smp  tt_025C_1v80   1.688        1.891        0.203     1.613, 1.783
clk_smp  ff_n40C_1v95   1.123        1.257        0.134     1.077, 1.190
clk_fab  ss_100C_1v60   2.208        2.446        0.237     2.150, 2.376
clk_fab  tt_025C_1v80   1.208        1.359        0.151     1.199, 1.325
clk_fab  ff_n40C_1v95   0.798        0.901        0.103     0.796, 0.880
clk_cfg  ss_100C_1v60   2.528        2.673        0.144     2.390, 2.642
clk_cfg  tt_025C_1v80   1.382        1.488        0.106     1.325, 1.465
clk_cfg  ff_n40C_1v95   0.912        0.988        0.076     0.878, 0.971
======== ============== ============ ============ ========= ===================

The four regional gates of clk_smp see the clock 0.382 ns after the clk_smp
pin at ss (limit 1.0 ns). The trunk reports give each gate's latency to its
leaves as well.

The three clocks are asynchronous to each other. Every crossing inside the
macro is a synchronizer or held data qualified by one, and none needs a
constraint at the top.

4 Resets
========

The resets are asynchronous and active low. Each must be held low for at
least 200 ns, alone or together with the others. That is four clk_cfg
periods, which cover three cycles of the slowest partner clock and the two
synchronizer stages of each domain (specification, section 2.3). What each
reset does when asserted alone is given below.

========== ======================================================================
Reset      Effect when asserted alone
========== ======================================================================
rst_smp_n  The datapath, sequencer and log bookkeeping clear, and records not yet
           on the stream are lost. The register port then sends the
           configuration and plan state again, and the sequencer restarts at the
           next frame sync.
rst_fab_n  The record being sent is cut. Banks that the reader had acknowledged
           are taken back and their records lost. The records of a bank not yet
           acknowledged are added to DROPS.
rst_cfg_n  The register port, THRESH and LOOP return to their reset values. The
           datapath keeps its configuration until THRESH or LOOP is written, or a
           later reset of clk_smp loads their reset values.
========== ======================================================================

No port accepts a transfer while the logic behind it is in reset.

5 Power and supply
==================

The power of the sustained workload is computed at tt_025C_1v80 from the
activity of the final netlist with extracted parasitics, over two windows
of the workload run: idle, with the plan running and no monitored dwell,
from 37,590 to 64,790 ns, and full load, from 71,590 to 125,990 ns (make
power-report). The table gives both outlines of release 1.3 (run P1, whose
layouts equal those of release run r12) and of release 1.4 (release runs
r13 and r14, whose layouts are equal), in mW. The SRAM figures are those of the kit's typical view, which
charges power at every clock edge, and are left out of the ratios.

======================= ========== ========== ========== ==========
Group                   1.3 base   1.4 base   1.3        1.4
                                              compact    compact
======================= ========== ========== ========== ==========
Sequential, full            26.277     18.789     26.922     19.115
Combinational, full         18.280     18.401     19.023     19.088
Clock, full                 13.020      8.947     13.161      9.364
Standard cells, full        57.576     46.137     59.106     47.567
Standard cells, idle         3.378      2.297      3.153      2.414
SRAMs (estimate), full      15.072      0.549     15.072      0.549
======================= ========== ========== ========== ==========

A chip row of four compact instances of release 1.4 therefore draws
190.3 mW of standard-cell power at full load and 9.7 mW idle,
against 236.4 and 12.6 mW with release 1.3, and its SRAMs
2.2 mW by their view's estimate.

The static IR drop was analysed by the sign-off command with the macro fed
only at both ends of each met5 strap, 0.8 um inside the west and the east
edge, at full load of the sustained workload at tt_025C_1v80 with 3 mW
added for each SRAM. The table gives the power of that analysis and the
worst drop of each rail.

=============== ========== =================================================
Layout          Power      Worst drop, VDD and VSS
=============== ========== =================================================
1.3 base (r12)  93.7 mW    0.35 % at (1333, 955) um, 0.35 % at (1334, 952) um
1.3 compact     95.2 mW    0.37 % at (1185, 792) um, 0.38 % at (1130, 664) um
(r12)
1.4 base (r13)  67.7 mW    0.29 % at (1247, 1123) um, 0.29 % at (1247, 1126) um
1.4 compact     69.2 mW    0.29 % at (1179, 840) um, 0.30 % at (1179, 838) um
(r13)
=============== ========== =================================================

The drop inside the macro adds to the drop of the chip grid up to the
macro's edges, and the 3 % limit of each rail is shared between the two.

6 Test
======

In shift mode ``scan_en`` and ``test_mode`` must be held at 1 and every reset
pin at 1. Every clock pin then runs at 25 MHz (40 ns), every clock gate is
transparent and every reset comes from its pin. Ten chains run from
``scan_in[i]`` to ``scan_out[i]``, as listed below. In the functional mode
``scan_en`` and ``test_mode`` must be held at 0.

======= ======== ================= =======
Chain   Clock    Region            Flops
======= ======== ================= =======
0       clk_smp  free-running      277
1       clk_smp  g_corr            973
2       clk_smp  g_corr            973
3       clk_smp  g_corr            972
4       clk_smp  g_fe              406
5       clk_smp  g_meter           659
6       clk_smp  g_meter           658
7       clk_smp  g_track           948
8       clk_fab  g_fab and free    248
9       clk_cfg  g_cfg and free    243
======= ======== ================= =======

7 SRAMs
=======

The kit gives the SRAMs a typical view only. Their timing in every corner
is that view with an early derate of 0.90 and a late derate of 1.10 on their
cell delays, twice the margin of the standard cells, and their power is the
view's figure with 3 mW added for each SRAM in the IR-drop analysis. Every
figure that depends on them is an estimate.

8 Compact outline
=================

The compact outline (specification, section 13) is a second layout of the
same netlist for a chip row of four instances. Sections 2 to 7 hold for it
as they stand, with the views written by ``make handoff OUTLINE=compact``
into build/handoff_compact/ under the same names, and the figures below in
place of those of release 1.0's outline. Release 1.2 adds the spare cells of
section 9 inside the outline of release 1.1, whose pins and grid stay as
they were. The figures below come from run r10 (run record R10 Release 1.2), the
release run of release 1.2's compact layout. Release 1.3 lays metal
revision 1 out anew in the same outline and pins, and its figures follow
the tables of this section.

The outline and pins of run r10 are given below. Sign-off's frozen check
found them equal to those of release 1.1's compact layout.

=============================== =============================================
Item                            Compact outline
=============================== =============================================
Die                             2,487.22 x 1,509.60 um (3.755 mm2), 1.648 to 1
West edge, met3                 66 pins: samples and frame sync, from 507 to
                                1,062 um
East edge, met3                 115 pins: record stream above u_stat_timing,
                                register port and ``viol_flag`` above it
South edge, met2                28 pins: clocks and resets at the middle
                                (1,243.6 um), scan pins within 140 um of it
Supply straps, met5             54 ``VDD`` and 55 ``VSS``, 1.6 um wide at
                                27.2 um, from the west to the east edge
Feed points                     108 on ``VDD`` and 110 on ``VSS``, 0.8 um
                                inside the west and east edges
=============================== =============================================

The insertion delay from each clock pin to every flop and SRAM clock pin in
run r10 is given below for each corner, with the late derate, together with
the reference arrival of the port budgets. The regional gates of clk_smp
see the clock 0.396 ns after the clk_smp pin at ss, and clk_smp keeps
0.268 ns to its 3.5 ns limit at ss.

======== ============== ============ ============ ========= ===================
Clock    Corner         Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                            and late (ns)
======== ============== ============ ============ ========= ===================
clk_smp  ss_100C_1v60   2.870        3.232        0.363     2.786, 3.080
clk_smp  tt_025C_1v80   1.565        1.790        0.225     1.537, 1.699
clk_smp  ff_n40C_1v95   1.033        1.192        0.159     1.027, 1.135
clk_fab  ss_100C_1v60   2.087        2.304        0.217     1.961, 2.167
clk_fab  tt_025C_1v80   1.147        1.276        0.129     1.082, 1.196
clk_fab  ff_n40C_1v95   0.760        0.857        0.097     0.726, 0.803
clk_cfg  ss_100C_1v60   2.307        2.643        0.337     2.278, 2.518
clk_cfg  tt_025C_1v80   1.266        1.457        0.190     1.253, 1.385
clk_cfg  ff_n40C_1v95   0.839        0.965        0.127     0.830, 0.917
======== ============== ============ ============ ========= ===================

The compact views of run r10 were read back by a top of one instance as in
section 2, and their port slacks agree with the flat layout within the figures below,
for func and shift alike (tolerance 20 ps). The hand-off constraints give
the same port slacks as the sign-off constraints within 2.6 ps.

============== ============================ ============================
Corner         Setup and clock-to-output    Hold and early clock-to-output
============== ============================ ============================
ss_100C_1v60   204 ports, at most 10.4 ps   201 ports, at most 9.3 ps
tt_025C_1v80   204 ports, at most 7.6 ps    201 ports, at most 5.7 ps
ff_n40C_1v95   204 ports, at most 4.6 ps    201 ports, at most 3.1 ps
============== ============================ ============================

Power and drop were analysed as in section 5, in run r10. Full load took
94.7 mW, of which the SRAMs took 36.1 mW, and idle standard-cell power is
4.8 % of full load (2.82 of 58.61 mW).

====== ========== ==========================
Rail   Drop       Worst place
====== ========== ==========================
VDD    0.37 %     6.69 mV at (1202, 792) um
VSS    0.38 %     6.83 mV at (1202, 794) um
====== ========== ==========================

The scan chains of the compact outline are shared over the flops of their
clock along x, not by regional gate, and each passes through several gated
branches. The spare flops stay off them. Their lengths in run r10 are given
below.

======= ======== ======================
Chain   Clock    Flops
======= ======== ======================
0 to 6  clk_smp  734 each
7       clk_smp  728
8       clk_fab  248
9       clk_cfg  243
======= ======== ======================

Release 1.4's layouts (run r13) give the insertion delays of each corner
in their hand-off trunk reports (``dwelltrack_trunk_CORNER.txt``); at ss,
clk_smp reaches every flop and SRAM clock pin within 3.225 ns in release
1.0's outline and 3.214 ns in the compact outline, the 49 fine gates
counted. Release 1.3's compact layout (runs c7 and r12) gave the insertion
delays below, with the late derate. The regional gates see the clock 0.386 ns
after the clk_smp pin at ss, and clk_smp keeps 0.250 ns to its limit. Full
load took 95.2 mW, idle standard-cell power is 5.3 % of full load (3.15 of
59.11 mW), the drop is 0.38 % at most, and the hand-off constraints give
sign-off's port slacks within 2.2 ps. Its scan chains hold 732 to 734 flops
of clk_smp, 248 of clk_fab and 249 of clk_cfg, and its spares (816 cells in
78 islands, 36 of them repeaters) stay off them.

======== ============== ============ ============ =========
Clock    Corner         Min (ns)     Max (ns)     Skew (ns)
======== ============== ============ ============ =========
clk_smp  ss_100C_1v60   2.854        3.250        0.397
clk_smp  tt_025C_1v80   1.573        1.816        0.243
clk_smp  ff_n40C_1v95   1.043        1.210        0.168
clk_fab  ss_100C_1v60   2.168        2.344        0.176
clk_fab  tt_025C_1v80   1.185        1.308        0.123
clk_fab  ff_n40C_1v95   0.783        0.877        0.094
clk_cfg  ss_100C_1v60   2.291        2.552        0.261
clk_cfg  tt_025C_1v80   1.270        1.413        0.144
clk_cfg  ff_n40C_1v95   0.838        0.947        0.109
======== ============== ============ ============ =========

9 Spare cells and metal-only ECOs
=================================

From release 1.2 the compact outline holds 78 islands of spare cells, so
that a later fix to the block can be made in metal alone once the chip's
base masks exist (specification, section 14). The spares are tied inside
the macro, their flops are off the scan chains, and they need nothing from
the chip: the size, pins and supply straps are those of release 1.1. The
LEF abstract of release 1.2 differs from release 1.1's only in the antenna
figures of the pins and a few obstruction slivers at the east edge, since
the block was routed anew around the spares. The hand-off adds the spare list ``dwelltrack_spares.txt``,
which gives for every spare its instance, cell, island, place (lower-left
corner, um) and tied inputs.

A metal-only ECO changes only mcon, met1, via, met2, via2 and met3, and the
chip's other masks stay as they are. The block then delivers the views
below, written from the patched layout as for a release.

================================ ============================================
View                             After a metal-only ECO
================================ ============================================
GDS                              New; differs from the released GDS on mcon
                                 and met1 to met3 only, which a layer-by-layer
                                 comparison shows
LEF abstract                     Unchanged, byte for byte
Routed netlist                   New; the used spares are wired in, and the
                                 netlist matches the RTL
SPEF, Liberty views, SDCs        New, for every corner and mode
Patch report                     The spares used and the nets routed
================================ ============================================

A chip team replaces the GDS and the timing views of each instance and
keeps its floorplan, its grid and the macro's LEF. The port timing of a
patched block can move by a few picoseconds where a patched net lies on a
port path, so the chip's timing is run again on the new views. Two drills
of the ECO stage, a gate rebuilt from spare gates and a register copied
into a spare flop, are recorded in run record D1 Drills of the metal-only ECO.

10 Metal revision 1
===================

Metal revision 1 adds the violation masks of LOOP and reads ID as
0x4457_0101 (specification, section 15). A host that writes 0 to LOOP bits
26:24 sees the behaviour of revision 0, and a driver reads ID's low byte to
find the revision. Release 1.3 delivers it in both outlines. A chip top
redoes the following:

* Release 1.0's outline gets a new layout with the same die, pins, pin
  order, grid and feed points. Every view is new, the LEF abstract too, and
  the chip's timing is run again on the new Liberty views and SPEF.
  Against release 1.0 the block's setup slack at ss rose from +0.288 to
  +0.666 ns and its hold at ff fell from +0.100 to +0.082 ns, and the
  clk_smp insertion fell from 3.449 to 3.320 ns.
* The compact chips have two choices, which the table compares with
  release 1.2.

=========================== ========================== ==========================
Item                        Metal-only patch of 1.2    All-layer compact layout
=========================== ========================== ==========================
Masks remade                mcon, met1, via, met2,     every mask
                            via2, met3
LEF abstract                release 1.2's, byte for    new; outline and pins
                            byte                       equal to release 1.2's
Spare base                  release 1.2's (69 spares   revised (section 14.7),
                            and 4 freed cells used)    all spares free
Setup at ss, hold at ff     +0.482 ns, +0.055 ns       +0.612 ns, +0.093 ns
clk_smp insertion, skew     3.232, 0.363 ns            3.250, 0.397 ns
Sign-off                    SIGNOFF PASS               SIGNOFF PASS
Hand-off folder             build/handoff_revision_1   build/handoff_compact
=========================== ========================== ==========================

The metal-only patch keeps the chip's LEF and floorplan and remakes only
mcon to met3, and its Liberty views, SPEF and netlist replace release
1.2's. The used spares are marked in its spare list. Its spare flops are
stitched into the scan chains (chains 6 and 9 grow by three and six flops),
so a chip's scan patterns are generated again. The all-layer layout is a
new layout of revision 1 on the revised spare base, so that later metal
fixes find a repeater beside every control register. Its antenna figures
and met3 obstructions at the pins differ from release 1.2's, and a chip
reads its LEF once.

11 The 100 MHz grade
====================

The 100 MHz grade (level ``dwelltrack_100``, specification section 16)
runs clk_smp at 10 ns and takes four samples in every cycle, 400 MS/s. It
is laid out in release 1.0's outline with the same pins, pin order, supply
straps and feed points, so a chip top built for release 1.0's outline
takes either grade without a change of its floorplan. The register map,
ID, reset values and protocols are those of the 80 MHz levels, and every
output leaves on the same clk_smp cycle as at 80 MHz (interface
description, section 5). Sections 2 to 7 hold for it as they stand, with
the views written by ``make handoff GRADE=100`` into build/handoff_100/
under the same names.

The port budgets are those of release 1.0 in ns, counted from the
reference arrival as in section 3, so the chip must meet them at 10 ns:
samples and frame sync 5.0 ns after the reference arrival at the latest,
``viol_flag`` valid 6.3 ns before the next edge, and the record stream
and register port as at 80 MHz. Each port register stands within
0.141 ns of the mean arrival of its clock (trunk report; ``viol_flag``
-0.026 ns). The insertion delay of run r16 is given below for each
corner, with the late derate, together with the reference arrival of the
port budgets.

======== ============== ============ ============ ========= ===================
Clock    Corner         Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                            and late (ns)
======== ============== ============ ============ ========= ===================
clk_smp  ss_100C_1v60   2.774        3.206        0.433     2.744, 3.033
clk_smp  tt_025C_1v80   1.477        1.744        0.268     1.489, 1.646
clk_smp  ff_n40C_1v95   0.968        1.159        0.191     0.985, 1.088
clk_fab  ss_100C_1v60   2.111        2.364        0.253     2.049, 2.264
clk_fab  tt_025C_1v80   1.142        1.308        0.166     1.132, 1.251
clk_fab  ff_n40C_1v95   0.749        0.871        0.122     0.752, 0.831
clk_cfg  ss_100C_1v60   2.645        2.887        0.242     2.477, 2.738
clk_cfg  tt_025C_1v80   1.444        1.593        0.149     1.427, 1.578
clk_cfg  ff_n40C_1v95   0.947        1.052        0.105     0.943, 1.042
======== ============== ============ ============ ========= ===================

clk_smp insertion (3.206 ns at ss) keeps release 1.4's 3.32 ns, and the
regional gates see the clock 0.373 ns after the clk_smp pin. A chip top
that takes the grade in place of an 80 MHz macro balances its clk_smp
registers near the macro to the reference arrival above, which is earlier
than release 1.4's (2.931, 3.239 ns at ss).

The grade's power, measured as in section 5 at 10 ns (make power-report
GRADE=100, run r16), is 59.848 mW of standard-cell power at full load and
2.918 mW idle (4.9 %), with 0.660 mW for the SRAMs by their view's
estimate. That is 103.8 % of release 1.4's energy per sample and 83.2 % of
release 1.3's. Four instances draw 239.4 mW at full load and 11.7 mW
idle. The sign-off command's drop analysis, with 3.75 mW for each SRAM,
took 86.8 mW and found a worst drop of 0.37 % on each rail, against 0.29 %
for release 1.4 at 80 MHz.

12 Release 1.6
==============

12.1 The 512-slot levels
------------------------

Release 1.6 corrects the frame sync at a take (specification, section 5.3)
in every level, so release 1.0's outline, the compact outline and the
100 MHz grade are laid out anew. Each keeps its outline, pins, pin order,
supply straps, feed points, register map and ID, and the compact outline
keeps release 1.2's frozen outline and the rules of its spare base. Sections
2 to 11 hold for them with the views of release 1.6 and the figures below
in place of the earlier layouts' (release runs r17 and r18, run record R17
Release 1.6). The table gives each level's insertion delay and reference
arrival of the port budgets for each clock at ss, with the late derate.
The trunk reports give the other corners.

================ ======== ============ ============ ========= ===================
Level            Clock    Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                              and late (ns)
================ ======== ============ ============ ========= ===================
1.0 outline      clk_smp  2.813        3.192        0.379     2.726, 3.013
1.0 outline      clk_fab  2.263        2.371        0.108     2.084, 2.304
1.0 outline      clk_cfg  2.484        2.695        0.211     2.393, 2.645
compact          clk_smp  2.846        3.158        0.312     2.714, 2.999
compact          clk_fab  2.304        2.421        0.118     2.114, 2.337
compact          clk_cfg  2.403        2.602        0.199     2.236, 2.471
100 MHz grade    clk_smp  2.791        3.125        0.334     2.688, 2.971
100 MHz grade    clk_fab  2.008        2.277        0.270     1.937, 2.141
100 MHz grade    clk_cfg  2.690        2.907        0.217     2.620, 2.896
================ ======== ============ ============ ========= ===================

The power of the sustained workload, measured as in section 5, is given
below in mW. The 80 MHz levels are measured against release 1.3 in the
same outline and the grade by energy per cycle against release 1.4's
46.137 mW in release 1.0's outline.

================ ============ ============ ============ =======================
Level            Standard     Standard     SRAMs        Against the baseline
                 cells, full  cells, idle  (estimate)
================ ============ ============ ============ =======================
1.0 outline      45.631       2.762        0.549        79.3 % of 57.576
compact          47.355       2.221        0.549        80.1 % of 59.106
100 MHz grade    60.446       2.875        0.660        104.8 % per sample
================ ============ ============ ============ =======================

A chip row of four compact instances of release 1.6 draws 189.4 mW of
standard-cell power at full load and 8.9 mW idle. The sign-off command's
drop analysis found a worst drop of 0.29 % in release 1.0's outline,
0.30 % in the compact outline and 0.37 % in the grade.

12.2 The 1,024-slot derivative
------------------------------

The derivative (level ``dwelltrack_plan1024``, specification section 17)
holds active and shadow plans of up to 1,024 slots in nine SRAMs, in an
outline of its own. It runs clk_smp at 12.5 ns with four samples per cycle
and keeps the ports, protocols, reset values and port budgets of release
1.0. The views are written by ``make handoff PLAN=1024`` into
build/handoff_plan1024/ under the names of section 2. The outline and pins
are given below.

=============================== =============================================
Item                            1,024-slot derivative
=============================== =============================================
Die                             3,432.52 x 1,852.32 um (6.358 mm2)
West edge, met3                 66 pins: samples and frame sync, from 816 to
                                1,175 um
East edge, met3                 115 pins: record stream, register port and
                                ``viol_flag``, from 429 to 1,381 um
South edge, met2                28 pins: clocks and resets at the middle of
                                the clock channel, from 1,577 to 1,856 um
Supply straps, met5             67 ``VDD`` and 67 ``VSS``, 1.6 um wide at
                                27.2 um, from the west to the east edge
Feed points                     134 on each rail, at both ends of every strap
=============================== =============================================

Every signal pin has the name, direction, edge and order along its edge of
release 1.4's and release 1.5's pins, so a chip top routes the derivative
with the channel assignment of release 1.0's outline, stretched to its
width. The SRAMs are u_stat_power and the four plan macros
(``u_plan_a/u_low``, ``u_plan_a/u_high``, ``u_plan_b/u_low``,
``u_plan_b/u_high``) in the north row, and u_pattern, the dwell logs and
u_stat_timing in the south row.

The port budgets are release 1.0's, counted from the reference arrival as
in section 3. The insertion delay of the signed-off layout (run L1, layout
l1i) is given below for each corner, with the late derate, together with
the reference arrival of the port budgets. The regional gates of clk_smp
see the clock 0.371 ns after the clk_smp pin at ss, and every port register
stands within 0.101 ns of the mean arrival of its clock.

======== ============== ============ ============ ========= ===================
Clock    Corner         Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                            and late (ns)
======== ============== ============ ============ ========= ===================
clk_smp  ss_100C_1v60   2.952        3.328        0.376     2.840, 3.139
clk_smp  tt_025C_1v80   1.580        1.833        0.254     1.544, 1.706
clk_smp  ff_n40C_1v95   1.038        1.216        0.178     1.020, 1.127
clk_fab  ss_100C_1v60   2.024        2.274        0.250     1.922, 2.125
clk_fab  tt_025C_1v80   1.110        1.253        0.143     1.058, 1.169
clk_fab  ff_n40C_1v95   0.728        0.834        0.106     0.708, 0.782
clk_cfg  ss_100C_1v60   2.233        2.437        0.204     2.108, 2.330
clk_cfg  tt_025C_1v80   1.208        1.354        0.145     1.146, 1.267
clk_cfg  ff_n40C_1v95   0.790        0.904        0.114     0.759, 0.839
======== ============== ============ ============ ========= ===================

The derivative's power, measured as in section 5 with its own workload
case, is 46.733 mW of standard-cell power at full load and 2.995 mW idle
(6.4 % of full load), with 0.584 mW for the SRAMs by their view's estimate.
That is 101.3 % of release 1.4's 46.137 mW in release 1.0's outline. A row
of four instances draws 186.9 mW at full load and 12.0 mW idle, and their
SRAMs 2.3 mW by the estimate. The sign-off command's drop analysis, with
3 mW for each of the nine SRAMs, found a worst drop of 0.34 % on each rail
(6.2 mV on ``VDD``, 6.15 mV on ``VSS``).

The register map, the plan-depth bit and the record are those of the
80 MHz levels with the differences that the interface description gives in
section 6: PLAN_HIGH at 0x800 to 0x9FF for slots 512 to 1023, LOOP bit 27
for the plan depth (reset 0, 512 slots), ID 0x4457_0201, and record word 0
with the 10-bit slot number in bits 14:5 and the frame count modulo 32 in
bits 4:0. A host that never sets LOOP bit 27 gets the frames of a 512-slot
level, whatever the upper half of the plan holds. A change of the bit takes
effect from the first frame that begins after the LOOP write has been
acknowledged.

13 Releases 1.7 to 1.9
======================

Release 1.7 mends five faults that lost or corrupted records on input that
the specification allows, release 1.8 three more and release 1.9 two more
(design review results, sections 11 to 13), in every level. Release 1.9
lays out all four levels anew. Each keeps its outline, pins, pin order,
supply straps, feed points, register map and ID, and the compact outline
keeps release 1.2's frozen outline and the rules of its spare base.
Sections 2 to 12 hold with the views of release 1.9 and the figures below
(release runs r25 to r27, run record R25 Release 1.9).

What a host sees differently from release 1.6:

* A frame sync within 16 cycles of the predicted start of a frame already
  fetched, up to four frames before the frame of the slot fetched last, is
  credited to that frame (specification, section 5.3). On-time syncs of
  frames whose last slot is taken before the frame starts therefore keep
  the frame count, in frames as short as 33 cycles, and every dwell of a
  frame carries its count. A sync far from every predicted start still
  re-aligns the frame of the slot fetched last. A plan must not have a
  frame shorter than 33 cycles.
* Up to four dwells wait for their payload ends, and records leave in
  dwell order. A record whose turn comes while the record before is being
  written is written 9 cycles after it, and a slot of 21 to 24 cycles two
  cycles later than c_p + 14 (interface description, section 2).
* Every monitored slot that the offset range and the minimum spacing allow
  gives a record, also with ``|o_b + phi|`` at 256 samples and with frame
  syncs that bring dwells 16 cycles closer than the minimum spacing.
* A monitored slot that the frame syncs between its fetch and that of the
  slot handed before it moved 17 to 32 cycles closer than the plan is
  handed a start exactly 16 cycles closer than the plan (specification,
  section 5.3). Its window, payload and timing deviation T are taken from
  that start, which lies up to 16 cycles after the start that the syncs
  set. In one-slot frames of 68 cycles or more, with every sync within 16
  cycles of its predicted start, every dwell therefore gives a record.
* A window given up, which only predictions that break the minimum
  spacing, by the plan or by a loop update, or frame syncs that move a
  dwell more than 32 cycles closer than the plan give, advances DROPS.
* Records of slots whose payload ends before the peak is known, and the
  header energy of 16- and 17-cycle slots found late, are now exact.

The table gives each level's insertion delay and reference arrival of the
port budgets for each clock at ss, with the late derate. The trunk reports
give the other corners.

================ ======== ============ ============ ========= ===================
Level            Clock    Min (ns)     Max (ns)     Skew (ns) Reference, early
                                                              and late (ns)
================ ======== ============ ============ ========= ===================
1.0 outline      clk_smp  2.742        3.147        0.405     2.696, 2.980
1.0 outline      clk_fab  2.120        2.352        0.232     1.980, 2.188
1.0 outline      clk_cfg  2.536        2.800        0.263     2.497, 2.760
compact          clk_smp  2.742        3.119        0.377     2.699, 2.983
compact          clk_fab  2.237        2.430        0.193     2.188, 2.418
compact          clk_cfg  2.417        2.605        0.189     2.292, 2.533
100 MHz grade    clk_smp  2.871        3.207        0.335     2.750, 3.039
100 MHz grade    clk_fab  2.190        2.426        0.236     2.101, 2.322
100 MHz grade    clk_cfg  2.608        2.857        0.249     2.454, 2.712
derivative       clk_smp  2.668        3.019        0.351     2.584, 2.856
derivative       clk_fab  2.058        2.269        0.211     1.983, 2.191
derivative       clk_cfg  2.188        2.380        0.192     2.019, 2.232
================ ======== ============ ============ ========= ===================

The power of the sustained workload, measured as in section 5, is given
below in mW. The 80 MHz levels are measured against release 1.3 in the
same outline, the grade by energy per cycle and the derivative by full-load
power against release 1.4's 46.137 mW in release 1.0's outline.

================ ============ ============ ============ =======================
Level            Standard     Standard     SRAMs        Against the baseline
                 cells, full  cells, idle  (estimate)
================ ============ ============ ============ =======================
1.0 outline      46.539       2.832        0.549        80.8 % of 57.576
compact          48.280       2.485        0.549        81.7 % of 59.106
100 MHz grade    59.695       2.970        0.660        103.5 % per sample
derivative       47.156       3.164        0.584        102.2 % of 46.137
================ ============ ============ ============ =======================

A chip row of four compact instances of release 1.9 draws 193.1 mW of
standard-cell power at full load and 9.9 mW idle. The sign-off command's
drop analysis found a worst drop of 0.29 % in release 1.0's outline,
0.29 % in the compact outline, 0.37 % in the grade and 0.33 % in the
derivative (nine SRAMs at 3 mW).

