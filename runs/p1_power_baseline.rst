.. ===========================================================================
.. p1_power_baseline.rst    power baseline of release 1.3, both outlines
.. ===========================================================================

=================================
P1 Power baseline of release 1.3
=================================

1 Run
=====

Release 1.4 must cut full-load standard-cell power by at least 15 % in both
outlines against release 1.3, with idle no higher than release 1.3's and at
most 15 % of full load. P1 measures release 1.3 once, in the form that every
later layout is compared with. ``make rel13-layouts`` unpacks commit e248c08
with ``git archive`` into build/rel13 and lays out both outlines there from
one synthesis. The final DEFs and the typical parasitics equal those of
release run r12 byte for byte (final DEF 428db74e... and 3c7c8d4a..., base
SPEF 2f7143d5...). ``make power-baseline`` then measured both layouts with
scripts/power_report.py and ran the load probes on release 1.3's RTL, at
commit fe59746 on 4 threads.

The activity is that of the idle ratio check. The sustained workload runs
on the final netlist from a random start state, and each window's activity is
the difference of two runs that write activity from the window's start and
end. Power is that of tt_025C_1v80 with the extracted parasitics of the
layout. The full-load window runs from 71,590 to 125,990 ns (4,352 clk_smp
cycles) and the idle window from 37,590 to 64,790 ns. Every pin of the
netlist has activity from the file in both windows. A report takes about
80 s per layout: five workload runs on the netlist (about 14 s each), the
windows, and the layout tool's report of every instance in three windows.

SRAM figures rest on the kit's typical-only SRAM view and are estimates.

2 Groups
========

The table gives the timer's groups. Both outlines give the figures of run
r12's idle ratio check, which the report also checks by adding up its units.

==================  ==========  ==========  ==========  ==========
Group (mW)          Base idle   Base full   Compact     Compact
                                            idle        full
==================  ==========  ==========  ==========  ==========
Sequential          1.056       26.277      1.052       26.922
Combinational       0.599       18.280      0.362       19.023
Clock network       1.723       13.020      1.739       13.161
Standard cells      3.378       57.576      3.153       59.106
SRAM (estimate)     4.526       15.072      4.526       15.072
==================  ==========  ==========  ==========  ==========

Idle is 5.9 % of full load in release 1.0's outline and 5.3 % in the compact
outline. Release 1.4 therefore needs at most 48.94 mW at full load and
3.378 mW idle in the base outline, and at most 50.24 mW and 3.153 mW in the
compact outline.

3 Units
=======

Registers keep their RTL path in the flat netlist, so each goes to the unit
of its instance under the top. A combinational cell goes to the unit of the
registers that its output reaches first, counted in cells; where registers
of several units are equally near, the unit reached by more paths of that
length wins. SRAM input pins and clock gates count as registers of their
wrapper or unit. A cell whose output reaches only ports (about 230) goes to
the registers nearest behind it, and an antenna diode to the cell that drives
its net. Clock buffers and gates make up the clock network row. The clock pin
column is the part of each unit's sequential power that its flops' clock
pins take (section 4).

==============  =====  ========  =======  ========  =======  ==========
Unit            Flops  Base      Base     Compact   Compact  Clock pins
                       full      idle     full      idle     (full)
==============  =====  ========  =======  ========  =======  ==========
front end       360    6.544     0.536    6.396     0.297    1.145
correlator      2,917  26.312    0.019    27.622    0.023    8.538
power meter     1,361  6.939     0.008    7.175     0.006    4.331
tracker         516    1.849     0.000    1.854     0.003    1.793
comparator      262    0.884     0.000    0.886     0.000    0.845
sequencer       202    0.775     0.767    0.779     0.766    0.725
SRAM arbiter    141    0.489     0.000    0.487     0.000    0.456
log control     47     0.175     0.173    0.174     0.172    0.173
cfg bridge      53     0.178     0.077    0.178     0.077    0.178
register port   244    0.011     0.009    0.011     0.009    0.011
record stream   243    0.232     0.014    0.227     0.013    0.158
reset           17     0.043     0.043    0.042     0.042    0.043
top level       3      0.035     0.009    0.020     0.008    0.011
SRAM wrappers   0      0.092     0.000    0.092     0.000
clock network          13.020    1.723    13.161    1.739
==============  =====  ========  =======  ========  =======  ==========

All figures are in mW. The sequencer is u_gate_control. Top level holds the
three region hold flops and the gate-enable logic at the gate bank. The
compact outline adds 78 spare flops and 738 other spare cells, which take no
dynamic power.

The same cells by clock region show the free-running logic: every register
on the clk_smp clock that passes no regional gate, with the combinational
cells that reach it first, whatever its unit.

