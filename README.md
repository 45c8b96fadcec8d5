# Seriema-DwellTrack

Seriema-DwellTrack is the beam-hopping dwell tracker and illumination verifier
of a satellite gateway's monitor ASIC, one hard block (`dwelltrack`) on sky130
with sky130_fd_sc_hd cells and seven sky130 SRAMs. It takes four complex 8-bit
samples per clk_smp cycle (80 MHz), finds each monitored dwell's header by
differential correlation over L = 40 symbols, measures its power, tracks its
timing with a second-order loop, checks it against the hop plan and writes a
four-word record per dwell to an AXI4-Stream on clk_fab. A request and
acknowledge register port on clk_cfg loads the plan, patterns and beam
statistics, and from metal revision 1 masks each class of violation from
`viol_flag`. Four regional clock gates behind a planned clock trunk keep
idle power at 5 to 7 % of full load, and from release 1.4 fine-grain clock
gates on register groups and SRAM ports (59 of them from release 1.8), and
a gated ring in place of the meter's sample line, bring full-load
standard-cell power to 79.6 % of release 1.3's (80.8 % in the compact
outline). From release 1.5 a second
speed grade, `dwelltrack_100`, takes 400 MS/s with clk_smp at 100 MHz in
release 1.0's outline, with the same pins, function and register map.
From release 1.6 a derivative, `dwelltrack_plan1024`, holds hop plans of
up to 1,024 slots in nine SRAMs in an outline of its own.

![Routed layout of release 1.0's outline, release 1.10, run r28](doc/layout.png)
![Routed layout of the compact outline, release 1.10, run r28d](doc/layout_compact.png)
![Fine gates (red) and their leaf buffers (cyan) of release 1.0's outline, release 1.10, run r28](doc/layout_fine_gates.png)
![Fine gates (red) and their leaf buffers (cyan) of the compact outline, release 1.10, run r28d](doc/layout_compact_fine_gates.png)
![Spare-cell islands of the compact outline in yellow, repeater spares in cyan, release 1.10, run r28d](doc/layout_compact_spares.png)
![Release 1.2's compact layout with the spares that the metal-only patch of revision 1 uses in red, run E1 attempt 7](doc/layout_revision_1_spares.png)

The same netlist is laid out in two outlines. Release 1.0's outline (first)
is 2,742 x 1,836 um, with the plans, the pattern SRAM and the power
statistics in the north row, the two dwell logs and the timing statistics
in the south row, and the clock pins and the gate bank in the channel
between the dwell logs. The compact outline (second) is 2,487 x 1,510 um
(3.755 mm2) for a chip row of four instances: the pattern and plan SRAMs
in the north row, and the statistics SRAMs at the ends of the south row,
either side of the dwell logs (specification, section 13). The third and
fourth pictures mark the fine gates of release 1.4 and their leaves
(specification, section 12), with the ten gates that releases 1.7 and 1.8 add
for the payload slots and wait entries. The compact outline carries 78 islands of
spare cells for metal-only ECOs (fifth picture), with strong repeaters
beside the control registers (specification, section 14).
Compact chips already made with release 1.2 take metal revision 1 as a
metal-only patch of mcon to met3 through release 1.2's spares (last
picture).

## Status

**Release 1.10** is commit `76901a4`. A monitored slot is handed to the
tracker with a start checked against the monitored slot handed before it,
over a plan distance counted up to 196 cycles, and a slot that a frame
sync moves to before its read is still taken with its record. Frame syncs
up to 16 cycles from their predicted starts therefore lose no record in
any level wherever at most two of them come between the fetches of two
monitored slots, whatever unmonitored slots, skipped slots or another
plan's frames lie between them (specification, sections 5.3 and 6.3;
design review results, sections 13 and 14):

* With o_b + phi up to 256 samples and dwells that syncs bring 16 cycles
  closer than the minimum spacing, up to four contexts wait in the tracker
  at once, and it asserts that a slot always finds its entry free
  (specification, section 6.3; design review DW-8).
* A slot's start takes the syncs that come before its fetch, so the syncs
  between the fetches of two monitored slots move only the second. Where
  they move it 17 to 32 cycles closer than the plan, it is handed exactly
  16 cycles closer, and the one-bit epoch that tells the tracker of a
  dwell moved closer flips exactly when a handed slot is closer than the
  plan (DW-11).
* The plan distance of that check is counted up to 196 cycles, the
  minimum spacing plus the widest offset difference of the operating
  range, so a slot far in the plan from the monitored slot before it keeps
  its S_i unless syncs bring the two within 180 cycles (DW-12).
* Once a slot has been taken on time since the start, a monitored slot
  whose take a sync moved to 1 to 31 cycles before its read is taken at
  the read with its record. After a slot of 16 to 18 cycles one early sync
  brings the take up to 3 cycles before the read (DW-13).

Each rule has a case of the bench that fails on release 1.9's RTL of every
level and passes on release 1.10's (bench README, section 3.5). In the
100 MHz grade the sequencer's window compares and credited origins take
the count in every cycle, the repairs before detailed routing keep 0.25 ns
of setup slack in hand, and the ECO stage splits fine-gate leaves whose
registers span more than 280 um (specification, sections 16.2 and 16.4).
Where the outline carries spare islands, a logic cell that any repair
legalizes into a macro halo or blocked pocket moves to the nearest free
site outside them (run record R28 Release 1.10).

Four release runs built the levels from clean checkouts beside the lock
(run record R28 Release 1.10), each at 4 threads a layout stage:

* r28: release 1.0's outline (`make signoff`, `make release`,
  `make power-report`), at `c190392`;
* r28d: the compact outline (the same with `OUTLINE=compact`), at `093e799`;
* r29r: the 100 MHz grade (`make signoff GRADE=100` and
  `make power-report GRADE=100`), at `76901a4`;
