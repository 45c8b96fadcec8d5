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

![Routed layout, release 1.0 outline](doc/layout.png)
![Routed layout, compact outline](doc/layout_compact.png)

The same netlist is laid out in two outlines. Release 1.0's outline (top)
is 2,742 x 1,836 um, with the plans, the pattern SRAM and the power
statistics in the north row, the two dwell logs and the timing statistics
in the south row, and the clock pins and the gate bank in the channel
between the dwell logs. The compact outline (bottom) is 2,487 x 1,510 um
(3.755 mm2) for a chip row of four instances: the pattern and plan SRAMs
in the north row, and the statistics SRAMs at the ends of the south row,
either side of the dwell logs (specification, section 13).

## Status

**Release 1.1** is commit `200ecdc`. Release run r9 (runs/) built it from a
clean checkout beside the lock: `make signoff` rebuilt release 1.0's layout
equal to run r7's final DEF and passed sign-off in both modes (`func` and
`shift`) with every project and hand-off check; `make signoff
OUTLINE=compact` then passed the same for the compact outline, and the
release bars (`make release OUTLINE=compact`, then `make release`) ended in
`SIGNOFF PASS` with nothing open for both outlines. The lock check passed
in every run. The release note (doc/release.rst) lists the views of both
outlines with their checksums, and the views rebuild to the same bytes.
Later commits change documents and add the compact die-ratio item to the
floorplan check, which changes no build output. Release 1.0 (commit `81abfc2`, run r7) stays buildable as
released. SRAM timing and power rest on the kit's typical-only SRAM views
and are estimates.

The table gives the targets against the results of both outlines: release
1.0's from runs r6 and r7 (the same layout, rebuilt unchanged in r9), the
compact outline's from runs r8 and r9.

| Target | Limit | Release 1.0 outline | Compact outline | Source |
|---|---|---|---|---|
| Die area | 1.0: 5,034,000 to 5,035,000 um2; compact: at most 3,800,000 um2 | 5,034,422 um2 | 3,754,707 um2 | sign-off, goals |
| Width over height | compact: 1.3 to 1.7 | 1.49 | 1.648 | floorplan |
| Starting utilization | 1.0: 45 +- 2 %; compact: 60 +- 2 % (planned) | 45.01 % | 59.99 % | floorplan |
| clk_smp period, ss 1.60 V 100 C | 12.5 ns | setup slack +0.288 ns | setup slack +0.507 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.445 ns (ss), +0.100 ns (ff) | +0.406 ns (ss), +0.087 ns (ff) | sign-off, func |
| Scan shift at 25 MHz | 40 ns | setup +16.4 ns | setup +16.1 ns | sign-off, shift |
| clk_smp insertion, skew (every flop and SRAM pin) | 3.5 ns, 0.6 ns | 3.449 ns, 0.418 ns | 3.183 ns, 0.348 ns | trunk report |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns | 2.446 ns, 0.237 ns | 2.361 ns, 0.196 ns | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns | 2.673 ns, 0.144 ns | 2.599 ns, 0.286 ns | trunk report |
| Regional gate clock pin after the clk_smp pin | 1.0 ns | 0.382 ns | 0.382 ns | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 95.3 % | 95.3 % | gated share |
| Idle standard-cell power over full load | at most 15 % | 5.5 % (3.13 of 57.08 mW) | 4.8 % (2.84 of 58.72 mW) | idle ratio |
| Gate enables, no exception, setup at the gate | slack at least 0 | +2.713 ns | +2.645 ns | gate enables |
| Static IR drop per rail, fed at the strap ends | 3 % | 0.35 %, 0.35 % | 0.37 %, 0.38 % | sign-off, ir |
| Longest clk_smp scan chain (eight chains) | as short as the segments allow | 973 (by regional gate) | 734 (even share 733) | scan report |
| Samples per clk_smp cycle, sustained | 4.0 | 4.0 | 4.0 | bench, workload |
| Reacquisition, last correlation sample to enable | 16 cycles | at most 15 | at most 15 | bench |
| Placed cells, as planned | about 35,000 | 35,194 | 35,210 | sign-off, placement |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 90 %, 95 % | 90 %, 95 % | sign-off, mutants |
| Gate-hold mutants caught by the gate check | both | 2 of 2 | 2 of 2 | gate check |
| Lines and branches covered | 90 % | 99.6 %, 98.2 % | 99.6 %, 98.2 % | sign-off, coverage |
| Hand-off SDC against sign-off, port slacks | 10 ps | at most 2.2 ps | at most 2.5 ps | hand-off check |
| Views read back in a one-instance top | 20 ps | at most 15.6 ps | at most 14.8 ps | read-back check |

Lines of r8's log for the compact outline (sign-off command, then the
project's checks); r9 repeated them and added `PASS record 21 of 21 items`
in the release bars:

```
PASS  slack        45 of 45 items passed, 102 s
PASS  ir           2 of 2 items passed, 417 s
PASS  lvs          11 of 11 items passed, 633 s
PASS  drc          3 of 3 items passed, 1106 s
SIGNOFF PASS dwelltrack_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.183/0.348,clk_fab=2.361/0.196,clk_cfg=2.599/0.286,gates=0.382
CHECK gated_share PASS 95.3
CHECK idle_ratio PASS 4.8
CHECK scan_shift PASS 10/10
CHECK handoff_sdc PASS 2.5ps
```

The hand-off views are written by `make handoff` into build/handoff/, and by
`make handoff OUTLINE=compact` into build/handoff_compact/: GDS, a compact
LEF abstract, the routed netlist, Liberty views of both modes and SPEF at
ss, tt and ff, plain SDCs per mode and corner, the trunk report of each
corner and the power of both workload phases. A rebuild of the same layout
gives the same bytes. doc/integration.rst says how a chip top uses them,
with a section of its own for the compact outline.

Weaknesses that stay open:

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
* In release 1.0's outline, clk_smp insertion keeps 51 ps to its 3.5 ns
  limit at ss, and the reference register of clk_fab, which the port
  budgets count from, arrives 36 ps after the mean of its clock at ss. The
  compact outline keeps 317 ps.
* Hold at ff in the compact outline is +0.087 ns, on the port path from
  `rec_tready`, against +0.100 ns in release 1.0.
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
rebuild to the same bytes; release 1.1. Open: nothing of the sign-off of
either outline, and nothing is listed as pending; the weaknesses listed above
stay.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the layout through placement with
the floorplan and scan check, its self-test and equivalence to the RTL, and
the early sign-off run on the placed layout, the feed-point check of the
grid and the gate check on the RTL and its gate-hold mutants, and then the
compact outline through placement with the same layout checks and its own
early sign-off run. It ends with a line `N passed, N failed`.

## Building

`make signoff` rebuilds everything from a clean checkout to GDS, the
hand-off views and a whole sign-off run, then runs the project's own checks
and the checks of the hand-off views (about 30 minutes on 8 threads).
`make release`, after it, runs the sign-off command's release bars. Each
target takes `OUTLINE=compact` for the compact outline, which has its own
build folders (build/flow_compact/, build/handoff_compact/) and sign-off
configuration (signoff/dwelltrack_compact.toml); both lay out the one
netlist in build/flow/synth/. Single stages are `make synth`,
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
| signoff/ | sign-off configurations of both outlines, locked limits, feed points |
| runs/ | table and records of the layout runs |
| tools/ | everything that names the tools, with their versions |