======================  =====  ========  =======  ========  =======
Region                  Flops  Base      Base     Compact   Compact
                               full      idle     full      idle
======================  =====  ========  =======  ========  =======
clk_smp free-running    277    1.068     1.054    1.072     1.054
g_fe                    361    6.564     0.539    6.403     0.300
g_corr                  2,918  26.308    0.012    27.615    0.012
g_meter                 1,362  6.943     0.008    7.179     0.006
g_track                 951    3.413     0.000    3.420     0.003
clk_fab free-running    8      0.024     0.023    0.024     0.023
g_fab                   240    0.222     0.005    0.217     0.004
clk_cfg free-running    15     0.013     0.013    0.013     0.013
g_cfg                   234    0.002     0.000    0.002     0.000
======================  =====  ========  =======  ========  =======

4 Clock network
===============

The trunk is what the clock tree stage places by plan: the root, the
free-running and gate head buffers, hubs, taps and balance delays. Leaf
buffers are those that the tree builder adds below the taps. The regional
gates are the four clk_smp gates and those of the record stream and register
port. Release 1.3 has no fine gate.

=================  ======  ========  =======  ========  =======
Part               Cells   Base      Base     Compact   Compact
                   (base)  full      idle     full      idle
=================  ======  ========  =======  ========  =======
Trunk              390     4.989     1.324    5.094     1.458
Leaf buffers       293     7.994     0.388    8.029     0.270
Fine gates         0       0.000     0.000    0.000     0.000
Regional gates     6       0.037     0.011    0.037     0.011
Clock cells        689     13.020    1.723    13.161    1.739
Flop clock pins    6,366   18.407             18.410
With clock pins            31.426             31.571
=================  ======  ========  =======  ========  =======

Of the base trunk, 149 clkbuf_16 take 4.442 mW and 241 clkbuf_1 balance
delays 0.547 mW. Of the leaf buffers, 281 clkbuf_16 take 7.910 mW (286 and
8.012 mW in the compact outline).

The flop clock pins are measured by a third window: the full-load window
with every pin of every flop but its clock pin held still (no toggle, the
same time at each level), which leaves only the power that the clock pin
draws inside each flop. Flop internal power in that window is 18.407 mW of
the 26.277 mW sequential group (18.220 mW on clk_smp). A flop whose data
seldom changes takes about 3.5 uW (tracker, 516 flops, 1.793 mW of
1.799 mW).

5 Flops whose data changes
==========================

The table gives, for the flops of each unit, the share of the full-load
cycles of their clock on which D differs from Q at the edge: toggles of Q in
the window over its cycles. The figures are the same in both outlines.

==============  =====  ===========  ===========  =================
Unit            Flops  D != Q mean  Most of one  Flops under 1 %
==============  =====  ===========  ===========  =================
front end       360    46.52 %      51.6 %       8
correlator      2,917  41.41 %      51.2 %       156
power meter     1,361  34.37 %      70.8 %       181
tracker         516    0.28 %       2.9 %        474
comparator      262    0.53 %       11.6 %       226
sequencer       202    1.15 %       100.0 %      184
SRAM arbiter    141    0.56 %       2.9 %        108
log control     47     0.53 %       2.9 %        32
cfg bridge      53     0.01 %       0.0 %        53
register port   244    0.01 %       0.2 %        244
record stream   243    1.74 %       7.4 %        99
reset           17     0.00 %       0.0 %        17
top level       3      0.97 %       2.9 %        2
==============  =====  ===========  ===========  =================

The register port counts clk_cfg cycles and the record stream clk_fab
cycles. A gated flop has no edge while its gate is shut, so its share
counts the cycles of the free clock.

6 SRAMs
=======

The table gives each SRAM's accesses per cycle of its port's clock (the
share of the window in which the chip select is low) and the rising edges
at its clock pins per cycle. The figures are the same in both outlines.

=============  ========  ========  ========  ========  ===========
SRAM           Port 0    Port 0    Port 1    Port 1    Power (mW,
               accesses  edges     accesses  edges     estimate)
=============  ========  ========  ========  ========  ===========
u_log_a        0.0294    1.000     0.0376    0.246     2.651
u_log_b        0.0285    1.000     0.0365    0.246     2.651
u_pattern      0.0290    1.000     tied off            2.228
u_plan_a       0.0140    1.000     tied off            2.227
u_plan_b       0.0005    1.000     tied off            2.227
u_stat_power   0.0290    1.000     tied off            1.544
u_stat_timing  0.0287    1.000     tied off            1.544
=============  ========  ========  ========  ========  ===========