* r30: the derivative (`PLAN=1024`), at `7bcca58`.

The final DEFs of r28, r28d and r30 rebuilt at `58e0c1f`, whose RTL,
constraints and layout scripts are those of every later commit for those
levels, equal theirs byte for byte. Release 1.0's outline, the compact
outline and the derivative ended in SIGNOFF PASS in `func` and `shift`
with every project and hand-off check passing, and in SIGNOFF PASS under
the release bars.

**The 100 MHz grade is not signed off in release 1.10.** Its layout at `76901a4` meets 10 ns in sign-off's slack, electrical and clock checks (+0.027 ns, hold +0.106 ns at ff), but its full-load energy per sample is 105.8 % of release 1.4's (61.017 mW at 10 ns), over the bound of 105 %, and its whole sign-off run did not finish: the last one stopped in the hand-off views on a parasitics file that a second run in the same tree was writing. Three layouts with the count masked missed 10 ns (run record R28).
Its last signed-off layout is release 1.9's (`e96fbe9`, run r26), whose RTL
keeps the two faults that release 1.10 mends (DW-12 and DW-13). The grade's
miss stands in tb/pending.

The table gives the targets against the results of the four levels, all
from the release runs above. SRAM timing and power rest on the kit's
typical-only SRAM views and are estimates.

| Target | Limit | 1.0 outline | Compact | 100 MHz grade | Derivative | Source |
|---|---|---|---|---|---|---|
| Die area | 1.0 and grade: 5,034,000 to 5,035,000 um2; compact: at most 3,800,000 um2, release 1.2's outline; derivative: at most 6,600,000 um2 | 5,034,422 um2 | 3,754,707 um2, frozen | 5,034,422 um2 | 6,358,125 um2 | sign-off, goals and frozen |
| LEF outline and pins | compact: release 1.2's; grade: release 1.4's; derivative: release 1.5's names, order and edges | | equal | equal | equal | LEF check |
| clk_smp period, ss 1.60 V 100 C | 12.5 ns (grade 10 ns) | setup +0.378 ns | +0.386 ns | +0.010 ns | +0.376 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.526, +0.113 ns | +0.603, +0.147 ns | +0.543, +0.111 ns | +0.530, +0.120 ns | sign-off, func |
| Scan shift at 25 MHz | 40 ns | setup +16.16 ns | +16.32 ns | +16.04 ns | +15.59 ns | sign-off, shift |
| Transition, capacitance, fanout, clock slew | 0.75 ns, library, library, 150 ps at tt | met | met | met | met | sign-off, electrical and clocks |
| clk_smp insertion, skew | 3.32 ns (1.0 outline and grade), 3.25 ns (compact), 3.5 ns (derivative); 0.6 ns | 3.147, 0.405 ns | 3.119, 0.377 ns | 3.207, 0.335 ns | 3.019, 0.351 ns | trunk report |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns (compact 2.8 ns) | 2.352, 0.232 ns | 2.430, 0.193 ns | 2.426, 0.236 ns | 2.269, 0.211 ns | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns (compact 2.8 ns) | 2.800, 0.263 ns | 2.605, 0.189 ns | 2.857, 0.249 ns | 2.380, 0.192 ns | trunk report |
| Regional gate clock pins after their clock pin: clk_smp, clk_fab, clk_cfg | 0.8, 0.8, 0.8 ns (compact 0.45, 0.4, 0.4 ns) | 0.389, 0.261, 0.361 ns | 0.402, 0.260, 0.351 ns | 0.382, 0.262, 0.376 ns | 0.371, 0.258, 0.355 ns | trunk report |
| Regional gate clock pin to its latest leaf: clk_smp, clk_fab, clk_cfg | compact: 2.85, 2.4, 2.4 ns | | 2.718, 2.170, 2.254 ns | | | trunk report |
| Port registers from the mean clock arrival | grade and derivative: 0.5 ns | | | 0.093 ns | 0.139 ns | trunk report |
| Leaves behind the fine gates | drive 8 or more | 59 gates, met | 59, met | 59, met | 61, met | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 92.2 % | 92.2 % | 92.2 % | 91.3 % | gated share |
| Gate enables, every corner of both modes | slack at least 0, no exception | at least +0.426 ns | +0.384 ns | +0.275 ns | +0.409 ns | gate enables |
| Full-load standard-cell power | 80 MHz: at most 85 % of release 1.3's; grade: energy per sample at most 105 % of release 1.4's; derivative: at most 105 % of release 1.4's 46.137 mW | 46.539 mW, 80.8 % | 48.280 mW, 81.7 % | 59.695 mW, 103.5 % | 47.156 mW, 102.2 % | power report |
| Idle standard-cell power | at most 15 % of full load (80 MHz: at most release 1.3's) | 2.832 mW, 6.1 % | 2.485 mW, 5.1 % | 2.970 mW, 5.0 % | 3.164 mW, 6.7 % | power report |
| Static IR drop per rail | 3 % | 0.29 % | 0.29 % | 0.37 % | 0.33 % (nine SRAMs at 3 mW) | sign-off, ir |
| Spare share, farthest cell from a spare, control register from a repeater | compact: 1 to 2.5 %, 150 um, 150 um | | 2.17 %, 143.5 um, 136.6 um | | | spare check |
| Reacquisition, samples per clk_smp cycle | at most 16 cycles, 4.0 | 15, 4.0 | 15, 4.0 | 15, 4.0 | 15, 4.0 | specification 6.3, bench |
| Placed cells | about 35,000 (grade 38,000, derivative 37,000) | 44,750 | 49,134 | 48,434 | 44,940 | sign-off |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 93.3 %, 90.0 % | 93.3 %, 90.0 % | 93.3 %, 90.0 % | 90.0 %, 95.0 % | sign-off, mutants |
| Lines and branches covered | 90 % | 99.8 %, 99.0 % | 99.8 %, 99.0 % | 99.8 %, 99.0 % | 99.8 %, 99.0 % | sign-off, coverage |
| Hand-off SDC against sign-off, read-back | 10 ps, 20 ps | 0.4 ps, passed | 0.5 ps, passed | 0.4 ps, passed | 0.5 ps, passed | hand-off checks |

Placed cells rose by 1,700 to 2,000 in release 1.0's outline and the
compact outline against release 1.8, by 255 in the derivative, and fell by
999 in the grade; synthesis gives nearly the same count, and the repair
after placement the rest (run record R25). The planned count is a plan
figure; the limit is twice it.

Lines of the release runs' logs (sign-off command, then the project's
checks):

