# Seriema-DwellTrack

Seriema-DwellTrack is the beam-hopping dwell tracker and illumination verifier
of a satellite gateway's monitor ASIC, one hard block (`dwelltrack`) on sky130
with sky130_fd_sc_hd cells and seven sky130 SRAMs. It takes four complex 8-bit
samples per clk_smp cycle (80 MHz), finds each monitored dwell's header by
differential correlation over L = 40 symbols, measures its power, tracks its
timing with a second-order loop, checks it against the hop plan and writes a
four-word record per dwell to an AXI4-Stream on clk_fab. A request and
acknowledge register port on clk_cfg loads the plan, patterns and beam
statistics. Four regional clock gates behind a planned clock trunk keep idle
power at 5.5 % of full load (4.8 % in the compact outline).

![Routed layout of release 1.0's outline with metal revision 1, run r11](doc/layout.png)
![Routed layout, compact outline](doc/layout_compact.png)
![Spare-cell islands of the compact outline, in yellow over met1](doc/layout_compact_spares.png)

The same netlist is laid out in two outlines. Release 1.0's outline (top)
is 2,742 x 1,836 um, with the plans, the pattern SRAM and the power
statistics in the north row, the two dwell logs and the timing statistics
in the south row, and the clock pins and the gate bank in the channel
between the dwell logs. The compact outline (bottom) is 2,487 x 1,510 um
(3.755 mm2) for a chip row of four instances: the pattern and plan SRAMs
in the north row, and the statistics SRAMs at the ends of the south row,
either side of the dwell logs (specification, section 13). From release 1.2
the compact outline carries 78 islands of spare cells (bottom picture, in
yellow) for metal-only ECOs, inside the outline, pins and grid of release
1.1 (specification, section 14).

## Status

**Metal revision 1** (violation masks in LOOP, ID `0x4457_0101`;
specification, section 15) is in the RTL, model, bench and documents of
this branch and is not released. Its layout of release 1.0's outline
passes sign-off: run r11 (runs/) ran `make signoff` and the release bars on
commit `c6d72f1` in a clean checkout beside the lock, with SIGNOFF PASS and
every project and hand-off check passing. Its metal-only ECO of release
1.2's compact layout (`make revision-1`) is derived from the RTL by script
and applied by the ECO stage, but the stage refuses it: after six attempts
7 nets stay over the 0.75 ns transition limit (worst 0.97 ns), because the
spares stand too far from weak drivers and the register-port corner has too
few of them (run E1). That item is pending (tb/pending), so the compact
outline stays at release 1.2 and there is no release 1.3. `make signoff
OUTLINE=compact` would lay the new RTL out anew in the compact outline,
which is not a metal-only change; it was not run for revision 1.

**Release 1.2** is commit `43e5695`. Release run r10 (runs/) built it from
a clean checkout beside the lock: `make signoff` rebuilt release 1.0's
layout equal to run r7's final DEF and passed sign-off in both modes
(`func` and `shift`) with every project and hand-off check; `make signoff
OUTLINE=compact` passed the same for the compact outline with spares, its
frozen check finding outline, pins and pin order equal to release 1.1's
compact layout (rebuilt in the run from commit `200ecdc`); and the release
bars (`make release OUTLINE=compact`, then `make release`) ended in
`SIGNOFF PASS` with nothing open. The lock check passed in every run. The
metal-only ECO stage was drilled twice on the compact layout (runs d1 and
d2): a correlator gate rebuilt from spare gates and a pattern-bank register
copied into a spare flop, each signed off in its own folder with only mcon
to met3 changed. Later commits change documents only. Releases 1.1
(`200ecdc`) and 1.0 (`81abfc2`) stay buildable as released. SRAM timing
and power rest on the kit's typical-only SRAM views and are estimates.

The table gives the targets against the results of both outlines: release
1.0's from runs r6 and r7 (the same layout, rebuilt unchanged in r9 and
r10), the compact outline's with spares from runs c6 and r10 (the same
layout). The figures of revision 1 in release 1.0's outline (run r11)
follow the table.

