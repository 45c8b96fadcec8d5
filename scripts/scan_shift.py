#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Shift simulation of the stitched netlist through every scan chain.

Each chain is traced from its scan input to its scan output and its length
checked against the scan report. A testbench then shifts a random pattern
through all chains at once, and every chain must return its pattern after
exactly its latency.
"""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Bench timing in ns: clocks rise at 20 + 40 k, the scan inputs change 5 ns
# after a rising edge and the scan outputs are strobed 10 ns later, so a
# chain of rising-edge flops returns a bit after exactly its length.
PERIOD = 40
RISE = 20
DRIVE = 25
STROBE = 35
EXTRA_STEPS = 64


# ============================================================================
# Chains
# ============================================================================

def read_report(path):
    """Chain lengths of the flow's scan report, by chain index."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0].isdigit() and words[3].isdigit():
                lengths[int(words[0])] = int(words[3])
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    return lengths


def liberty_value(function, values):
    """Value of a Liberty function with every pin given, None where it
    cannot be read."""
    text = function.replace("'", "")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values[{match.group(1)!r}]", text)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    try:
        return bool(eval(expression, {"values": values}))
    except (KeyError, SyntaxError, NameError):
        return None


def tied_follower(design, inst, pin):
    """(inverted) where a gate with every other input on a tie cell passes
    the signal at pin as a buffer or an inverter, else None."""
    cell = design.cell(inst)
    if len(cell.outputs) != 1 or cell.clocked_on or cell.is_gate:
        return None
    values = {}
    for other in cell.inputs:
        if other == pin:
            continue
        driver = design.driver.get(design.pin_net(inst, other))
        if not driver or driver[0] is None or not design.cell(driver[0]).name.endswith("__conb_1"):
            return None
        values[other] = driver[1] == "HI"
    function = cell.functions.get(cell.outputs[0], "")
    low = liberty_value(function, {**values, pin: False})
    high = liberty_value(function, {**values, pin: True})
    if low is None or high is None or low == high:
        return None
    return low