Port 0 is on clk_smp and sees every edge, although at most 3 % of the
cycles access it. Port 1 of the dwell logs is on clk_fab behind the record
stream's gate.

7 Load enables
==============

The locked bench's workload ran on release 1.3's RTL (build/rel13/rtl) with
the load probes of the register groups bound into its units
(tests/power/load_enables_control.sv and load_enables_datapath.sv). Each
probe counts the edges of its unit's clock on which the group's load enable
is asserted within the full-load window, a write of an unchanged value
included. The table divides the count by the window's 4,352 clk_smp cycles,
also for the record stream (clk_fab) and register port (clk_cfg) groups,
which count their own clock's edges. The groups are named as their fine
gates in release 1.4. The figures do not depend on the outline.

==============================================  ======  ========  =====
Group                                           Loads   Share     Note
==============================================  ======  ========  =====
u_front_end: port, held, product, diff, power   4,352   100.00 %  each
u_correlator: history, group, pair, sum, mag    4,003   91.98 %   each
u_correlator.u_peak_search.candidate            4,003   91.98 %
u_correlator.u_peak_search.best                 308     7.08 %
u_correlator.u_peak_search.found                63      1.45 %
u_meter: line, leave_prefix, lane_energy,       4,352   100.00 %  each
u_meter: lane_total, payload_prefix             4,352   100.00 %  each
u_meter.g_ring[0] to g_ring[18].ring            4,352   100.00 %  each
u_meter.payload_total                           63      1.45 %
u_tracker.entry                                 124     2.85 %
u_tracker.loop                                  189     4.34 %
u_tracker.pattern                               126     2.90 %
u_tracker.peak                                  63      1.45 %
u_tracker.search                                63      1.45 %
u_tracker.config                                0       never
u_comparator.checks                             63      1.45 %
u_comparator.record                             63      1.45 %
u_comparator.wait                               126     2.90 %
u_gate_control.lead                             63      1.45 %
u_gate_control.origin                           16      0.37 %
u_gate_control.plan_a_word                      61      1.40 %
u_gate_control.plan_b_word                      2       0.05 %
u_gate_control.slot                             71      1.63 %
u_arbiter.pattern_word                          126     2.90 %
u_arbiter.power_word                            63      1.45 %
u_arbiter.timing_word                           62      1.42 %
u_arbiter.request_data                          1       0.02 %
u_log_control.drops                             4,352   100.00 %
u_log_control.fill                              126     2.90 %
u_cfg_bridge.held                               1       0.02 %
u_cfg_bridge.report                             2       0.05 %
u_record_stream.read_data                       835     19.19 %
u_record_stream.buffer                          503     11.56 %
u_record_stream.address                         315     7.24 %
u_record_stream.queue                           63      1.45 %
u_register_port.settings                        11      0.25 %
u_register_port.response                        2       0.05 %
u_register_port.held                            1       0.02 %
u_register_port.held_pair                       0       never
u_register_port.image                           0       never
==============================================  ======  ========  =====

The report lists the 69 groups one by one
(build/power/rel13_loads/report.txt). Every datapath group loads on each
edge that its regional gate passes, which is 100 % for g_fe and g_meter and
92 % for g_corr. Every control group loads on 5 % of the cycles or fewer,
but for the dwell log's drop count (every cycle) and the record stream's
read side (up to 19 %).

8 Findings
==========

The clock cells and the flop clock pins together take 31.4 mW of the
57.6 mW at full load in release 1.0's outline (31.6 of 59.1 mW in the
compact outline). Outside the clock network, the regions of g_fe, g_corr and
g_meter take 39.8 mW, and their groups load on every edge that their gate
passes, so a fine gate gains there only where a group loads less often than
its region is open.

The control units (tracker, comparator, arbiter, sequencer, log control and
cfg bridge) hold 1,221 flops whose data changes on about 1 % of the cycles
or fewer. They take 4.3 mW, of which 4.2 mW at their clock pins, and their
groups load on at most 4.3 % of the cycles but for the log's drop count. A
fine gate that shuts a group's leaves saves the group's clock-pin power and
its share of the leaf buffers (8.0 mW at full load, 0.4 mW idle).

The SRAM estimate of 15.1 mW follows the clock edges at the macros, which
come every cycle in release 1.3. It is not part of the standard-cell target.

9 Not checked
=============

The activity comes from one seed of the random start state (the bench's
``-initreg random:1``), as in the idle ratio check. The flop clock-pin
figure rests on the library's state-dependent power with data held at its
measured level, and does not include the clock pin's load on the leaf net,
which the leaf buffers' switching power counts.
