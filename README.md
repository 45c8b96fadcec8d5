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
power at 5.4 % of full load.

![Routed layout](doc/layout.png)

The routed block is 2,742 x 1,836 um, with the plans, the pattern SRAM and
the power statistics in the north row, the two dwell logs and the timing
statistics in the south row, and the clock pins and the gate bank in the
channel between the dwell logs.

## Status

The block is **signed off**: `make signoff` on commit `494afba` rebuilt it
from a clean checkout and ended in `SIGNOFF PASS` in both modes (`func` and
`shift`), and every project check passed. The results below come from that
run (R5 in runs/, which rebuilt layout R4 bit for bit). SRAM timing and power rest on the kit's
typical-only SRAM views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_smp period, ss 1.60 V 100 C | 12.5 ns | setup slack +0.225 ns | sign-off, func ss |
| Hold, ss and ff | 0 | +0.417 ns (ss), +0.106 ns (ff) | sign-off, func |
| Scan shift at 25 MHz | 40 ns | setup +16.7 ns, hold +0.106 ns | sign-off, shift |
| clk_smp insertion, skew (every flop and SRAM pin) | 3.5 ns, 0.6 ns | 3.336 ns, 0.322 ns | trunk report |
| clk_fab insertion, skew | 3.0 ns, 0.5 ns | 2.334 ns, 0.153 ns | trunk report |
| clk_cfg insertion, skew | 3.0 ns, 0.5 ns | 2.581 ns, 0.163 ns | trunk report |
| Regional gate clock pin after the clk_smp pin | 1.0 ns | 0.378 ns | trunk report |
| clk_smp flops behind a regional gate | at least 85 % | 95.3 % | gated share |
| Idle standard-cell power over full load | at most 15 % | 5.4 % (3.18 of 59.09 mW) | idle ratio |
| Gate enables, no exception, setup at the gate | slack at least 0 | +2.333 ns, no exception | gate enables |
| Samples per clk_smp cycle, sustained | 4.0 | 4.0 | bench, workload |
| Reacquisition, last correlation sample to enable | 16 cycles | at most 15, asserted in the tracker | bench |
| Static IR drop per rail | 3 % | 0.03 % | sign-off, ir |
| Placed cells, as planned | about 35,000 | 34,843 | sign-off, placement |
| Starting utilization | 45 % | 45.05 % | floorplan check |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | sign-off |
| Mutants caught (all, control) | 85 %, 70 % | 90 %, 95 % | sign-off, mutants |
| Lines and branches covered | 90 % | 99.8 %, 98.4 % | sign-off, coverage |

Lines of that run's log (sign-off command, then the project's checks):

```
PASS  slack        45 of 45 items passed, 109 s
PASS  clocks       22 of 22 items passed, 176 s
PASS  gatesim      20 of 20 items passed, 200 s
PASS  mutants      2 of 2 items passed, 294 s
PASS  ir           2 of 2 items passed, 344 s
PASS  lvs          11 of 11 items passed, 730 s
PASS  drc          3 of 3 items passed, 1203 s
SIGNOFF PASS dwelltrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
CHECK trunk_report PASS clk_smp=3.336/0.322,clk_fab=2.334/0.153,clk_cfg=2.581/0.163,gates=0.378
CHECK gated_share PASS 95.3
CHECK idle_ratio PASS 5.4
```

Weaknesses that stay open:

* The IR drop is fed over every met5 strap, the sign-off command's default,
  because the chip's feed points are not known to the block. 0.03 % says
  little until the top gives them.
* Three general mutants survive. Bit 1 of a square is always 0, so that one
  is equivalent. The other two hold a regional gate open, which changes power
  only and shows at no port. One control mutant survives, which updates the
  register port's plan-state copy a few cycles early.
* The pattern race of the register port is tested at one write time, which
  shows that a torn pattern would be seen, not that every timing is hit.
* After a reset the bench checks the form and order of the records that
  follow, not their values against the model.
* A record written within about three clk_smp cycles of `rst_fab_n` can be
  lost without being counted.
* The equivalence check of CI runs with three clocks and so leaves glitches
  on clocks and resets unchecked. In sign-off's own comparison of the final
  netlist with the RTL, 861 of 19,544 compare points (the power-statistic
  arithmetic) rest on 20,000 random cycles rather than a proof.
* The hand-off LEF has not been read back by a chip top.

## Closed and open

Closed: the specification, model, RTL, bench, constraints and placement of
the trial netlist; the first full pass to GDS with a sign-off run in both
modes, the project's own checks in `make signoff`, coverage in CI and RTL
freeze; the cases of the second plan review, each with its row in the
design review results in doc/. Open: nothing beyond the weaknesses listed above.

## Test command

CI runs `bash .ci/run`, which calls `make ci`: the model's self-test and a
check that the cases regenerate identically, the sign-off command's lock,
design, bench, coverage and mutant checks, the layout through placement with
the floorplan and scan check, its self-test and equivalence to the RTL, and
the early sign-off run on the placed layout. It ends with a line
`N passed, N failed`.

## Building

`make signoff` rebuilds everything from a clean checkout to GDS, the
hand-off views and a whole sign-off run, then runs the project's own checks
(about 30 minutes on 8 threads). Single stages are `make synth`,
`floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `image` and
`handoff`; a stage is redone when the content of its inputs changes. The
project needs the installed `signoff` sign-off command, the synthesis tool,
the layout tool, the simulator and the equivalence checker listed in
tools/, Verilator, KLayout, OpenROAD, the sky130A PDK in
`$PDK_ROOT` and Python 3.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, layout picture |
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
