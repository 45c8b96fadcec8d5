.. ===========================================================================
.. r14_release.rst    second release run of the dwell tracker, 1.4
.. ===========================================================================

===================================
R14 Release 1.4, second release run
===================================

1 Run
=====

R14 is the release run of commit ceeb2c6, in a fresh clone with an empty
build folder on 4 threads, placed beside the lock so that the sign-off
command compares the locked limits. It differs from run R13's commit
a70e951 only in the hand-off SDC check, which now times the hand-off
constraints in OpenROAD, as it already timed the project's (section 2).
The steps and their order are those of R13: synthesis, then ``make
signoff`` and ``make signoff OUTLINE=compact`` side by side with release
1.3's layouts rebuilt from e248c08 for the power baseline, then the release
bars of both outlines and the power reports, then drill E2. Metal revision
1 ran again at the same commit in a clone of its own.

====================================  ==========  ==================================
Step                                  Time        Result
====================================  ==========  ==================================
``make synth``                        0 min       done
``make signoff``                      31 min      SIGNOFF PASS, every project and
                                                  hand-off check passed
``make signoff OUTLINE=compact``      28 min      SIGNOFF PASS, every project and
                                                  hand-off check passed
``make rel13-layouts``                2 min       release 1.3's two layouts
``make release``                      20 min      SIGNOFF PASS, 30 passed, record 21 of 21
``make release OUTLINE=compact``      17 min      SIGNOFF PASS, 31 passed, record 21 of 21
``make power-report``, both outlines  6, 3 min    80.1 % and 80.5 % of release
                                                  1.3's full load, PASS
``make drill-e2``                     3 min       six pins over 0.75 ns, fails,
                                                  as in r13
``make revision-1`` and checks        8 min       no misses, layout equal to r12's
``make revision-1-signoff`` and       20 min      SIGNOFF PASS, 30 passed; hand-off
hand-off checks                                   SDC within 0.5 ps, read-back passed
====================================  ==========  ==================================

The final DEF of each outline is byte-equal to R13's (SHA-256 fc23ff0c...
in release 1.0's outline, 3207b3a8... in the compact outline), and so is
every file of both hand-off folders, so every figure of R13's layouts
stands for R14.

2 The hand-off SDC check
========================

R13 found the hold slack of ``rec_tready`` at ss 37.7 ps lower under the
compact outline's hand-off constraints than under the project's (0.8274
against 0.8651 ns). The check timed the project's constraints in OpenROAD,
sign-off's timer, and the hand-off constraints in the layout tool. Timed
in OpenROAD, the same hand-off constraints give 0.8654 ns on that path,
0.3 ps from the project's.

The worst hold path of the port runs from ``rec_tready`` through an
a32oi_1 to ``u_record_stream.rec_tlast``, and both B1 and B2 of that cell
follow the port. The cell's delay from B2 to Y, from the same SPEF, input
slew and load, is 0.1303 ns in OpenROAD; the layout tool lowers it by
33.0 ps before the early derate, and the output slew by 15.8 ps, for
inputs that switch together, which OpenROAD does not model. With the
derate and the next cell's faster input, the data arrived 37.3 ps earlier. The same path in release 1.0's outline differs by 36.4 ps,
but it is not that port's worst path there (``rec_tvalid`` is, whose
cells have one input each on the path), so the check passed there at 2.4
ps. The earlier explanation in run P2, section 8, that a port buffer
standing away from its pin caused the 36 ps of an earlier start, was
wrong.

The hand-off constraints are plain numbers, and the check is meant to
compare them with the project's constraints, not two timers, so both are
now timed in OpenROAD on the DEF that sign-off timed (commit ceeb2c6). The
check's five bad cases still fail, each with its own message. An
integrator whose timer models inputs that switch together reads up to
37.7 ps less hold slack at ``rec_tready`` (integration notes, section 2).

=========== ============== ========================= ==========================
Outline     Mode, corner   Largest setup difference  Largest hold difference
=========== ============== ========================= ==========================
1.0         func, ss       +0.4 ps (scan_out[1])     +0.4 ps (rec_tdata[12])
1.0         func, ff       -0.4 ps (cfg_addr[4])     -0.4 ps (cfg_rdata[18])
1.0         shift, ss      -0.4 ps (smp_tdata[16])   +0.4 ps (rec_tdata[12])
1.0         shift, ff      -0.4 ps (cfg_addr[3])     -0.4 ps (cfg_rdata[18])
compact     func, ss       +0.4 ps (scan_in[8])      -0.3 ps (scan_in[0])
compact     func, ff       -0.4 ps (rec_tdata[16])   -0.5 ps (cfg_rdata[19])
compact     shift, ss      -0.4 ps (rec_tdata[15])   -0.3 ps (scan_in[0])
compact     shift, ff      +0.4 ps (scan_in[8])      -0.5 ps (cfg_rdata[19])
=========== ============== ========================= ==========================

