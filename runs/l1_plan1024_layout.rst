.. ===========================================================================
.. l1_plan1024_layout.rst    layouts of the 1,024-slot derivative
.. ===========================================================================

=======================================
L1 Layouts of the 1,024-slot derivative
=======================================

1 Runs
======

L1 lays out the derivative (``make PLAN=1024``) in its own outline of
3,432.52 x 1,852.32 um, derived at 45 % from its first synthesis (28,284
cells, specification section 17), with release 1.0's trunk, gates and
pins. Each layout ran the whole flow at 4 threads in about 5 minutes.
Trials that changed only the tree were run from the same placement. The
clock figures of the table are the trunk report's, on OpenROAD's
extraction with sign-off's rules at ss, and setup and hold are the ECO
stage's at ss and ff.

=======  ================================================  =========  ============  ========================  ===========
Layout   Change                                            Placed     Tree aim      Trunk report, ns          ECO setup,
                                                           setup, ns  clk_smp, ns   clk_smp / fab / cfg       hold (ff)
=======  ================================================  =========  ============  ========================  ===========
l1a      first floorplan: u_stat_power at the west end,    +0.654     3.238         3.424 / 2.302 / 3.095     +0.118,
         plan port gates on a trunk of their own                                                              +0.112
l1b      l1a with u_stat_power at the east end             +0.160     3.356         not routed
l1c      l1a with the plan port gates on the free branch   +0.654     3.210         not routed
l1d      l1a, clk_cfg hubs of two taps                     +0.654     3.254         clk_cfg aim 2.996 routed
l1e      l1a, every clk_cfg tap on a chain of its own      +0.654     3.246         3.438 / 2.303 / 2.371     +0.118,
                                                                                                              +0.121
l1f      l1e, fine-gate leaves of at most 20 registers     +0.654     3.261         3.449 / 2.327 / 2.430     +0.228,
                                                                                                              +0.108
l1g      l1f without routed overshoot                      +0.654     3.261         3.446 / 2.318 / 2.430     +0.183,
                                                                                                              +0.109
l1h      l1f, every plan port gate on a chain of its own   +0.654     3.239         3.388 / 2.342 / 2.403     +0.151,
                                                                                                              +0.122
l1i      l1h on the RTL with PLAN_HIGH's window bit        +0.260     3.193         3.328 / 2.274 / 2.437     +0.140,
         registered in the arbiter                                                                            +0.118
=======  ================================================  =========  ============  ========================  ===========

l1e was signed off whole (section 5) and l1i is the layout that the
committed settings build (section 6).

2 Floorplan
===========