```
r25, release 1.0's outline at d89be2d: make signoff (second run), make release, make power-report
SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK idle_ratio PASS 6.1
CHECK trunk_report PASS clk_smp=3.147/0.405,clk_fab=2.352/0.232,clk_cfg=2.800/0.263,gates=0.389/0.261/0.361,fine=59
CHECK gated_share PASS 92.2
CHECK handoff_sdc PASS 0.4ps
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults
CHECK power_compare PASS 80.8/6.1

r25c, compact outline at e96fbe9: the same with OUTLINE=compact
SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
CHECK idle_ratio PASS 5.1
LEF PINS PASS: outline and 211 pins equal to the reference
CHECK trunk_report PASS clk_smp=3.119/0.377,clk_fab=2.430/0.193,clk_cfg=2.605/0.189,gates=0.402/0.260/0.351,leaves=2.718/2.170/2.254,fine=59
CHECK gated_share PASS 92.2
CHECK handoff_sdc PASS 0.5ps
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults
CHECK power_compare PASS 81.7/5.1

r26, 100 MHz grade at d89be2d: the same with GRADE=100
SIGNOFF PASS dwelltrack_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK idle_ratio PASS 5.0
LEF PINS PASS: outline and 211 pins equal to the reference
CHECK trunk_report PASS clk_smp=3.207/0.335,clk_fab=2.426/0.236,clk_cfg=2.857/0.249,gates=0.382/0.262/0.376,ports=0.093,fine=59
CHECK gated_share PASS 92.2
CHECK handoff_sdc PASS 0.4ps
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
CHECK power_compare PASS 103.5/5.0

r27, 1,024-slot derivative at d89be2d: the same with PLAN=1024
SIGNOFF PASS dwelltrack_plan1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK idle_ratio PASS 6.7
LEF PINS PASS: 209 signal pins with the reference's names, edges and order
CHECK trunk_report PASS clk_smp=3.019/0.351,clk_fab=2.269/0.211,clk_cfg=2.380/0.192,gates=0.371/0.258/0.355,ports=0.139,fine=61
CHECK gated_share PASS 91.3
CHECK handoff_sdc PASS 0.5ps
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack_plan1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
CHECK power_compare PASS 102.2/6.7
```

The hand-off views are written by `make handoff` into build/handoff/, by
`make handoff OUTLINE=compact` into build/handoff_compact/, by `make
handoff GRADE=100` into build/handoff_100/, by `make handoff PLAN=1024`
into build/handoff_plan1024/, and by `make
revision-1-handoff` into build/handoff_revision_1/: GDS, a compact LEF
abstract (release 1.2's for the metal-only patch), the routed netlist,
Liberty views of both modes and SPEF at ss, tt and ff, plain SDCs per mode
and corner, the trunk report of each corner and the power of both workload
phases, and for the compact outlines the list of spare cells, with the
used ones marked for the patch. A rebuild of the same layout gives the same
bytes. The integration notes say how a chip top uses them, with sections of
their own for the compact outline, for spares and metal-only ECOs, and for
the two choices of the compact chips.

A metal-only ECO is a patch under eco/ that the ECO stage applies to a
routed compact layout: nets that gain a pin keep their wires and take a
branch, nets that lose one are rerouted, new nets are routed on met1 to
met3, and nothing else moves. The stage then compares the held layers of
every net, the nets and cells against the base, and times the result at ss
and ff; the GDS is compared with the base layer by layer, and the LEF
abstract byte for byte. Revision 1's patch is derived from the RTL by
scripts/eco_patch.py; its seventh attempt met every limit after six that
left nets over the transition limit (runs, E1).

Weaknesses that stay open:

* Revision 1's patch script decides which register pins changed by
  simulation, full enumeration of small cones and decision diagrams, and
  checks the patched netlist by simulation; the sign-off equivalence of the
  patched layout then proves every compare point of it against the new
  netlist. One mutant of the revision's logic (the masks' reset value in
  clk_smp) cannot show at a port, because the restore replaces the masks
  before any record; it is left out of CI's mutant list and the check
  fails with it.
* The metal-only patch uses 69 of release 1.2's spares and leaves 36 of
  them the last free spare of their function within 150 um of some cells,
  so later metal fixes of those chips find fewer spares near the register
  port. Its used spare flops are stitched into the scan chains, and its
  ECO stage times the functional mode only; the shift mode is timed by its
  sign-off.
* The repeater share of the revised spare base (one repeater for each 64
  control registers) was set from drill E2, the one change that tried it,
  and the patch script's use of repeaters was tuned on that drill too.
  Drill E2's patch keeps setup at +0.179 ns at ss, because its
  register-port logic spans several islands with one spare flop each.
