.. ===========================================================================
.. p2_power_measures.rst    power measures of release 1.4, both outlines
.. ===========================================================================

==================================
P2 Power measures of release 1.4
==================================

1 Question
==========

Run P1 showed where release 1.3's full-load power goes: 18.4 mW at flop
clock pins that see every edge while their data changes on at most 1.2 %
of the cycles in the control units, 12.0 mW of leaf and trunk buffers, the
correlator's adder trees on every g_corr edge, a meter line of 1,056 flops
that shifts on every edge, and SRAMs clocked on every cycle and selected on
at most 3 %. P2 records each measure taken from those figures
(specification, section 12.2), what it saved and what it cost, and the
measures that were taken back.

2 Measures at placement
=======================

Each measure was first judged at placement, with the project's power
analysis on the placed netlist (estimated parasitics, no clock tree, so
leaf-buffer savings do not show), base outline, full-load window of the
sustained workload. A new placement alone moves the total by about
0.3 mW. The table gives the full-load standard-cell power after each step,
measured in the order the steps were taken, on two lines of work from the
same start.

=============================================== ============ =============
Step                                            Standard     Change
                                                cells (mW)   (mW)
=============================================== ============ =============
Release 1.3's RTL                               50.02
Tracker, 7 gates                                48.19        -1.83
Comparator, 3 gates                             46.66        -1.53
Arbiter, 4 gates                                46.10        -0.56
Peak search, 2 gates                            45.67        -0.43
Bridge, log control, gate control, 5 gates      45.28        -0.39
Correlator tree stages and magnitudes, 4 gates  46.12 (a)    -3.90
Correlator delay line, 1 gate                   42.88 (a)    -3.24
Meter ring of 19 gated entries                  39.61 (a)    -3.27
Meter payload total, 1 gate                     39.20 (a)    -0.41
=============================================== ============ =============

(a) From release 1.3's RTL again, on the second line of work.

The plan words' gates were taken back (specification, section 12.2): a
gate held open is invisible to the bench and to the sign-off mutant proof,
which leaves the SRAM out, and with them the mutant bar fell to 25 of 30.

3 Clock tree with the gates
===========================