3 Result
========

Both outlines ended in SIGNOFF PASS in the ``func`` and ``shift`` modes,
with every project and hand-off check passing, and their release bars in
SIGNOFF PASS with nothing open. The figures of both layouts:

================================== ====================== ======================
Item                               Release 1.0 outline    Compact outline
================================== ====================== ======================
Setup slack, ss, func              +0.078 ns              +0.217 ns
Hold slack, ss and ff              +0.423, +0.111 ns      +0.512, +0.136 ns
Scan shift setup, ss               +15.96 ns              +16.36 ns
clk_smp insertion, skew            3.225 ns, 0.297 ns     3.214 ns, 0.377 ns
clk_fab insertion, skew            2.340 ns, 0.199 ns     2.440 ns, 0.211 ns
clk_cfg insertion, skew            2.592 ns, 0.288 ns     2.621 ns, 0.254 ns
Regional gate clock pins           0.382 ns               0.395 ns
Gated share                        95.3 %                 95.3 %
Gate enables, least slack          +0.462 ns              +0.392 ns
Full-load standard cells           46.137 mW (80.1 %)     47.567 mW (80.5 %)
Idle standard cells                2.297 mW               2.414 mW
Static IR drop                     0.29 %                 0.30 %
Placed cells                       36,273                 38,060
Hand-off SDC against sign-off      0.4 ps                 0.5 ps
================================== ====================== ======================

Drill E2 on release 1.4's compact base gave r13's result again, its limit
report equal byte for byte: six pins on two nets over the 0.75 ns
transition limit (worst 1.34 ns, at a spare xor2 taken as a repeater), with
setup at +0.216 ns at ss and hold at +0.154 ns at ff (specification,
section 14.7).

Metal revision 1 of release 1.2's compact chips, rebuilt at ceeb2c6 from
release 1.3's RTL, gave a patch equal to eco/revision_1.tcl and a patched
layout whose final DEF equals run r12's byte for byte (e3e4dcc5...). Its
sign-off passed, and its hand-off SDC check, now in OpenROAD as well,
passed within 0.5 ps (2.9 ps in R13 with the layout tool).

The power reports label the layouts ``ceeb2c6``: the sign-off record and
the pictures that ``make signoff`` writes in the clone came out equal to
the committed ones, so the clone stayed clean.

4 Lines of the logs
===================

::

    release 1.0 outline, make signoff, then make release
    SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK gated_share PASS 95.3
    CHECK handoff_sdc PASS 0.4ps
    CHECK idle_ratio PASS 5.0
    CHECK scan_shift PASS 10/10
    CHECK trunk_report PASS clk_smp=3.225/0.297,clk_fab=2.340/0.199,clk_cfg=2.592/0.288,gates=0.382,fine=49
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults

    compact outline, make signoff OUTLINE=compact, then make release OUTLINE=compact
    CHECK gated_share PASS 95.3
    CHECK handoff_sdc PASS 0.5ps
    CHECK idle_ratio PASS 5.1
    CHECK scan_shift PASS 10/10
    CHECK trunk_report PASS clk_smp=3.214/0.377,clk_fab=2.440/0.211,clk_cfg=2.621/0.254,gates=0.395,fine=49
    LEF PINS PASS: outline and 211 pins equal to the reference
    SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 994 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults

    make power-report, both outlines
    CHECK power_compare PASS 80.1/5.0
    CHECK power_compare PASS 80.5/5.1

    drill E2 on release 1.4's base
    Timing:       setup_ss 0.216 hold_ss 0.590 setup_ff 4.679 hold_ff 0.154 ns
    MISS 6 slew, capacitance or fanout violations after the patch, see eco_limits.txt

    metal revision 1, rebuilt from release 1.3's RTL
    patch derived again equals eco/revision_1.tcl
    GDS LAYERS PASS: 6 layers differ, all metal-only
    no misses: every slack, slew, capacitance and fanout limit met
    SIGNOFF PASS dwelltrack_revision_1: 30 passed; not applicable: rebuilt, levels, faults, record
    CHECK handoff_sdc PASS 0.5ps