def next_hops(design, net, inverted, data_pin, outputs, seen=None):
    """Scan data pins and scan outputs that a net reaches through buffers
    and inverters, each with its polarity."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    hops = [("port", port, inverted) for port in outputs.get(net, [])]
    for inst, pin in design.loads.get(net, []):
        cell = design.cell(inst)
        follower = cell.follower()
        if follower:
            out = design.pin_net(inst, cell.outputs[0])
            if out is not None:
                hops += next_hops(design, out, inverted ^ follower[1], data_pin, outputs, seen)
        elif cell.is_flop and pin == data_pin:
            hops.append(("flop", inst, inverted))
        elif not cell.is_flop and tied_follower(design, inst, pin) is not None:
            out = design.pin_net(inst, cell.outputs[0])
            if out is not None:
                hops += next_hops(design, out, inverted ^ tied_follower(design, inst, pin), data_pin, outputs, seen)
    return hops


def trace_chain(design, index, scan_in, scan_out, data_pin):
    outputs = {}
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            for bit in design.netlist.port_bits(port):
                outputs.setdefault(design.netlist.net(bit), []).append(bit)

    source = design.netlist.net(f"{scan_in}[{index}]")
    target = f"{scan_out}[{index}]"
    members = []
    inverted = False
    net_hops = next_hops(design, source, False, data_pin, outputs)
    visited = set()
    while True:
        useful = [hop for hop in net_hops if hop[0] == "flop" or hop[1] == target]
        if len(useful) != 1:
            where = members[-1][0] if members else f"{scan_in}[{index}]"
            found = ", ".join(hop[1] for hop in useful) or "nothing"
            raise ValueError(f"chain {index} forks or breaks after {where}: it reaches {found}")
        kind, name, inverted = useful[0]
        if kind == "port":
            return members, inverted
        if name in visited:
            raise ValueError(f"chain {index} runs in a loop at {name}")
        visited.add(name)
        cell = design.cell(name)
        members.append((name, cell.clock_edge))
        net_hops = []
        for pin in cell.outputs:
            net = design.pin_net(name, pin)
            if net is not None:
                net_hops += next_hops(design, net, inverted ^ pin.endswith("_N"), data_pin, outputs)


def latency(edges):
    """Steps from driving a bit to strobing it at the scan output."""
    ready = DRIVE
    for edge in edges:
        first = RISE if edge == "rise" else RISE + PERIOD // 2
        ready = first + PERIOD * max(0, (ready - first) // PERIOD + 1)
    return max(0, (ready - STROBE) // PERIOD + 1)


# ============================================================================
# Prepare
# ============================================================================

def prepare(args):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(args.netlist)))
    print(f"Netlist      {args.netlist} ({stamp} UTC)")
    print(f"Scan report  {args.report}")
    lengths = read_report(args.report)
    design = netlist.Design(netlist.Netlist(args.netlist, args.top), netlist.read_liberty(args.liberty))

    chains = []
    faults = []
    for index in sorted(lengths):
        members, inverted = trace_chain(design, index, args.scan_in, args.scan_out, args.data_pin)
        edges = [edge for _, edge in members]
        chain = {"index": index, "report": lengths[index], "traced": len(members),
                 "inverted": inverted, "latency": latency(edges)}
        if len(members) != lengths[index]:
            faults.append(f"chain {index} holds {len(members)} flops, the scan report says {lengths[index]}")
        chains.append(chain)

    # Spare flops stay off the chains until an ECO uses them.
    scan_flops = [name for name, (cell, _) in design.netlist.instances.items()
                  if design.cells[cell].is_flop and args.data_pin in design.cells[cell].pins]
    spares = sum(1 for name in scan_flops if name.startswith("spare_"))
    flops = len(scan_flops) - spares
    on_chains = sum(chain["traced"] for chain in chains)
    if on_chains != flops:
        faults.append(f"the chains hold {on_chains} scan flops of the {flops} in the netlist")
    if spares:
        print(f"Spares       {spares} spare flops, off the chains")

    steps = max(chain["latency"] for chain in chains) + EXTRA_STEPS
    generator = random.Random(args.seed)
    for chain in chains:
        chain["pattern"] = "".join(generator.choice("01") for _ in range(steps))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"steps": steps, "chains": chains, "faults": faults, "netlist": args.netlist}, handle, indent=1)
    write_bench(os.path.join(args.out, "scan_bench.sv"), design.netlist, args, chains, steps)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in args.model + [args.netlist, os.path.join(args.out, "scan_bench.sv")]:
            handle.write(path + "\n")
    print(f"Chains       {len(chains)}, {on_chains} flops, {steps} shift steps")
    return 0


def write_bench(path, design_netlist, args, chains, steps):
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
    for port, direction in sorted(design_netlist.ports.items()):
        if port in design_netlist.widths:
            high, low = design_netlist.widths[port]
            lines.append(f"  logic [{high}:{low}] {port};")
        else:
            lines.append(f"  logic {port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in sorted(design_netlist.ports))
    lines.append(f"  {design_netlist.module} dut (\n{connections}\n  );")
    lines.append("")

    inputs = [port for port, direction in sorted(design_netlist.ports.items()) if direction == "input"]
    lines.append("  initial begin")
    for port in inputs:
        value = "0" if port in args.clocks else holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    lines.append("")
    toggles = " ".join(f"{clock} = ~{clock};" for clock in args.clocks)
    lines.append(f"  always #{PERIOD // 2} begin {toggles} end")
    lines.append("")
    for chain in chains:
        lines.append(f"  localparam bit [{steps - 1}:0] PATTERN_{chain['index']} = {steps}'b{chain['pattern'][::-1]};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{DRIVE};")
    lines.append(f"    for (int step = 0; step < {steps}; step++) begin")
    for chain in chains:
        lines.append(f"      {args.scan_in}[{chain['index']}] = PATTERN_{chain['index']}[step];")
    lines.append(f"      #{STROBE - DRIVE};")
    lines.append(f"      $display(\"SCAN %0d %b\", step, {args.scan_out});")
    lines.append(f"      #{PERIOD - STROBE + DRIVE};")
    lines.append("    end")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Judge
# ============================================================================

def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        plan = json.load(handle)
    faults = list(plan["faults"])
    samples = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "SCAN" and words[1].isdigit():
                samples[int(words[1])] = words[2]
            elif words[:2] == ["SCAN", "DONE"]:
                done = True
    if not done:
        faults.append(f"the simulation did not finish, see {args.log}")

    print(f"Simulation   {args.log}, {len(samples)} of {plan['steps']} steps read")
    print()
    print("Shift through each chain")
    print(f"  {'chain':>5} {'report':>7} {'traced':>7} {'latency':>8} {'compared':>9} {'wrong':>6} {'unknown':>8}")
    passed = 0
    for chain in plan["chains"]:
        index = chain["index"]
        pattern = chain["pattern"]
        delay = chain["latency"]
        compared = wrong = unknown = 0
        for step in range(delay, plan["steps"]):
            if step not in samples:
                continue
            bits = samples[step]
            value = bits[len(bits) - 1 - index] if index < len(bits) else "x"
            expected = pattern[step - delay]
            if chain["inverted"]:
                expected = "1" if expected == "0" else "0"
            compared += 1
            if value not in "01":
                unknown += 1
            elif value != expected:
                wrong += 1
        print(f"  {index:>5} {chain['report']:>7} {chain['traced']:>7} {delay:>8} {compared:>9} {wrong:>6} {unknown:>8}")
        if compared < plan["steps"] - delay:
            faults.append(f"chain {index}: only {compared} of {plan['steps'] - delay} steps were read")
        elif wrong or unknown:
            faults.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits after {delay} steps")
        elif chain["traced"] == chain["report"]:
            passed += 1

    print()
    for fault in faults:
        print(f"FAULT  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK {args.name} {verdict} {passed}/{len(plan['chains'])}")
    return 1 if faults else 0


# ============================================================================
# Simulation
# ============================================================================

def simulate(args):
    command = args.simulate.format(files=shlex.quote(os.path.join(args.out, "files.f")), top="scan_bench", arguments="")
    log = os.path.join(args.out, "simulation.log")
    print(f"Simulation   {command}")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {args.timeout} s\n")
    args.log = log


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["run", "prepare", "judge"])
    parser.add_argument("--out", required=True, help="folder of the bench and its plan")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--report", help="scan chain report of the flow")
    parser.add_argument("--clocks", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--data-pin", default="SCD", help="scan data pin of the scan flops")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--log")
    parser.add_argument("--name", default="scan_shift")
    args = parser.parse_args()

    try:
        if args.step in ("run", "prepare"):
            prepare(args)
        if args.step == "run":
            simulate(args)
        if args.step in ("run", "judge"):
            return judge(args)
        return 0
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