The first floorplan puts u_stat_power at the west end of the north row,
so that the farthest plan clock pin (u_plan_a.u_low's) lies about
2,700 um from the clock pins rather than about 3,200 um. Layout l1b tried
u_stat_power at the east end above the comparator, as in release 1.0's
outline, on the same netlist. It lost on both counts that the first
placement measures: setup at placement fell from +0.654 to +0.160 ns, and
the latest tap at the tree stage rose from 3.238 to 3.356 ns, at the
arbiter's power-word gate, whose registers then crowd the north-east
corner with the comparator's. The floorplan therefore stays as first
planned. Global routing at the tree stage left 24 to 34 gcell edges over
the adjusted capacity, all with free tracks, and the router ended with no
violation.

3 Clock branches
================

The plan macros' port gates hang on a trunk of their own. At the tree
stage of l1a their natural arrivals were 2.08 to 2.12 ns, against 2.25 to
2.92 ns on the free branch (l1c, u_plan_a.u_low the latest), so each takes
balance delay and none sets the insertion.

In l1a the register port's clk_cfg taps lay 645 to 2,938 um across the
band: the held pattern data near u_pattern in the west, the held write
data near the east pins. One hub took all four, and the trunk report read
3.095 ns against the 3.0 ns limit:

.. code-block:: text

     1    0.010    0.055    0.249   51.157 ^ u_register_port_g_cfg_hub2_1/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.341    0.521    0.524   51.681 ^ wire10451/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.134    0.228    0.533   52.214 ^ u_register_port_g_cfg_tap2_110154/X (sky130_fd_sc_hd__clkbuf_16)

Hubs of two taps (l1d) only moved the load onto the head (0.27 pF) and
gave 2.996 ns. With every clk_cfg tap on a chain of its own from beside
the head (l1e), the routed aim fell to 2.352 ns and the trunk report to
2.371 ns.

Sign-off of l1e failed its clock slew at tt on 23 registers of
u_tracker.fg_peak's first leaf (154.69 ps against 150 ps), a clkbuf_16 of
23 registers over 128 x 158 um. Leaves of at most 20 registers (l1f)
brought every register clock pin under 140 ps at tt, but the latest clk_smp
pin became u_plan_a.u_low's SRAM clock at 3.449 ns, 161 ps after the layout
tool's own figure. The plan branch's one hub drove four spokes of up to
1,085 um:

.. code-block:: text

   layout tool   4    0.356    0.544    0.532   14.227 ^ wire10423/X (sky130_fd_sc_hd__clkbuf_16)
   sign-off      4    0.429    0.651    0.595   14.372 ^ wire10423/X (sky130_fd_sc_hd__clkbuf_16)

Holding every routed tap at the aim (l1g) did not help (3.446 ns). With
every plan port gate on a chain of its own (l1h) no spoke is longer than
one trunk step, and the plan pins left the latest taps: 3.388 ns.

4 Extraction gap
================

The table gives, for each domain, the layout tool's insertion at the ECO
stage and the trunk report's, from OpenROAD's extraction with the rules
of the ss sign-off, which sign-off extracts alike.

=======  ======================  ======================  ======================
Layout   clk_smp                 clk_fab                 clk_cfg
=======  ======================  ======================  ======================
l1e      3.357, 3.438 (+81 ps)   2.269, 2.303 (+34 ps)   2.355, 2.371 (+16 ps)
l1f      3.288, 3.449 (+161 ps)  2.288, 2.327 (+39 ps)   2.347, 2.430 (+83 ps)
l1h      3.264, 3.388 (+124 ps)  2.281, 2.342 (+61 ps)   2.350, 2.403 (+53 ps)
l1i      3.276, 3.328 (+52 ps)   2.232, 2.274 (+42 ps)   2.405, 2.437 (+32 ps)
=======  ======================  ======================  ======================

The gap is largest where a long wire ends at the latest tap (l1f's plan
spokes), as in run G1. The routed balance of l1i aims clk_smp at 3.261 ns,
239 ps under the 3.5 ns limit, clk_fab at 2.226 ns and clk_cfg at 2.412 ns,
over 580 ps under theirs, so every domain keeps more than the 150 ps of
the largest gap seen.

5 Sign-off of l1e
=================

``make PLAN=1024 signoff`` on l1e passed 26 groups, LVS and DRC among
them, and failed clocks (the slew above). Power and ir did not run,
because the configuration named the derivative's workload by its folder,
where sign-off names the bench's runs by test alone. The own gate-enable
check then failed at every corner of both modes: the enables of the four
plan port gates started at ``u_register_port.held_addr[11]``, the held
request of clk_cfg, through the crossing's set_max_delay and hold false
path, since PLAN_HIGH's window bit went from the held address straight
into the macro select. The arbiter now takes that bit into a register with
the request's target, as it takes the target and direction (l1i). The
bench and the derivative's six mutants pass on that RTL, and the 512-slot
levels' netlists stay byte-equal.

6 Sign-off of l1i
=================

``make PLAN=1024 signoff`` on l1i gave SIGNOFF PASS in both modes, and
every project and hand-off check passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1099 s
   PASS  clocks       22 of 22 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1725 s
   PASS  lvs          11 of 11 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 2919 s
   SIGNOFF PASS dwelltrack_plan1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   LEF PINS PASS: 209 signal pins with the reference's names, edges and order
   CHECK trunk_report PASS clk_smp=3.328/0.376,clk_fab=2.274/0.250,clk_cfg=2.437/0.204,gates=0.371,ports=0.101,fine=51
   CHECK gated_share PASS 94.2
   CHECK idle_ratio PASS 6.4
   CHECK gate_enables_func_ss_100C_1v60 PASS func/ss_100C_1v60=0.659
   CHECK scan_shift PASS 10/10
   CHECK reset_states_synth PASS 0/3250
   CHECK handoff_sdc PASS 0.5ps
   CHECK readback_func_ss_100C_1v60 PASS

The read-back self-test's covered-pin case then failed to fail: its
obstruction covered release 1.0's outline only, so the derivative's east
pins stayed free. The case now covers any outline, and the self-test
passes on the derivative's views.

The table gives the worst setup and hold slack of each mode and corner,
in ns.

=========  ================  ================  ================
Mode       ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
=========  ================  ================  ================
func       +0.235, +0.456    +4.255, +0.193    +4.699, +0.091
shift      +16.105, +0.456   +17.180, +0.193   +17.624, +0.091
=========  ================  ================  ================

The worst setup path at ss is an adder tree step of the correlator,
``u_correlator.g_lane[3].u_tree_i.g_odd.lone_sum[1]`` to ``sum[14]``, and
the worst hold path at ff runs between two meter ring entries,
``g_ring[14].ring[5]`` to ``g_ring[3].ring[5]``, as in release 1.0's
outline. Static IR drop is 0.34 % on each rail (6.2 and 6.15 mV) with the
nine SRAMs at 3 mW. The own check's power of the derivative's sustained
workload at tt is 46.733 mW of standard cells at full load, 101.3 % of
release 1.4's 46.137 mW, and 2.995 mW idle (6.4 %); the SRAMs' 0.584 mW
is an estimate from their typical view.

7 Placed cells
==============

The derivative places 36,917 cells in l1i against release 1.5's 36,273 in
release 1.0's outline (+644), under the planned 37,000 (l1e placed 37,411).
The count by cause is taken from the instance names of the two final
netlists.

==============================================  ========  ========  =======
Cause                                           R15       L1i       Change
==============================================  ========  ========  =======
Synthesis, as kept after repair                 21,078    20,968    -110
Logic rebuilt by the setup repair               150       412       +262
Registers and gates named from the RTL          6,532     6,638     +106
Setup repair buffers                            6,052     5,972     -80
Hold buffers                                    472       628       +156
Transition and capacitance repair               243       261       +18
Antenna diodes and their buffers                557       738       +181
Port buffers, clock tree, SRAM pin buffers,     1,189     1,300     +111
scan output drivers
==============================================  ========  ========  =======

The new registers (a read register of each plan macro, the registered
select and window bit, the plan depth and the wider slot) add 106 named
cells, and their logic is offset by the synthesis of the other units,
which came out 110 cells smaller. The rest comes from the layout: 181
more antenna diodes, 111 more clock-tree and pin cells (the chains of the
plan and clk_cfg taps and the smaller leaves) and 156 more hold buffers.

8 Not done
==========

The derivative's hand-off views are written and checked by ``make PLAN=1024
signoff``, but its release bars, the views' checksums in the release note
and its power report against release 1.4 (make power-report) are not run.
CI's side-by-side layouts were run here one level at a time, because this
machine's layout runs were held to 6 threads; the derivative's CI step
(placement, its checks, equivalence and the early run) passed alone.