| Target | Limit | Release 1.0 outline | Compact outline, 1.2 | Source |
|---|---|---|---|---|
| Die area | 1.0: 5,034,000 to 5,035,000 um2; compact: at most 3,800,000 um2 | 5,034,422 um2 | 3,754,707 um2 | sign-off, goals |
| Outline, pins, pin order | compact: those of release 1.1 | | equal | sign-off, frozen |
| Width over height | compact: 1.3 to 1.7 | 1.49 | 1.648 | floorplan |
| Starting utilization | 1.0: 45 +- 2 %; compact: 60 +- 2 % (planned) | 45.01 % | 59.99 % (60.32 % with spares) | floorplan |
| clk_smp period, ss 1.60 V 100 C | 12.5 ns | setup slack +0.288 ns | setup slack +0.482 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.445 ns (ss), +0.100 ns (ff) | +0.285 ns (ss), +0.055 ns (ff) | sign-off, func |
| Scan shift at 25 MHz | 40 ns | setup +16.4 ns | setup +16.6 ns | sign-off, shift |
| clk_smp insertion, skew (every flop and SRAM pin) | 3.5 ns, 0.6 ns | 3.449 ns, 0.418 ns | 3.232 ns, 0.363 ns | trunk report |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns | 2.446 ns, 0.237 ns | 2.304 ns, 0.217 ns | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns | 2.673 ns, 0.144 ns | 2.643 ns, 0.337 ns | trunk report |
| Regional gate clock pin after the clk_smp pin | 1.0 ns | 0.382 ns | 0.396 ns | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 95.3 % | 95.3 % | gated share |
| Idle standard-cell power over full load | at most 15 % | 5.5 % (3.13 of 57.08 mW) | 4.8 % (2.82 of 58.61 mW) | idle ratio |
| Gate enables, no exception, setup at the gate | slack at least 0 | +2.713 ns | +2.244 ns | gate enables |
| Static IR drop per rail, fed at the strap ends | 3 % | 0.35 %, 0.35 % | 0.37 %, 0.38 % | sign-off, ir |
| Longest clk_smp scan chain (eight chains) | as short as the segments allow | 973 (by regional gate) | 734 (even share 733) | scan report |
| Spare islands, each of nine functions and a tie cell | compact: every part of the core where cells stand | | 78 islands, 780 cells | spare check |
| Spare share of the standard cells | compact: about 1 to 2.5 % | | 2.39 % (10,443 um2) | spare check |
| Farthest placed cell from a spare of each function | compact: 150 um | | 143.4 um | spare check |
| Masks changed by a metal-only ECO | mcon, met1, via, met2, via2, met3 only | | drill d1: mcon to met2; d2: mcon to met3 | mask comparison, frozen |
| Samples per clk_smp cycle, sustained | 4.0 | 4.0 | 4.0 | bench, workload |
| Reacquisition, last correlation sample to enable | 16 cycles | at most 15 | at most 15 | bench |
| Placed cells, as planned | about 35,000 | 35,194 | 36,379 (780 of them spares and ties) | netlist |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 90 %, 95 % | 90 %, 95 % | sign-off, mutants |
| Gate-hold mutants caught by the gate check | both | 2 of 2 | 2 of 2 | gate check |
| Lines and branches covered | 90 % | 99.6 %, 98.2 % | 99.6 %, 98.2 % | sign-off, coverage |
| Hand-off SDC against sign-off, port slacks | 10 ps | at most 2.2 ps | at most 2.6 ps | hand-off check |
| Views read back in a one-instance top | 20 ps | at most 15.6 ps | at most 10.4 ps | read-back check |

