#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gated_share.py    share of sample-clock flops behind a regional gate
# ----------------------------------------------------------------------------
"""Trace every flop clock pin of a netlist to its port and count the flops
of one clock that sit behind a regional clock gate."""

import argparse
import fnmatch
import os
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", required=True, help="clock port whose flops are counted")
    parser.add_argument("--gates", required=True, help="name pattern of the regional gate cells")
    parser.add_argument("--fine", default="", help="name pattern of the fine gate cells")
    parser.add_argument("--minimum", type=float, required=True, help="least share in percent")
    parser.add_argument("--name", default="gated_share")
    args = parser.parse_args()

    try:
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(args.netlist)))
        print(f"Netlist      {args.netlist} ({stamp} UTC)")
        design = netlist.Design(netlist.Netlist(args.netlist), netlist.read_liberty(args.liberty))
    except (OSError, ValueError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    faults = []
    flops = Counter()
    fine = Counter()
    macro_pins = []
    lost = []
    spares = 0
    for inst, (cell_name, pins) in sorted(design.netlist.instances.items()):
        cell = design.cells[cell_name]
        if not (cell.is_flop or cell.is_macro):
            continue
        # Spare flops hold their clock pin tied until an ECO uses them.
        if inst.startswith("spare_") and cell.is_flop:
            spares += 1
            continue
        for pin in sorted(cell.clock_pins):
            if pin not in pins:
                continue
            port, gates = design.clock_source(inst, pin)
            if port is None:
                if cell.is_flop:
                    lost.append(f"{inst}/{pin}")
                continue
            if port != args.clock:
                continue
            # The outermost regional gate counts, whatever fine gates lie
            # between it and the flop.
            regional = [gate for gate in gates if fnmatch.fnmatchcase(gate, args.gates)]
            behind = regional[-1] if regional else "free"
            if cell.is_macro:
                macro_pins.append((f"{inst}/{pin}", behind))
            else:
                flops[behind] += 1
                fine_gates = [gate for gate in gates if args.fine and fnmatch.fnmatchcase(gate, args.fine)]
                if fine_gates:
                    fine[(fine_gates[0], behind)] += 1

    if lost:
        faults.append(f"{len(lost)} flop clock pins reach no port through buffers, inverters and gates, "
                      f"such as {', '.join(lost[:3])}")

    total = sum(flops.values())
    if not total:
        faults.append(f"no flop is clocked by {args.clock}")
        share = 0.0
    else:
        share = 100.0 * (total - flops["free"]) / total
    gates = sorted(name for name in flops if name != "free")
    if total and not gates:
        faults.append(f"no flop of {args.clock} sits behind a gate that matches {args.gates}")

    print()
    print(f"Flops of {args.clock} by regional gate")
    print(f"  {'gate':<20} {'flops':>7} {'share':>8}")
    for gate in gates + ["free"]:
        print(f"  {gate:<20} {flops[gate]:>7} {100.0 * flops[gate] / max(total, 1):>7.1f}%")
    print(f"  {'total':<20} {total:>7}")
    if spares:
        print(f"  {spares} spare flops with a tied clock pin, not counted")
    if args.fine:
        print()
        print(f"Flops of {args.clock} behind fine gates, by the regional gate above them")
        print(f"  {'fine gate':<40} {'regional':<20} {'flops':>7}")
        for (gate, behind), count in sorted(fine.items()):
            print(f"  {gate:<40} {behind:<20} {count:>7}")
        if not fine:
            print(f"  none match {args.fine}")
        print(f"  {sum(fine.values())} flops behind a fine gate, "
              f"{sum(count for (gate, behind), count in fine.items() if behind != 'free')} of them below a regional gate")
    print()
    print(f"SRAM clock pins on {args.clock}, not counted")
    for pin, behind in macro_pins:
        print(f"  {pin:<32} {behind}")
    print()
    print(f"Behind a regional gate: {share:.1f} %, at least {args.minimum:.1f} % required")
    if total and share < args.minimum:
        faults.append(f"only {share:.1f} % of the {args.clock} flops sit behind a regional gate")

    for fault in faults:
        print(f"FAULT  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK {args.name} {verdict} {share:.1f}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