* The sign-off mutant runs still list the two mutants that hold g_fe and
  g_meter open, because their bench may not look inside the block. The
  project's gate check, which binds to the clock gate cells, catches both
  (in CI). Bit 1 of a square is always 0, so that survivor is equivalent.
  The control survivor copies the reported plan state a few cycles early,
  which lies inside the restore windows of the specification, section 8.4.
* The gate check allows 32 and 64 cycles after a record, a request or a
  handover. Those margins are the bench's, because the specification bounds
  none of them.
* Records of a dwell log bank that the reader had acknowledged are lost
  without a count at a reset of `rst_fab_n`, as the specification states,
  because the writer cannot tell how many of them were sent.
* A record dropped for want of a free dwell log bank is counted in DROPS
  but sets no `viol_flag`, even with an unmasked violation, because the
  flag is set only as a record is written (interface description,
  section 2).
* After a reset of `rst_cfg_n` alone, a later reset of `rst_smp_n` alone
  brings the reset values of THRESH and LOOP into the datapath, masks
  clear, unless the host has written either register in between, because
  the restore carries what clk_cfg holds (interface description,
  section 3.2).
* In release 1.4, clk_smp insertion keeps 275 ps to its 3.5 ns limit
  in release 1.0's outline and 86 ps to the compact outline's 3.3 ns
  budget, at least release 1.3's margins. The correlator's delay line, tree
  stages and magnitudes stay ungated, because their gates put the latest
  registers 0.1 to 0.2 ns over those margins in three attempts at the trunk;
  that leaves about 7 mW of measured saving unused (runs, P2).
* Hold at ff is +0.111 ns in release 1.0's outline and +0.136 ns in the
  compact outline of release 1.4, and +0.055 ns in the metal-only patch of
  release 1.2 (release 1.2's own figure), against +0.100 ns in release 1.0.
* The spares cover every part of the core where cells stand, but not the
  13 repeaters and clock buffers that the flow places at SRAM pins inside
  halos and blocked pockets (up to 339 um from a spare), nor the ties of
  unused SRAM pins. The planner's reach bounds the spare distance only for
  compact islands: an island at the end of a row segment spreads up to
  38 um, so the 150 um figure rests on the spare check's measurement of
  every placed cell (143.4 um).
* The mix has no full adder and no a22o, although the netlist uses them
  most after the flops (4,411 and 1,377 cells), because with them the
  spares would take 3.0 % of the standard cells. A sum bit or an a22o is
  rebuilt from spares of neighbouring islands, up to about 276 um apart.
  Single-drive inverting gates of the netlist drive a wire to a spare only
  over about 20 um within the transition limit, and no routing room on
  met1 to met3 is reserved for fixes.
* A net with wire on met4 or met5 (3,253 of 40,139 nets, 11 of 325 clock
  leaves) may take a branch but not lose a pin in a metal-only ECO; a fix
  that needs that joins the signal elsewhere. Neither drill lost a pin on
  such a net.
* A used spare flop of the drills stays off the scan chains; drill d2's
  copy is such a flop. Revision 1's patch stitches its nine.
* The compact LEF abstract keeps release 1.2's outline and pins, but the
  new compact layout's pin antenna figures and a few met3 obstruction
  slivers at the east edge differ, since the block was routed anew.
* The compact outline's statistics SRAMs stand one halo (about 20 um) from
  the dwell logs, so the wires of their control pins and of u_log_a's clock
  run unbuffered through those gaps, and their tied port-1 pins route in
  the 10 um die margin. Widening the gaps to 40 um would leave 0.2 % to the
  area limit.
* Moving the tracker's pattern bank onto its loads by script gave less
  slack than the placer's own choice (run record C1 Trials of the compact outline), so the
  compact outline relies on timing-driven placement for it; the placement
  stage reports its paths.
* The layout tool's own parasitic extraction gave 8 % more capacitance than
  sign-off's from the same rules, so the hand-off parasitics and SDCs are
  written by OpenROAD (Tools, section 4).
* The layout tool's timer speeds up a min-path cell whose inputs switch
  together, and sign-off's timer does not. The hand-off check times both
  sets of constraints in sign-off's timer; a chip team whose timer models
  such switching reads up to 37.7 ps less hold slack at `rec_tready`
  (0.827 ns at ss in the compact outline; integration notes, section 2).
  The flow's hold repair runs in the layout tool, so it is the more
  pessimistic of the two.
* The netlist view has no supply connections, taps or fill, so it serves
  simulation and timing and not the chip's LVS.
* The read-back top routed every signal pin but did not run its own met5
  straps over the LEF's supply lanes.
* In sign-off's comparison of the final netlist with the RTL, about 860 of
  19,577 compare points (the power-statistic and correlator arithmetic)
  rest on 20,000 random cycles rather than a proof. The equivalence check of
  CI runs with three clocks and so leaves glitches on clocks and resets
  unchecked.
* Gate-level runs of the reset tests with the project's unit-delay flop
  models fail on every netlist, the synthesized one too, at checks that a
  flag clears at once on a reset; with no flop delay they pass. The
  sign-off bench on the netlist passes.
* The IR drop inside the block adds to the chip grid's drop up to its edges.
* That release 1.4 keeps release 1.3's function rests on simulation: the
  equivalence checker found the two RTLs not equivalent, as it must with
  the SRAM clocks gated and the meter's line turned into a ring, and does
  not take a reference as the candidate (runs, P2). The sign-off rtl check
  proves each netlist against release 1.4's RTL.
* Of the 59 fine gates, 30 carry function: their registers have no load
  condition behind the gate, so a gate held open breaks the function, which
  the bench catches. The other 29 change only power when held open, which
  only the opening check catches, against the load shares of release 1.3
  and the planned shares of release 1.4 (of release 1.8 for the gates of
  the payload slots and wait entries, whose release 1.3 bounds are those of
  the groups they split or whose load they share) in one workload window;
  a gate that opened wider only outside that window would pass it.
* The sequencer's plan words keep their load condition and no gate, because
  a gate held open would only reload the SRAM's held output, which the
  sign-off mutant proof, leaving the SRAM out, judged a survivor.
* Each SRAM port is clocked only on access cycles through a fine gate. The
  read data's holding between accesses and the port's timing with a gated
  clock rest on the kit's typical view and the project's SRAM model.
* A used spare flop that copies a fine-gated register must take a leaf of
  that register's fine gate (specification, section 14.5). No drill has
  exercised that, since drill E2 patches release 1.2's RTL, which has no
  fine gate.
* Drill E2 on release 1.4's compact base (release 1.2's RTL laid out by
  release 1.4's flow, revision 1's patch) failed with release 1.4's patch
  script, six pins on two nets over the 0.75 ns transition limit. The
  script now keeps repeaters for the spare gates that need them, and the
  drill meets every limit of the ECO stage with its worst pin at 0.68 ns
  (setup +0.216 ns, hold +0.154 ns at ff), a margin that only the stage's
  own extraction measured (runs, E3). Revision 1 of release 1.2's chips
  does not use that base.