A fine gate adds its delay to the registers behind it unless it takes the
place of a buffer of the planned trunk (specification, section 12.4). The
trials below each took the whole RTL of their time to the final layout;
insertion and skew of clk_smp are those of the trunk report at ss, against
3.32 ns (release 1.0's outline) and 3.25 ns (compact), power that of make
power-report against release 1.3.

======================================== ============= ============= =========== ===========
Trial                                    Base clk_smp  Compact       Power base  Power
                                         (ns)          clk_smp (ns)              compact
======================================== ============= ============= =========== ===========
54 gates, each a tap at its group,       3.794/0.350   3.552         71.0 %      68.6 %
clkbuf_8 leaves, trunk cells sized
Branch gates in place of the head        3.232/0.334   3.300/0.366   67.8 %      68.8 %
buffer, one clkbuf_16 for 48 registers
The same with scan_en as test enable     3.431/0.405   3.425/0.321   67.6 %
(new placement); compact with single-
width trunk wires
Correlator without gates, fine leaves    3.235/0.321   3.216/0.362   80.1 %      80.7 %
of 24 registers
Release run r13                          3.225/0.297   3.214/0.377   80.1 %      80.5 %
======================================== ============= ============= =========== ===========

The third trial also failed sign-off's clock slew of 150 ps at tt on about
1,000 clock pins, behind gates that drove 48 registers from one leaf. Its
latest registers were all behind the correlator's gates: the delay line and
the tree stages lie in the taps that were already the latest in release
1.3 (history_i[45][6] at 3.320 ns), and a gate there added a stage to the
deepest branch, seven stages from the pin (root, regional gate, fine gate,
the buffer beside it, hub, tap and leaf) at 0.40 to 0.56 ns each at ss.
Three attempts at the trunk did not bring those registers under 3.25 ns in
the compact outline, so the five correlator gates were taken back. That
cost about 7 mW of the saving (about 12 points of release 1.3's full-load
power) and kept 5 points to the 85 % target.

4 Savings of the release
========================

Both layouts of release run r13 were measured against release 1.3's,
rebuilt from its commit (run P1), by make power-report. Each row gives the
change of standard-cell power at full load of the cells that a measure
touched, in mW.

=================================== ========== ==========
Measure (unit rows of the report)   Base       Compact
=================================== ========== ==========
Control register groups, 20 gates       -4.070     -4.457
Meter ring and payload total            -3.129     -3.092
SRAM port gates (standard cells)        -0.002     +0.000
Clock network                           -4.072     -3.796
Other units                             -0.165     -0.190
Standard cells, full load              -11.438    -11.535
=================================== ========== ==========

The clock network falls for three causes: the leaves behind closed fine
gates toggle on the gate's open cycles only, the leaves below the ungated
taps are clkbuf_8 of 24 sinks where release 1.3 had 281 clkbuf_16, and the
trunk cells are sized to their load. The recovery stage was measured apart,
by the same flow with its downsizing skipped (a local edit of
flow/recover.tcl at dd5bc06, not committed), in release 1.0's outline:
with it skipped, full load came to 46.686 mW (81.1 % of release 1.3's),
against 46.137 mW (80.1 %) with it, so the downsizing saved 0.55 mW, while
its repair rounds added buffers (section 7). That comparison ran at
1fc5020, whose ECO stage held clock paths to 0.55 ns as well; release 1.4
(a70e951) holds data paths alone.

The groups of the timer, in mW:

======================= ========== ========== ========== ==========
Group (mW)               1.3 base   1.4 base   1.3        1.4
                                               compact    compact
======================= ========== ========== ========== ==========
Sequential, full            26.277     18.789     26.922     19.115
Combinational, full         18.280     18.401     19.023     19.088
Clock, full                 13.020      8.947     13.161      9.364
Standard cells, full        57.576     46.137     59.106     47.567
Standard cells, idle         3.378      2.297      3.153      2.414
SRAMs (estimate), full      15.072      0.549     15.072      0.549
======================= ========== ========== ========== ==========

5 SRAMs
=======

Each SRAM port is clocked only on the cycles with an access, by a fine gate
opened by its chip select. The chip selects were already asserted only on
access cycles in release 1.3 (run P1, section 6), so no access was cut; the
clock edges were, from every cycle to 0.05 to 3.8 % of them. The kit's
typical view charges its internal power per clock edge whatever the chip
select, so its estimate of SRAM power at full load falls from 15.07 mW to
0.549 mW. That figure is an estimate and has no target.

6 Function
==========

The locked bench passed every run on the RTL and on the sign-off netlists
of both outlines, with every record equal to the model's, and the sign-off
command's rtl check proved the final netlist of each outline against the
new RTL, with about 860 of some 19,700 compare points (the power
statistic's arithmetic) resting on its random cycles, as in every release.
The equivalence checker was asked to prove the new RTL against release
1.3's, with release 1.3's reference and a synthesized netlist of the new
RTL, in its reset mode over the three clocks with scan_en and test_mode
held low. It found them not equivalent (exit 1): the SRAM clock pins, which
it compares as outputs of the boxes, differ by design, since the SRAMs are
now clocked on access cycles only, and 12,727 registers had no partner
(the meter's ring replaces its line, and the held registers differ in
value on the cycles when nothing reads them). A reference of the new RTL
is refused as the candidate of such a check. That the change keeps the
function therefore rests on simulation: the locked bench's twelve runs on
the RTL and both netlists, the model's records, and the held-open and
held-low runs of every fine gate.

7 Cells
=======

The placed cells rose from 34,707 to 36,273 in release 1.0's outline and
from 35,890 to 38,060 in the compact outline. Counted by kind in the final
layouts of P1 and r13, release 1.0's outline gained about 1,100 repair
buffers and 280 hold buffers, the compact outline about 1,300 hold buffers
and 440 repair buffers: the recovery's repair rounds buffer again what its
downsizing slowed, and the compact outline's hold at ff sits near the
flow's 0.10 ns margin. Each outline also gained about 120 clock cells
(49 fine gates and their leaves) and 28 flops (the fine gates' reset
flags, the arbiter's request registers and the meter ring's write
pointer), and synthesis dropped the hold multiplexers of the gated
groups.

8 What failed or went unchecked
================================

* The first release run (at b147c96) failed the compact outline's port
  buffer rule at rec_tready: the setup repair had taken out a buffer that
  the timing-driven placement put on that port before buffer_ports. The
  second (at 7b52bf1) kept that buffer, and the compact hand-off timing of
  rec_tready then missed the project's by 36 ps, which was put down to the
  buffer standing away from its pin. Placement now takes such buffers out
  before every port gets its own (dd5bc06). That cause was wrong: run r13
  missed by 37.7 ps with the new buffer, and the miss came from the layout
  tool's timer, which the hand-off check used for the hand-off constraints
  and which speeds up a min-path cell whose inputs switch together (run
  R14, section 2).
* The third (at dd5bc06) failed the compact outline's transition limit at
  two pins of one net, 0.7518 ns against 0.75 ns, where the ECO stage's own
  extraction with the same rules saw 0.553 ns; the cause of that 36 % gap
  was not found then. The ECO stage now times with sign-off's rules and
  repairs every transition over 0.55 ns (1fc5020), and run r13 was started
  again from that commit. Later, the compact layout of dd5bc06 was rebuilt
  in a build folder of its own (``make OUTLINE=compact final``) and the net
  extracted in both tools from the same DEF and rules: the layout tool gave
  it 0.0696 pF of wire and OpenROAD 0.0961 pF (coupling 0.0022 against
  0.0186 pF), and each timer gave the other's slew from the other's SPEF
  (0.553 and 0.752 ns). The gap is the layout tool's extraction.
* The equivalence of the new RTL with release 1.3's could not be proved
  (section 6).
* The step figures of section 2 come from placement with estimated
  parasitics, where leaf-buffer savings do not show; only section 4's
  figures are of the released layouts.
* The recovery stage's saving was measured in release 1.0's outline only.
