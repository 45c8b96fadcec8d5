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
power at 5.5 % of full load.

![Routed layout](doc/layout.png)

The routed block is 2,742 x 1,836 um, with the plans, the pattern SRAM and
the power statistics in the north row, the two dwell logs and the timing
statistics in the south row, and the clock pins and the gate bank in the
channel between the dwell logs.

## Status

**Release 1.0** is commit `81abfc2`. Release run r7 (runs/) built it from a
clean checkout: `make signoff` ended in `SIGNOFF PASS` in both modes (`func`
and `shift`) with every project check passing, the checks of the hand-off
views included, and `signoff run signoff/dwelltrack.toml --release` then
ended in `SIGNOFF PASS` with nothing open. Its layout equals that of run r6
(`make signoff` on commit `0f2168e`) bit for bit, and the results below are
those of both runs. The release note (doc/release.rst) lists the views with
their checksums. SRAM timing and power rest on the kit's typical-only SRAM
views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_smp period, ss 1.60 V 100 C | 12.5 ns | setup slack +0.288 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.445 ns (ss), +0.100 ns (ff) | sign-off, func |
| Scan shift at 25 MHz | 40 ns | setup +16.4 ns, hold +0.100 ns | sign-off, shift |
| clk_smp insertion, skew (every flop and SRAM pin) | 3.5 ns, 0.6 ns | 3.449 ns, 0.418 ns | trunk report |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns | 2.446 ns, 0.237 ns | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns | 2.673 ns, 0.144 ns | trunk report |
| Regional gate clock pin after the clk_smp pin | 1.0 ns | 0.382 ns | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 95.3 % | gated share |
| Idle standard-cell power over full load | at most 15 % | 5.5 % (3.13 of 57.08 mW) | idle ratio |
| Gate enables, no exception, setup at the gate | slack at least 0 | +2.713 ns, no exception | gate enables |
| Samples per clk_smp cycle, sustained | 4.0 | 4.0 | bench, workload |
| Reacquisition, last correlation sample to enable | 16 cycles | at most 15, asserted in the tracker | bench |
| Static IR drop per rail, fed at the strap ends | 3 % | 0.35 % (VDD), 0.35 % (VSS) | sign-off, ir |
| Die area, frozen outline | 5,034,000 to 5,035,000 um2 | 5,034,422 um2 | sign-off, goals |
| Starting utilization in the frozen core | 45 +- 2 % | 45.01 % | floorplan |
| Placed cells, as planned | about 35,000 | 35,194 | sign-off, placement |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 90 %, 95 % | sign-off, mutants |
| Gate-hold mutants caught by the gate check | both | 2 of 2 | gate check |
| Lines and branches covered | 90 % | 99.6 %, 98.2 % | sign-off, coverage |
| Hand-off SDC against sign-off, port slacks | 10 ps | at most 2.2 ps | hand-off check |
| Views read back in a one-instance top | 20 ps | at most 15.6 ps | read-back check |

Lines of r6's log (sign-off command, then the project's checks):

```
PASS  slack        45 of 45 items passed, 121 s
PASS  gatesim      22 of 22 items passed, 170 s
PASS  mutants      2 of 2 items passed, 260 s
PASS  ir           2 of 2 items passed, 299 s
PASS  lvs          11 of 11 items passed, 620 s
SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.449/0.418,clk_fab=2.446/0.237,clk_cfg=2.673/0.144,gates=0.382
CHECK gated_share PASS 95.3
CHECK idle_ratio PASS 5.5
CHECK gate_mutants PASS 2/2
CHECK handoff_sdc PASS 2.2ps
CHECK readback_func_ss_100C_1v60 PASS
```

The hand-off views are written by `make handoff` into build/handoff/: GDS, a
compact LEF abstract, the routed netlist, Liberty views of both modes and
SPEF at ss, tt and ff, plain SDCs per mode and corner, the trunk report of
each corner and the power of both workload phases. doc/integration.rst says
how a chip top uses them.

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
* clk_smp insertion keeps 51 ps to its 3.5 ns limit at ss. The reference
  register of clk_fab, which the port budgets count from, arrives 36 ps
  after the mean of its clock at ss.
* The layout tool's own parasitic extraction gave 8 % more capacitance than
  sign-off's from the same rules, so the hand-off parasitics and SDCs are
  written by OpenROAD (tools/README.rst).
* The netlist view has no supply connections, taps or fill, so it serves
  simulation and timing and not the chip's LVS.
* The read-back top routed every signal pin but did not run its own met5
  straps over the LEF's supply lanes.
* In sign-off's comparison of the final netlist with the RTL, 869 of 19,550
  compare points (the power-statistic arithmetic) rest on 20,000 random
  cycles rather than a proof. The equivalence check of CI runs with three
  clocks and so leaves glitches on clocks and resets unchecked.
* The IR drop inside the block adds to the chip grid's drop up to its edges.

## Closed and open

Closed: the specification, model, RTL, bench, constraints and placement of
the trial netlist; the first full pass to GDS with a sign-off run in both
modes; the cases of the second plan review; the closure of the hand-off
(frozen outline, edge-fed grid, gate check and the bench's sweeps, records
counted at a record-stream reset), each with its row in the design review
results in doc/; hand-off views that a chip team can read, with their
checks in `make signoff`; release 1.0. Open: nothing of the sign-off; the
weaknesses listed above stay.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the layout through placement with
the floorplan and scan check, its self-test and equivalence to the RTL, and
the early sign-off run on the placed layout, the feed-point check of the
grid and the gate check on the RTL and its gate-hold mutants. It ends with a line
`N passed, N failed`.

## Building

`make signoff` rebuilds everything from a clean checkout to GDS, the
hand-off views and a whole sign-off run, then runs the project's own checks
and the checks of the hand-off views (about 30 minutes on 8 threads).
`make release`, after it, runs the sign-off command's release bars. Single stages are `make synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `image` and
`handoff`; a stage is redone when the content of its inputs changes. The
project needs the installed `signoff` sign-off command, the synthesis tool,
the layout tool, the simulator and the equivalence checker listed in
tools/, Verilator, KLayout, OpenROAD, the sky130A PDK in
`$PDK_ROOT` and Python 3.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, release note, layout picture |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/ | bench cases, SRAM simulation models, bad inputs of the project's checks |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout stages, from floorplan to hand-off |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table and records of the layout runs |
| tools/ | everything that names the tools, with their versions |