* The recovery stage's saving was measured in release 1.0's outline only.
* Sign-off saw one net of a compact layout 36 % slower than the flow's own
  extraction with the same rules (0.75 against 0.55 ns at its driver).
  A rebuild of that layout showed the cause: the layout tool's extraction
  gave the net 0.070 pF of wire against OpenROAD's 0.096 pF, mostly
  coupling, and each timer reproduced the other's slew from the other's
  parasitics (Tools, section 4). The ECO stage, which extracts in the
  layout tool, therefore repairs every transition over 0.55 ns, and no
  stage of the flow reads OpenROAD's extraction.
* Placed cells rose to 36,273 in release 1.0's outline and 38,060 in the
  compact outline (34,707 and 35,890 in release 1.3), mostly repair and
  hold buffers that the recovery's repair rounds add after downsizing
  (runs, P2).

Weaknesses of the 100 MHz grade found so far:

* Of 32 mutants of the grade's early enables, 21 fail the bench at 10 ns
  (make check-grade-mutants, in CI) and 11 survive every run, kept under
  tests/cases/grade_mutants/survivors/ with their reasons: equivalent ones,
  ones that change only a reset value that no output can see, ones that
  only open g_fe, g_corr and g_meter a cycle or two early, and one that
  needs a predict whose window opens one cycle after it, which would need
  dwells closer than the minimum spacing or offsets outside the operating
  range. The off-by-one mutants of the lead compare fail the tracking
  run's frame-sync trials, and the two tie mutants of the peak compare
  fail the tracking run, whose frame 8 has two peaks tied by a later
  position.
* The held-low and held-open cases of fg_checks address the gate by its
  line in rtl/comparator.sv, since its name appears twice there under the
  grade's macro, so they must be written again when those lines move.
* Release 1.9's grade reads 59.695 mW, 103.5 % of release 1.4's energy
  per sample and 0.87 mW under the bound, with its recovery keeping
  0.10 ns of setup slack. Release 1.7's read
  104.9 %, 0.04 mW under the bound: the repair's combinational power moved
  by up to 1.1 mW between layouts of nearly the same netlist (run P3), so a
  later change that moves the netlist can fail the bound without a fault of
  its own. Its clk_cfg insertion keeps 143 ps to its 3.0 ns limit.
* The grade's enable register `open_match` stands in the tracker, about
  1 mm from the gate bank where g_fe, g_corr and g_meter stand, not beside
  them. Its enables keep 3.0 ns or more at 10 ns. fg_search's enable,
  which the rule of section 16.3 left as it was (3.2 ns at 12.5 ns), is
  downsized by the recovery towards its guard, 0.10 ns in the grade.
* The equivalence checker could not relate the grade's netlist to the
  80 MHz RTL: with registers free it ended INCONCLUSIVE (1,914 registers
  of the 80 MHz RTL unknown, 315 points on registers without partner),
  and again with the three resets named, when its search ran out of its
  budget after 1,398 s.
  That the grade keeps the function rests on simulation: the grade
  comparison of every bench run, and the locked bench on both netlists.

Weaknesses found in release 1.6:

* Metal revision 1 keeps release 1.3's RTL, which carries the frame-sync
  fault that release 1.6 corrects, so its sign-off (`make
  revision-1-signoff`, run r17) fails the tracking run's take-cycle trial
  (record 72, loop error 20 samples) on its RTL and netlists, and with it
  the coverage and mutant checks, which need every run to pass. Its patch
  and patched layout rebuild unchanged, and every layout check of its
  sign-off passes. A correction for chips already made would be a new
  metal-only revision.

* The derivative's hold slack at ff is +0.091 ns, against +0.111 ns in
  release 1.4. Its fine-gate leaves take at most 20 registers, where the
  other levels take 24, after a leaf of 23 registers read 155 ps of clock
  slew at tt. The port gates of u_stat_power, u_log_a and u_pattern and a
  few g_meter gates see 0.18 to 0.23 ns of slew at tt on their own clock
  pins; sign-off's limit applies to register pins only, and the trunk
  check's 0.4 ns at ss passes (run L1).
* The sign-off command allows twelve bench runs, so the derivative chains
  two cases in two of its runs (`plan1024/plan+plan1024/depth` and
  `plan1024/regport+plan1024/boundary`), which the reports name by their
  last case, and the frame-sync trials join the tracking run, whose drain
  now comes at its end.
* Both chip selects of a plan bank swapped is a mutant that no port can
  tell, because the read registers and the select follow whichever macro
  was read; it is listed with its reason and not run. The derivative's
  frame count in word 0 wraps after 32 frames, so its reset_fab run looks
  back 32 records, not 64, for a repeated record.
