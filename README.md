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
idle power at 5.9 % of full load (5.3 % in the compact outline).

![Routed layout of release 1.0's outline with metal revision 1, run r11](doc/layout.png)
![Routed layout of the compact outline with metal revision 1, run c7](doc/layout_compact.png)
![Spare-cell islands of the compact outline in yellow, repeater spares in cyan, run c7](doc/layout_compact_spares.png)
![Release 1.2's compact layout with the spares that the metal-only patch of revision 1 uses in red, run E1 attempt 7](doc/layout_revision_1_spares.png)

The same netlist is laid out in two outlines. Release 1.0's outline (top)
is 2,742 x 1,836 um, with the plans, the pattern SRAM and the power
statistics in the north row, the two dwell logs and the timing statistics
in the south row, and the clock pins and the gate bank in the channel
between the dwell logs. The compact outline (second) is 2,487 x 1,510 um
(3.755 mm2) for a chip row of four instances: the pattern and plan SRAMs
in the north row, and the statistics SRAMs at the ends of the south row,
either side of the dwell logs (specification, section 13). It carries 78
islands of spare cells for metal-only ECOs (third picture), 24 of them
with 36 strong repeaters beside the control registers (specification,
section 14). Compact chips already made with release 1.2 take metal
revision 1 as a metal-only patch of mcon to met3 through release 1.2's
spares (bottom picture).

## Status

**Release 1.3** is commit `e248c08`. It carries metal revision 1
(violation masks in LOOP bits 26:24, ID `0x4457_0101`; specification,
section 15) in three layouts, each signed off:

* release 1.0's outline, laid out anew (`make signoff`);
* the compact outline, laid out anew on a revised spare base with repeater
  spares beside the control registers, with outline, pins and pin order
  equal to release 1.2's and the LEF's outline and pins equal to release
  1.2's LEF (`make signoff OUTLINE=compact`);
* release 1.2's compact layout with a metal-only patch through its spares,
  which remakes mcon to met3 only and keeps release 1.2's LEF byte for
  byte (`make revision-1`, `make revision-1-signoff`).

Release run r12 (runs/r12_release.rst) built all three from a clean
checkout beside the lock. All three ended in `SIGNOFF PASS` in both modes
(`func` and `shift`) with every project and hand-off check passing, and
the release bars of both outlines (`make release`, `make release
OUTLINE=compact`) ended in `SIGNOFF PASS` with nothing open; the lock check
passed in every run. The patch's `make revision-1` failed once in r12 on a
race of side-by-side makes over one checksum draft, and passed when run
again alone (e305b81 makes each draft unique). Later commits change the
checksum drafts, records and documents only. Drill E2 showed that the revised
spare base carries revision 1: the RTL of release 1.2 laid out on it took
revision 1's patch with every limit of the ECO stage met (runs, E2).
Releases 1.2 (`43e5695`), 1.1 (`200ecdc`) and 1.0 (`81abfc2`) stay
buildable from their commits (doc/release.rst). SRAM timing and power
rest on the kit's typical-only SRAM views and are estimates.

The table gives the targets against the results of release 1.3's three
layouts, from run r12: release 1.0's outline (the layout of run r11), the
compact outline (the layout of run c7) and the metal-only patch of release
1.2's compact layout (attempt 7 of run E1).

| Target | Limit | Release 1.0 outline | Compact outline | Metal-only patch of 1.2 | Source |
|---|---|---|---|---|---|
| Die area | 1.0: 5,034,000 to 5,035,000 um2; compact: at most 3,800,000 um2 | 5,034,422 um2 | 3,754,707 um2 | 3,754,707 um2 | sign-off, goals |
| Outline, pins, pin order | compact: those of release 1.2 | | equal | equal, base layers and met4 to met5 too | sign-off, frozen |
| LEF outline and pins | compact: those of release 1.2 | | equal | LEF equal byte for byte | LEF check |
| Masks changed | metal-only: mcon to met3 only | | every mask | mcon, met1, via, met2, via2, met3 | mask comparison |
| clk_smp period, ss 1.60 V 100 C | 12.5 ns | setup slack +0.666 ns | setup slack +0.612 ns | setup slack +0.482 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.302 ns (ss), +0.082 ns (ff) | +0.415 ns (ss), +0.093 ns (ff) | +0.286 ns (ss), +0.055 ns (ff) | sign-off, func |
| Transition, capacitance, fanout | 0.75 ns, library, library | met | met | met (worst 0.66 ns by the ECO stage) | sign-off, electrical |
| Scan shift at 25 MHz | 40 ns | setup +16.69 ns | setup +16.61 ns | setup +16.56 ns | sign-off, shift |
| clk_smp insertion, skew (every flop and SRAM pin) | 3.5 ns, 0.6 ns | 3.320 ns, 0.394 ns | 3.250 ns, 0.397 ns | 3.232 ns, 0.363 ns (clk_cfg 2.678 ns with the spare flops) | trunk report, sign-off |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns | 2.476 ns, 0.275 ns | 2.344 ns, 0.176 ns | | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns | 2.482 ns, 0.326 ns | 2.552 ns, 0.261 ns | | trunk report |
| Regional gate clock pin after the clk_smp pin | 1.0 ns | 0.376 ns | 0.386 ns | | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 95.3 % | 95.3 % | | gated share |
| Idle standard-cell power over full load | at most 15 % | 5.9 % | 5.3 % | | idle ratio |
| Gate enables, no exception, setup at the gate | slack at least 0 | +2.995 ns | +2.509 ns | | gate enables |
| Static IR drop per rail, fed at the strap ends | 3 % | 0.35 % | 0.38 % | 0.38 % | sign-off, ir |
| Spare islands, each of nine functions and a tie cell | compact: every part of the core where cells stand | | 78 islands, 816 cells with 36 repeaters | 78 islands of release 1.2, 69 spares and 4 freed cells used | spare check, patch |
| Spare share of the standard cells | compact: about 1 to 2.5 % | | 2.48 % (10,983 um2) | 2.39 % | spare check |
| Farthest placed cell from a spare of each function | compact: 150 um | | 143.7 um | | spare check |
| Farthest control register from a repeater | compact from 1.3: 150 um | | 135.6 um | | spare check |
| Samples per clk_smp cycle, sustained | 4.0 | 4.0 | 4.0 | 4.0 | bench, workload |
| Reacquisition, last correlation sample to enable | 16 cycles | at most 15 | at most 15 | at most 15 | bench |
| Placed cells, as planned | about 35,000 | 34,707 | 35,890 (816 spares and 78 ties among them) | 36,379 | netlist |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 90 %, 95 % | 90 %, 95 % | 90 %, 95 % | sign-off, mutants |
| Lines and branches covered | 90 % | 99.6 %, 98.2 % | 99.6 %, 98.2 % | 99.6 %, 98.2 % | sign-off, coverage |
| Hand-off SDC against sign-off, port slacks | 10 ps | at most 3.5 ps | at most 2.2 ps | at most 2.9 ps | hand-off check |
| Views read back in a one-instance top | 20 ps | at most 13.6 ps | passed | passed | read-back check |
| Masks run on the patched netlist, scan shift through every chain | pass | | | pass, 10 of 10 chains | revision checks |

Lines of r12's logs (sign-off command, then the project's checks):

```
release 1.0 outline, make signoff, then make release
SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.320/0.394,clk_fab=2.476/0.275,clk_cfg=2.482/0.326,gates=0.376
CHECK idle_ratio PASS 5.9
CHECK handoff_sdc PASS 3.5ps
PASS  drc          3 of 3 items passed, 1114 s
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack: 30 passed; not applicable: frozen, rebuilt, levels, faults

compact outline, make signoff OUTLINE=compact, then make release OUTLINE=compact
SIGNOFF PASS dwelltrack_compact: 30 passed; not applicable: rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.250/0.397,clk_fab=2.344/0.176,clk_cfg=2.552/0.261,gates=0.386
CHECK gated_share PASS 95.3
CHECK idle_ratio PASS 5.3
CHECK scan_shift PASS 10/10
CHECK handoff_sdc PASS 2.2ps
LEF PINS PASS: outline and 211 pins equal to the reference
PASS  frozen       3 of 3 items passed, 225 s
PASS  drc          3 of 3 items passed, 910 s
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS dwelltrack_compact: 31 passed; not applicable: rebuilt, levels, faults

metal-only patch of release 1.2, make revision-1 and its checks, sign-off and hand-off
no misses: every slack, slew, capacitance and fanout limit met
GDS LAYERS PASS: 6 layers differ, all metal-only
LEF abstract equal to release 1.2's compact hand-off LEF
CHECK revision_masks PASS 2/2
CHECK revision_scan PASS 10/10
CHECK trunk_report PASS clk_smp=3.232/0.363,clk_fab=2.304/0.218,clk_cfg=2.678/0.365,gates=0.396
PASS  frozen       8 of 8 items passed, 227 s
PASS  electrical   19 of 19 items passed, 420 s
PASS  equiv        6 of 6 items passed, 553 s
SIGNOFF PASS dwelltrack_revision_1: 30 passed; not applicable: rebuilt, levels, faults, record
CHECK handoff_sdc PASS 2.9ps

drill E2
no misses: every slack, slew, capacitance and fanout limit met
```

The hand-off views are written by `make handoff` into build/handoff/, by
`make handoff OUTLINE=compact` into build/handoff_compact/, and by `make
revision-1-handoff` into build/handoff_revision_1/: GDS, a compact LEF
abstract (release 1.2's for the metal-only patch), the routed netlist,
Liberty views of both modes and SPEF at ss, tt and ff, plain SDCs per mode
and corner, the trunk report of each corner and the power of both workload
phases, and for the compact outlines the list of spare cells, with the
used ones marked for the patch. A rebuild of the same layout gives the same
bytes. doc/integration.rst says how a chip top uses them, with sections of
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
* In release 1.0's outline with revision 1, clk_smp insertion keeps
  180 ps to its 3.5 ns limit at ss, and the compact outline keeps 250 ps.
  The compact trunk gives a lone flop more than the tap span from its
  group's centre a tap of its own; release 1.0's outline keeps its
  clustering, which the trunk report holds to the limits.
* Hold at ff is +0.093 ns in the new compact layout and +0.055 ns in the
  metal-only patch of release 1.2 (release 1.2's own figure), against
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
out anew, and as the metal-only patch of release 1.2's compact layout.
Nothing is pending. Open: the weaknesses listed above.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the layout through placement with
the floorplan and scan check, its self-test and equivalence to the RTL, and
the early sign-off run on the placed layout, the feed-point check of the
grid and the gate check on the RTL and its gate-hold mutants, then the
compact outline through placement with the same layout checks, the spare
check and its bad cases, equivalence and its own early sign-off run, the
bad cases of the mask comparison, the mutants of revision 1's logic and of
the two points of known behaviour, and revision 1's patch derived again and
compared with the committed one. It ends with a line `N passed, N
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
also rebuilds release 1.2's compact layout from its commit in
build/compact_12/, which sign-off's frozen check and the LEF check compare
outline and pins with. `make revision-1` derives revision 1's patch from
the RTL, compares it with eco/revision_1.tcl and applies it to that
layout with the ECO stage in build/revision_1/; `make revision-1-signoff`,
`revision-1-checks` and `revision-1-handoff` sign it off, check it and
write its views. `make drill-e2` lays release 1.2's RTL out on the revised
spare base and applies the same patch. Each release builds from its own
commit (doc/release.rst, section 1): for example `git archive 43e5695 |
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
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout stages, from floorplan to hand-off |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both outlines, the metal-only patch and the ECO drills, locked limits, feed points |
| eco/ | patches of the metal-only ECO drills and of metal revision 1 (generated) |
| runs/ | table and records of the layout runs |
| tools/ | everything that names the tools, with their versions |