Metal revision 1 in release 1.0's outline, run r11, against the same
limits: setup slack +0.666 ns at ss, hold +0.302 ns (ss) and +0.082 ns (ff),
scan shift setup +16.69 ns, clk_smp insertion and skew 3.320 and 0.394 ns
(180 ps under the 3.5 ns limit, against 51 ps in r7), clk_fab 2.476 and
0.275 ns, clk_cfg 2.482 and 0.326 ns, gate clock pins 0.376 ns, 95.3 % of
the clk_smp flops gated, idle 5.9 % of full load, gate enables +2.995 ns,
IR drop 0.35 %, 34,707 placed cells, DRC 0, LVS pass, hand-off SDC within
3.5 ps and read-back within 13.6 ps, lines and branches 99.6 % and 98.2 %,
mutants 90 % and 95 % (runs/r11_revision_1.rst). The metal-only patch of the
compact outline (run E1, attempt 6) uses 62 spares and 141 rerouted nets,
keeps met4 to met5 and timing (setup +0.416 ns at ss, hold +0.081 ns at ff
by the ECO stage), and leaves 42 pins on 7 nets over the transition limit.

Lines of r10's log for the compact outline (sign-off command, then the
project's checks); the release bars repeated the sign-off and added the
record item:

```
PASS  slack        45 of 45 items passed, 256 s
PASS  frozen       3 of 3 items passed, 353 s
PASS  ir           2 of 2 items passed, 682 s
PASS  lvs          11 of 11 items passed, 940 s
PASS  drc          3 of 3 items passed, 1306 s
SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.232/0.363,clk_fab=2.304/0.217,clk_cfg=2.643/0.337,gates=0.396
CHECK gated_share PASS 95.3
CHECK idle_ratio PASS 4.8
CHECK scan_shift PASS 10/10
CHECK handoff_sdc PASS 2.6ps
```

The hand-off views are written by `make handoff` into build/handoff/, and by
`make handoff OUTLINE=compact` into build/handoff_compact/: GDS, a compact
LEF abstract, the routed netlist, Liberty views of both modes and SPEF at
ss, tt and ff, plain SDCs per mode and corner, the trunk report of each
corner and the power of both workload phases, and for the compact outline
the list of its spare cells. A rebuild of the same layout gives the same
bytes. doc/integration.rst says how a chip top uses them, with sections of
their own for the compact outline and for spares and metal-only ECOs.

A metal-only ECO is a patch under eco/ that the ECO stage applies to the
routed compact layout (`make OUTLINE=compact drill-a`): nets that gain a pin
keep their wires and take a branch, nets that lose one are rerouted, new
nets are routed on met1 to met3, and nothing else moves. The stage then
compares the held layers of every net, the nets and cells against the base,
and times the result at ss and ff; the GDS is compared with the base layer
by layer, and the LEF abstract byte for byte. `make OUTLINE=compact
drill-signoff-a` signs a drill off in its own folder.

Weaknesses that stay open:

* Revision 1's patch script decides which register pins changed by
  simulation, full enumeration of small cones and decision diagrams; 1,112
  unchanged pins rest on 6,144 random words only, which the sign-off
  equivalence of a patched layout would settle. The ECO stage times the
  functional mode only, and the shift timing of the patch's nine new scan
  links would first be seen at sign-off. One mutant of the revision's logic
  (the masks' reset value in clk_smp) cannot show at a port, because the
  restore replaces the masks before any record; it is left out of CI's
  mutant list and the check fails with it.
* Using 62 spares leaves cells without a free spare of some functions
  within 150 um, so the spare distance would no longer hold for later fixes
  of the compact outline.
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
* In release 1.0's outline, clk_smp insertion keeps 51 ps to its 3.5 ns
  limit at ss, and the reference register of clk_fab, which the port
  budgets count from, arrives 36 ps after the mean of its clock at ss. The
  compact outline keeps 268 ps with spares.
* Hold at ff in the compact outline is +0.055 ns with spares, on the port
  path from `smp_tdata[52]`, against +0.087 ns in release 1.1 and
  +0.100 ns in release 1.0.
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
* A used spare flop stays off the scan chains, so full scan no longer holds
  for it; drill d2's copy is such a flop.
* The compact LEF abstract of release 1.2 keeps release 1.1's size and
  pins, but its pin antenna figures and a few obstruction slivers at the
  east edge differ, since the block was routed anew around the spares.
* The compact outline's statistics SRAMs stand one halo (about 20 um) from
  the dwell logs, so the wires of their control pins and of u_log_a's clock
  run unbuffered through those gaps, and their tied port-1 pins route in
  the 10 um die margin. Widening the gaps to 40 um would leave 0.2 % to the
  area limit.
* Moving the tracker's pattern bank onto its loads by script gave less
  slack than the placer's own choice (runs/c1_compact_outline.rst), so the
  compact outline relies on timing-driven placement for it; the placement
  stage reports its paths.
* The layout tool's own parasitic extraction gave 8 % more capacitance than
  sign-off's from the same rules, so the hand-off parasitics and SDCs are
  written by OpenROAD (tools/README.rst).
* The netlist view has no supply connections, taps or fill, so it serves
  simulation and timing and not the chip's LVS.
* The read-back top routed every signal pin but did not run its own met5
  straps over the LEF's supply lanes.
* In sign-off's comparison of the final netlist with the RTL, about 868 of
  19,550 compare points (the power-statistic arithmetic) rest on 20,000
  random cycles rather than a proof. The equivalence check of CI runs with
  three clocks and so leaves glitches on clocks and resets unchecked.
* The IR drop inside the block adds to the chip grid's drop up to its edges.

## Closed and open

Closed: the specification, model, RTL, bench, constraints and placement of
the trial netlist; the first full pass to GDS with a sign-off run in both
modes; the cases of the second plan review; the closure of the hand-off
(frozen outline, edge-fed grid, gate check and the bench's sweeps, records
counted at a record-stream reset); hand-off views that a chip team can
read, with their checks in `make signoff`; release 1.0; the compact
outline, specified, reviewed (design review results, section 5), laid out,
signed off and handed off with the same checks; hand-off views that
rebuild to the same bytes; release 1.1; the spare-cell base of the compact
outline, specified and reviewed (design review results, section 6), laid
out and signed off with outline and pins equal to release 1.1's, with its
spare check, metal-only ECO stage, mask comparison and two drills signed
off; release 1.2; metal revision 1 specified, modelled, tested with its
own run and mutants, reviewed (design review results, section 7), and
signed off in release 1.0's outline. Open: the metal-only delivery of
revision 1 to the compact outline (pending in tb/pending, run E1), and with
it release 1.3; the weaknesses listed above stay.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the layout through placement with
the floorplan and scan check, its self-test and equivalence to the RTL, and
the early sign-off run on the placed layout, the feed-point check of the
grid and the gate check on the RTL and its gate-hold mutants, then the
compact outline through placement with the same layout checks, the spare
check and its bad cases, equivalence and its own early sign-off run, the
bad cases of the mask comparison, the mutants of revision 1's logic, and
revision 1's patch derived again and compared with the committed one. It ends with a line `N passed, N
failed`.

## Building

`make signoff` rebuilds everything from a clean checkout to GDS, the
hand-off views and a whole sign-off run, then runs the project's own checks
and the checks of the hand-off views (about 30 minutes on 8 threads).
`make release`, after it, runs the sign-off command's release bars. Each
target takes `OUTLINE=compact` for the compact outline, which has its own
build folders (build/flow_compact/, build/handoff_compact/) and sign-off
configuration (signoff/dwelltrack_compact.toml); both lay out the one
netlist in build/flow/synth/. For the compact outline, `make signoff`
also rebuilds release 1.1's compact layout from its commit in
build/compact_11/, which sign-off's frozen check compares outline and pins
with. `make revision-1` rebuilds release 1.2's compact layout from its
commit in build/compact_12/, derives revision 1's patch from the RTL,
compares it with eco/revision_1.tcl and applies it with the ECO stage in
build/revision_1/. Each release builds from its own commit (doc/release.rst,
section 1): for example `git archive 43e5695 | tar -x -C rel12` and then
`make -C rel12 signoff OUTLINE=compact` for release 1.2. Single stages are `make synth`,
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
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout stages, from floorplan to hand-off |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both outlines and the ECO drills, locked limits, feed points |
| eco/ | patches of the metal-only ECO drills and of metal revision 1 (generated) |
| runs/ | table and records of the layout runs |
| tools/ | everything that names the tools, with their versions |