* A LOOP load that clk_smp takes in the very cycle of a frame wrap leaves
  the new frame at the old depth. The interface description leaves that
  window open (a frame that begins between the write and its acknowledge
  may run with either depth).

Weaknesses found in release 1.7:

* A window opens late only for a dwell that frame syncs moved closer to
  the dwell before it (its epoch differs, which it does exactly when it was
  handed closer than the plan). A window late for another
  cause, a plan that breaks the minimum spacing or a loop update that moves
  a prediction more than the spacing's cycle in hand, is given up and
  counted in DROPS. No case of the bench gives a window up, since the model
  rejects such spacing, so that count is checked by no run (bench README,
  section 7).
* For a slot of 21 cycles the late path's c_p + 16 never comes after
  c_s + 17 at o_b = 0, so a record of such a slot written two cycles early
  would go unseen by the comparison monitor.
* Sign-off's mutants of release 1.7 leave survivors that change no port:
  the remembered end of g_corr's hold, a slot end moved by a dwell without
  payload, and SRAM reads whose data no output takes (bench README,
  section 7). The gate check and the opening check cover the first and
  last.
* The metal-only patches of earlier releases' layouts, revision 1 and the
  drills, are left out of CI and of the runs of releases 1.7 to 1.9, since
  the new layouts do not use them. Their targets (`make revision-1`,
  `revision-1-signoff`, `drill-e2`) stay in the Makefile and run at
  `991ccca`, where they were last run (run r17) and revision 1's sign-off
  failed as described above; revision 1 and the drills also keep the faults
  that releases 1.7 to 1.9 mend, and the drills' sign-off rows stand in
  tb/pending for that reason.

Weaknesses found in release 1.8:

* That four payload slots, four wait entries and four tracker contexts
  suffice, and that a sync's frame lies at most four frames back, rests on
  the reasoning of design review DW-7 to DW-9 from the ranges of the
  specification; the meter, the comparator, the tracker and the sequencer
  assert each of them in every run, and the cases reach each bound.
* The clock trunk's rules were changed three times for release 1.8's
  netlist (run record R22, section 1), each time for a cause read in the
  trunk report, and the four levels' insertion moved by up to 0.9 ns
  between layouts of nearly the same netlist. A later RTL change can move
  a level over its bound without a fault of its own.
* The compact outline alone bounds the span of a fine gate's own leaves
  (280 um since release 1.9); the other levels keep release 1.4's split,
  which their clock slew checks pass in release 1.9's layouts.

Weaknesses found in release 1.9:

* Three or more frame syncs between the fetches of two monitored slots can
  move the second more than 32 cycles closer than the plan, and its window
  is then given up. That needs frames shorter than the 64 cycles under
  which specification section 6.3 states the spacing. The model's seeded
  property test of 40 plans of one frame each, 68 cycles or more, with
  syncs within 16 cycles (and a wider search of about 5,000 such trials
  while the rule was written) found no window given up. Plans whose
  frames differ, with monitored slots in frames under 68 cycles, were not
  tried, and no case of the bench reaches three syncs between two
  fetches.
* A slot that is handed 16 cycles closer than the plan is measured from a
  start up to 16 cycles after the one that the syncs set, so with every
  sync 16 cycles early its header lies up to 64 samples before its
  prediction, at the edge of the search. The loop then takes up the
  difference. A single sync 17 to 32 cycles early, outside the stated
  16, is held back in the same way and its dwell searched rather than
  given up; the model reports such input as an error.

Weaknesses found in release 1.10:

* A monitored slot taken at its read after a sync moved its take before
  it waits that much less for its prediction. With `o_b + phi` at -256
  samples a slot taken more than 12 cycles late is predicted after its
  window's opening compare and is searched only as a dwell moved closer
  (specification, section 6.3). One sync brings a take at most 3 cycles
  before the read, and two syncs between the fetches of two neighbouring
  slots up to 19 cycles before.
  No case of the bench takes a slot more than 3 cycles late.
* The spacing check counts the plan distance up to 196 cycles, which
  holds the spacing only for offsets within the operating range; its sums
  are modulo 2^24, so a monitored slot about 2^24 cycles after the one
  before can be held back by up to 16 cycles.
* sync_swaps swaps plans of 77 and 236 cycles, not shorter frames, because
  the register port's request latency, which the model tries from 6 to 60
  cycles, must leave the frame wrap at which each swap takes effect the
  same (bench README, section 3.5).
* The grade's full-load energy per sample reads 105.8 % of release 1.4's,
  over 105 %, and with the count masked its layouts missed 10 ns; the
  grade is not signed off in release 1.10 (run record R28).
* The table's figures of release 1.0's outline, the compact outline and
  the derivative are those of runs r28, r28d and r30; its grade column
  still gives release 1.9's run r26, since release 1.10's grade run did
  not finish.

## The 100 MHz grade

The grade's design description (designs/dwelltrack_100.json) defines
`DWELLTRACK_100`, which forms seven gate enables a cycle early from
registers. Nothing else in the RTL changes, since run S1 showed that
release 1.4's netlist meets 10 ns after the placement's repair (run record
S1 Release 1.4's netlist at 10 ns). The 80 MHz levels define nothing, and
their netlist is byte-equal to release 1.4's. Each make target takes
`GRADE=100` for the grade, which has its own synthesis, constraints, build
folders and sign-off configuration (signoff/dwelltrack_100.toml), and
keeps release 1.4's pins of release 1.0's outline (flow/pins_base.tcl).

Release 1.6 lays the grade out anew with the corrected frame sync. Its
groups of clk_smp taps keep their shared trunk chain without a hub cell,
and a tap more than 400 um from its group's centre takes a chain of its
own, so that no tap stands a stage deeper than a lone one (run record G2
Layouts of the 100 MHz grade, release 1.6). Release 1.7 lays it out again
with the mended RTL, and its recovery keeps 0.10 ns of setup slack, where
the 80 MHz levels keep 0.30 ns, to hold its energy per sample within the
bound (run record P3). Release 1.9 lays it out with release 1.9's RTL,
and the ECO stage's rounds of weak drivers bring it to 10 ns (run record
R25). Its figures are in the table above.

