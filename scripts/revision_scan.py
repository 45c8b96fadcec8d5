#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_scan.py    scan shift through the chains of a patched netlist
# ----------------------------------------------------------------------------
"""Shift simulation through every scan chain of a metal-only patch.

The chain map of the patched layout is that of its base with the patch's
spare flops stitched in. Each chain must keep the flops of its base chain in
their order, every used spare flop must stand in exactly one chain of its own
clock, and no unused spare may. The bench and its verdict are those of the
layout's scan shift check.
"""

import argparse
import json
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def read_rows(path):
    """Clock and gate columns of each row of a scan report, by chain."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0].isdigit() and words[3].isdigit():
                rows[int(words[0])] = (words[1], words[2])
    return rows


def read_used(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("Spares used:"):
                return set(line.split(":", 1)[1].split())
    raise ValueError(f"{path} has no 'Spares used:' line")


def trace_all(design, lengths, args):
    chains = {}
    for index in sorted(lengths):
        chains[index] = scan_shift.trace_chain(design, index, args.scan_in, args.scan_out, args.data_pin)
    return chains


def is_spare(name):
    return name.startswith("spare_")


# ============================================================================
# Chain map
# ============================================================================

def prepare(args):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(args.netlist)))
    print(f"Netlist      {args.netlist} ({stamp} UTC)")
    print(f"Base         {args.base_netlist} with {args.base_report}")
    lengths = scan_shift.read_report(args.base_report)
    rows = read_rows(args.base_report)
    used = read_used(args.used)
    cells = netlist.read_liberty(args.liberty)
    base = netlist.Design(netlist.Netlist(args.base_netlist, args.top), cells)
    design = netlist.Design(netlist.Netlist(args.netlist, args.top), cells)
    faults = []

    base_chains = trace_all(base, lengths, args)
    for index, (members, _) in base_chains.items():
        if len(members) != lengths[index]:
            faults.append(f"base chain {index} holds {len(members)} flops, its scan report says {lengths[index]}")
    patched = trace_all(design, lengths, args)

    # Base order kept, spares stitched
    chains = []
    placed = {}
    print()
    print("Chain map of the patched netlist")
    print(f"  {'chain':>5} {'clock':<8} {'base':>6} {'spares':>7} {'map':>6}  stitched spare flops")
    map_lines = ["chain  clock    gate                          flops  first and last"]
    for index, (members, inverted) in patched.items():
        names = [name for name, _ in members]
        kept = [name for name in names if not is_spare(name)]
        expected = [name for name, _ in base_chains[index][0]]
        if kept != expected:
            where = next((position for position, (name, base_name) in enumerate(zip(kept, expected)) if name != base_name),
                         min(len(kept), len(expected)))
            faults.append(f"chain {index} does not keep its base order: flop {where} is "
                          f"{kept[where] if where < len(kept) else 'missing'}, the base has "
                          f"{expected[where] if where < len(expected) else 'none'}")
        stitched = [name for name in names if is_spare(name)]
        for name in stitched:
            placed.setdefault(name, []).append(index)
            if name not in used:
                faults.append(f"chain {index} holds {name}, which the patch does not use")
            clock, _ = design.clock_source(name, "CLK")
            if clock != rows[index][0]:
                faults.append(f"chain {index} on {rows[index][0]} holds {name}, clocked from {clock or 'no port'}")
        length = lengths[index] + len(stitched)
        clock, gate = rows[index]
        print(f"  {index:>5} {clock:<8} {lengths[index]:>6} {len(stitched):>7} {length:>6}  {' '.join(stitched)}")
        map_lines.append(f"{index:<6} {clock:<8} {gate:<29} {length:>6}  {names[0] if names else '-'} {names[-1] if names else '-'}")
        chains.append({"index": index, "report": length, "traced": len(members), "inverted": inverted,
                       "latency": scan_shift.latency([edge for _, edge in members])})

    # Every used spare flop once, every other flop on a chain
    spare_flops = sorted(name for name in used if name in design.netlist.instances and design.cell(name).is_flop)
    for name in spare_flops:
        if len(placed.get(name, [])) != 1:
            faults.append(f"{name} is used by the patch and stands in {len(placed.get(name, []))} chains")
    scan_flops = [name for name, (cell, _) in design.netlist.instances.items()
                  if design.cells[cell].is_flop and args.data_pin in design.cells[cell].pins and not is_spare(name)]
    on_chains = sum(chain["traced"] for chain in chains)
    if on_chains != len(scan_flops) + len(placed):
        faults.append(f"the chains hold {on_chains} flops, the netlist {len(scan_flops)} scan flops "
                      f"and {len(placed)} stitched spares")
    print(f"Spares       {len(spare_flops)} used spare flops, {len(placed)} stitched")

    steps = max(chain["latency"] for chain in chains) + scan_shift.EXTRA_STEPS
    generator = random.Random(args.seed)
    for chain in chains:
        chain["pattern"] = "".join(generator.choice("01") for _ in range(steps))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(map_lines) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"steps": steps, "chains": chains, "faults": faults, "netlist": args.netlist}, handle, indent=1)
    scan_shift.write_bench(os.path.join(args.out, "scan_bench.sv"), design.netlist, args, chains, steps)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in args.model + [args.netlist, os.path.join(args.out, "scan_bench.sv")]:
            handle.write(path + "\n")
    print(f"Chains       {len(chains)}, {on_chains} flops, {steps} shift steps")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the chain map, bench and log")
    parser.add_argument("--netlist", required=True, help="patched netlist")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-report", required=True, help="scan chain report of the base layout")
    parser.add_argument("--used", required=True, help="patch report of the ECO stage")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clocks", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--data-pin", default="SCD")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--name", default="revision_scan")
    args = parser.parse_args()

    try:
        prepare(args)
        scan_shift.simulate(args)
        return scan_shift.judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
