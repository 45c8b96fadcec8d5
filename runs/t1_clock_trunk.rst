.. ===========================================================================
.. t1_clock_trunk.rst    clock trunk structure at the tree stage
.. ===========================================================================

====================================
T1 Clock trunk structure
====================================

1 Question
==========

The planned trunk puts each regional gate at the band's south edge and
reaches every tap through placed clock buffers, with the tree builder working
only below the taps. The question was how the trunk buffers are arranged so
that clk_smp stays within 3.5 ns of insertion and 0.6 ns of skew at ss, and
clk_fab and clk_cfg within 3.0 ns and 0.5 ns. All figures here come from the
tree stage (``flow/cts.tcl``) on placement estimates with 5 % OCV, before
routing. The RTL grew from 5,142 to 5,871 clk_smp sinks between the fourth
and fifth trial.

2 Trials
========

Each trial changed the trunk for a cause found in the clock paths of the one
before. The table gives the latest tap before balance and the final clk_smp
figures. In trials 1 and 2 the balance aimed at the latest tap of each
round, so its delay cells raised the aim too, and later trials keep the aim
of the first round.

=====  ================================================  ===========  ==========  ========
Trial  Trunk                                             Latest tap   Insertion   Skew
=====  ================================================  ===========  ==========  ========
1      A chain of five clkbuf_8 from the gate to each    not kept     4.40 ns     0.59 ns
       tap, 450 um steps
2      Each new tap branches off the nearest trunk       7.25 ns      8.37 ns     0.30 ns
       buffer
3      Hubs: taps grouped by place, four a group, one    3.93 ns      3.91 ns     0.29 ns
       chain to each group's hub, clkbuf_8 at 700 um
4      As 3, clkbuf_16 at 1,000 um                       3.20 ns      3.46 ns     0.38 ns
5      As 4 on the larger RTL                            3.40 ns      3.68 ns     0.46 ns
6      As 5, first buffer of each chain beside a         3.18 ns      3.21 ns     0.27 ns
       buffer that drives more than two chains
=====  ================================================  ===========  ==========  ========

3 Findings
==========

In trial 1 the gate drove five long first segments (96 fF, 0.45 ns slew at
``g_corr.u_icg/GCLK``), so the gate alone took 0.70 ns and the next buffer
0.45 ns. Every trunk stage cost about 0.29 ns whatever its length, because
the wire delay is small next to the buffer's own delay.

In trial 2 the nearest-buffer rule built serial paths of up to eleven
stages toward the dense g_track region, so that tap came at 7.25 ns.

Trials 3 and 4 showed that fewer and stronger stages help most. A step of
1,000 um still gives under 0.2 ns of slew on met4 and met5.

In trial 5 the latest pin was ``u_stat_timing.u_macro/clk0``. Its path ran
through a buffer that ``repair_design`` had put on the g_track head net,
which fed five hub chains with 0.46 pF and reached 0.70 ns of slew. Trial 6
puts the first buffer of every chain beside a head or hub that drives more
than two chains, so that the head drives short wires only.

Balance adds clkbuf_1 delay cells ahead of the tap buffers of early taps.
With 0.16 ns taken per cell the taps overshot the aim by up to 0.08 ns, and
0.20 ns per cell keeps them below it.

4 Result
========

Trial 6 became the flow. The tree stage reports the figures below at ss.

=========  =========  ==========  ========  =================
Clock      Sinks      Insertion   Skew      Target
=========  =========  ==========  ========  =================
clk_smp    5,871      3.21 ns     0.27 ns   3.5 ns, 0.6 ns
clk_fab    250        2.47 ns     0.22 ns   3.0 ns, 0.5 ns
clk_cfg    243        2.95 ns     0.24 ns   3.0 ns, 0.5 ns
=========  =========  ==========  ========  =================

Every regional gate's clock pin sees 0.40 ns. The routed figures are in the
records of the sign-off runs.