![Routed layout of the 100 MHz grade, release 1.9, run r26](doc/layout_100.png)
![Registers that form the grade's enables a cycle early (red) and the gates they open (cyan), release 1.9, run r26](doc/layout_100_enables.png)

## The 1,024-slot derivative

The derivative's design description (designs/dwelltrack_plan1024.json)
defines `DWELLTRACK_PLAN1024`. Each plan bank is a wrapper of two 2 kbyte
SRAMs (`u_low` for slots 0 to 511, `u_high` for 512 to 1023), each with
its own port gate and read register, and a registered select after them.
The sequencer takes the plan depth of LOOP bit 27 when it starts and at
every frame wrap. Each make target takes `PLAN=1024` for the derivative,
which has its own synthesis, constraints of release 1.0, build folders
(build/flow_plan1024/, build/handoff_plan1024/) and sign-off configuration
(signoff/dwelltrack_plan1024.toml). Its outline of 3,432.52 x 1,852.32 um
follows section 10's rule at 45 % from its first synthesis: u_stat_power
and the four plan SRAMs in the north row, u_pattern, the dwell logs and
u_stat_timing in the south row, release 1.4's pins by name, order and edge,
a trunk of its own for the plan SRAMs' port gates, and a chain of its own
for each clk_cfg tap (specification, sections 17.3 to 17.5; run record L1
Layouts of the 1,024-slot derivative). The bench runs the derivative's own
cases (tests/cases/plan1024/), and CI compares its records with LOOP bit 27
clear against the 80 MHz RTL on every case and on a 512-slot plan whose
slot 511 has frame_end clear over a stale upper half (make
check-plan-compare), and runs 23 mutants of its new logic (make
check-plan1024-mutants).

![Routed layout of the 1,024-slot derivative, release 1.9, run r27](doc/layout_plan1024.png)

## Closed and open

Closed: the specification, model, RTL, bench, constraints and placement of
the trial netlist; the first full pass to GDS with a sign-off run in both
modes; the cases of the second plan review; the closure of the hand-off;
hand-off views that a chip team can read, with their checks in `make
signoff`; release 1.0; the compact outline, specified, reviewed, laid out,
signed off and handed off; release 1.1; the spare-cell base of the compact
outline with its spare check, metal-only ECO stage, mask comparison and two
drills; release 1.2; metal revision 1 specified, modelled, tested with its
own run and mutants, and reviewed (design review results, section 7); the
two points of known behaviour stated in the interface and tested; the
revised spare base with repeaters, drilled (E2); and release 1.3 with
revision 1 signed off in release 1.0's outline, in the compact outline laid
out anew, and as the metal-only patch of release 1.2's compact layout; and
of release 1.4, the power recovery of both outlines: the power analysis
against release 1.3 (runs P1 and P2), the fine gates with their opening
check, held-low and held-open mutants, the clock trunk with the gates, the
recovery stage, the independent review of the measures (design review
results, section 8), revision 1 and drill E2 derived from release 1.3's
RTL, and both outlines in SIGNOFF PASS at full-load power of 80.1 % and
80.5 % of release 1.3's, with every project and hand-off check passing
(run r14). Nothing is pending in the sign-off command's list.

Release 1.5 closes the 100 MHz grade: run S1 and the plan of
specification section 16, the level with its constraints, design
description, rebuilt enables and release 1.4's pins, the grade comparison
in CI with its bad cases, the grade's mutants and fine-gate checks, the
grade through placement in CI, the trunk report's port-register offsets
and the grade's insertion bound, the LEF check against release 1.4's, the
power report by energy per cycle against release 1.4 rebuilt from its
commit, the grade's layouts (run G1), drill E2 on the compact spare base
after a change of the patch script (run E3), and release runs r15 and
r16 (run record R15 Release 1.5). Nothing is pending in tb/pending.

Release 1.6 closes the frame sync in the take cycle, corrected in every
level with the tracking run's trials and the three 512-slot levels laid
out and signed off again (the grade in run G2); the derivative with its
RTL, interface section, model, cases, bench, level comparison, mutants,
outline, trunk, power grid, LEF check and CI stage (run L1); the flag's
latency stated, watched by the bench after each clear and held with every
record write to the model's cycles on every level; the design review
results of section 10; and release runs r17 and r18 (run record R17
Release 1.6).

Release 1.7 closes the five faults of the dwell datapath and sequencer
(payload ends after the next search result, frame syncs credited to the
frame after next, short payloads and their assertions, the minimum spacing
under an early sync, and late short headers) in every level, each with a
case of the bench that fails on release 1.6's RTL and an entry in design
review results section 11; the trunk report's checks of every clock bound
that the specification states as held, with bad cases; the power of each
step of the RTL (run P3); the four levels laid out and signed off again
(run record R19 Release 1.7); and the document corrections of the
specification (sections 2.3, 4.2 and 5.3), the interface description
(sections 3.1, 3.2 and 4) and the integration notes (section 4). The only
rows in tb/pending are the drills', whose RTL is release 1.2's; nothing is
pending in the sign-off command's list of the four levels.

Release 1.8 closes the three faults of release 1.7's repairs (a fourth
dwell in a payload at the edge of the offset range, a third waiting context
in the tracker, and frame syncs of short frames) in every level, each with
a case of the bench that fails on release 1.7's RTL and an entry in design
review results section 12; the sequencer's timing at 10 ns; the clock
trunk rules that release 1.8's netlist needed and the port buffers of a
split port net; the four levels laid out and signed off again (run record
R22 Release 1.8); and the document corrections of the specification
(sections 2.3 and 6.3) and the integration notes (section 13). The only
rows in tb/pending are the drills', whose RTL is release 1.2's; nothing is
pending in the sign-off command's list of the four levels.

Release 1.9 closes the two faults under early frame syncs (a fourth
waiting context in the tracker, and two syncs between the fetches of
one-slot frames) in every level, each with a case of the bench that fails
on release 1.8's RTL and an entry in design review results section 13; the
ECO stage's rounds of weak drivers, the compact outline's leaf bound of
280 um and its placement out of the SRAM halos; the four levels laid out
and signed off again (run record R25 Release 1.9); the specification's
sections 5.3 and 6.3, design review DW-8 and DW-9 as the design now
stands; and the README's table, whose rows of gate-to-leaf delay, port
registers and spare share now give each level's figure in its own column.
The only rows in tb/pending are the drills', whose RTL is release 1.2's;
nothing is pending in the sign-off command's list of the four levels.

Open: the weaknesses listed above.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the gate check on the RTL and its
gate-hold mutants, the mutants of revision 1's logic and of the two points of
known behaviour, the comparison of the 100 MHz grade's bench runs with the
80 MHz RTL and its bad cases, the fine gates' opening check against release
1.3's load shares and their planned shares, their enable-held-low mutants
and the check that every gate held open is caught (by the bench or by the
opening check), the layout through placement with the floorplan and scan
check, its self-test and equivalence to the RTL, and the early sign-off run
on the placed layout, the feed-point check of the grid, then the compact outline
through placement with the same layout checks, the spare check and its bad
cases, equivalence and its own early sign-off run, and last the 100 MHz grade: its design,
bench, coverage and mutant checks at 10 ns, its layout through placement
with the same layout checks and equivalence, and its early sign-off run.
From release 1.6 it also runs the mutants of the flag's latency on each
level, the derivative's function checks, its comparison with the 80 MHz
RTL and its mutants, and its layout through placement with its own
floorplan, scan, feed-point and equivalence checks and early run. The four
layouts run side by side after one synthesis of the 80 MHz netlist. From
release 1.7 it also runs the self-test of the project's layout checks (the
trunk report's bounds among them), and no longer derives revision 1's
patch or runs the mask comparison's bad cases, which serve the layouts of
earlier releases. It ends with a line `N passed, N failed`.

## Building

`make signoff` rebuilds everything from a clean checkout to GDS, the
hand-off views and a whole sign-off run, then runs the project's own checks
and the checks of the hand-off views (about 30 minutes on 8 threads).
`make release`, after it, runs the sign-off command's release bars, and
`make power-report` measures the layout's power against release 1.3's,
which `make rel13-layouts` rebuilds from its commit in build/rel13/. Each
target takes `OUTLINE=compact` for the compact outline, which has its own
build folders (build/flow_compact/, build/handoff_compact/) and sign-off
configuration (signoff/dwelltrack_compact.toml); both lay out the one
netlist in build/flow/synth/. For the compact outline, `make signoff`
also rebuilds release 1.2's compact layout from its commit in
build/compact_12/, which sign-off's frozen check and the LEF check compare
outline and pins with. Each target takes `GRADE=100` for the 100 MHz
grade in release 1.0's outline, with its own synthesis and folders
(build/flow_100/, build/handoff_100/, build/checks_100/); its `make
power-report` compares energy per cycle with release 1.4, which it rebuilds
from its commit in build/rel14/, and `make check-grade-compare` runs the
bench on both RTLs. Each target takes `PLAN=1024` for the 1,024-slot
derivative, whose `make power-report` compares full-load power with
release 1.4's in release 1.0's outline and whose LEF check holds its pin
names, order and edges to release 1.4's. `make revision-1` derives revision 1's patch from
release 1.3's RTL, synthesized in build/rel13/, compares it with eco/revision_1.tcl and applies it to that
layout with the ECO stage in build/revision_1/; `make revision-1-signoff`,
`revision-1-checks` and `revision-1-handoff` sign it off, check it and
write its views; revision 1 stays release 1.3's deliverable. `make
drill-e2` lays release 1.2's RTL out on this checkout's spare base and
applies the same patch. Each release builds from its own
commit (Dwell tracker releases, section 1): for example `git archive 43e5695 |
tar -x -C rel12` and then `make -C rel12 signoff OUTLINE=compact` for
release 1.2. Single stages are `make synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `image` and
`handoff`; a stage is redone when the content of its inputs changes. The
project needs the installed `signoff` sign-off command, the synthesis tool,
the layout tool, the simulator and the equivalence checker listed in
tools/, Verilator, KLayout, OpenROAD, the sky130A PDK in
`$PDK_ROOT` and Python 3.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, release note, layout pictures |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/ | bench cases, SRAM simulation models, bad inputs of the project's checks |
| designs/ | design descriptions of the 100 MHz grade and the 1,024-slot derivative |
| constraints/ | SDC of the `func` and `shift` modes, and of the grade's `func` mode |
| flow/ | layout stages, from floorplan to hand-off |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both outlines, the 100 MHz grade, the 1,024-slot derivative, the metal-only patch and the ECO drills, locked limits, feed points |
| eco/ | patches of the metal-only ECO drills and of metal revision 1 (generated) |
| runs/ | table and records of the layout runs |
| tools/ | everything that names the tools, with their versions |
