#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_opening.py    fine-gate opening shares against release 1.3 loads
# ----------------------------------------------------------------------------
"""Opening share of every fine gate at full load, against the share of
cycles on which release 1.3 loaded the register group of that gate.

The fine gates are every fine_gate instance of the elaborated RTL. A gate
fg_NAME in the unit at path UNIT clocks the group UNIT.NAME. Within the unit,
the scopes of generate loops stay in the key (u_meter.g_ring[3].ring) and
those of generate conditions are left out. The sustained workload runs once for
its full-load markers and once more with the window set, while a monitor
bound to fine_gate counts the clock edges that each gate passes. A gate may
open on no larger share of the window's clk_smp cycles than its group has
in the table. The table is written from the summary of the load-enable
report on release 1.3, whose probes of the SRAM ports' chip selects are
written here.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

GATE_MODULE = "fine_gate"
GATE_PREFIX = "fg_"
MONITOR = "u_fine_gate_monitor"
WINDOW_GROUP = "window"
MARKERS = ("full_start_ns", "full_end_ns")
DIGITS = 4


class Fault(Exception):
    pass


# ============================================================================
# Fine gates of the design
# ============================================================================

class Gate:
    def __init__(self, unit, scope, name, source, line):
        self.unit = unit
        self.scope = scope
        self.name = name
        self.source = source
        self.line = line
        self.path = ".".join(part for part in (unit, scope, name) if part)
        self.group = name[len(GATE_PREFIX):]
        loops = [part for part in scope.split(".") if re.search(r"\[\d+\]$", part)]
        self.key = ".".join([part for part in [unit] if part] + loops + [self.group])


def query_gates(query, design, models, top, out):
    """Every fine_gate instance below the top, from the elaborated design."""
    os.makedirs(out, exist_ok=True)
    files = os.path.join(out, "query.f")
    write_list(files, models + design)
    hierarchy = os.path.join(out, "hierarchy.json")
    log = os.path.join(out, "query.log")
    command = query.format(files=shlex.quote(files), top=top, json=shlex.quote(hierarchy))
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(hierarchy):
        raise Fault(f"the design does not elaborate for the gate query, see {log}")
    modules = json.load(open(hierarchy))["modules"]
    if top not in modules:
        raise Fault(f"{hierarchy} has no module {top}")

    # Cells named with dots sit in generate scopes of their module. Source
    # paths are given back as the design names them.
    given = {os.path.realpath(path): path for path in design}
    gates = []

    def walk(module, unit):
        for cell, body in sorted(modules[module].get("cells", {}).items()):
            kind = body["type"]
            scope, _, name = cell.rpartition(".")
            path = ".".join(part for part in (unit, cell) if part)
            if kind.split("$")[0] == GATE_MODULE:
                if not name.startswith(GATE_PREFIX):
                    raise Fault(f"the fine gate {path} is not named {GATE_PREFIX}<group>")
                match = re.match(r"(.+):(\d+)\.", body.get("attributes", {}).get("src", ""))
                if not match:
                    raise Fault(f"the fine gate {path} has no source line in {hierarchy}")
                source = given.get(os.path.realpath(match.group(1)), os.path.normpath(match.group(1)))
                gates.append(Gate(unit, scope, name, source, int(match.group(2))))
            elif kind in modules and "blackbox" not in modules[kind].get("attributes", {}):
                walk(kind, path)

    walk(top, "")
    gates.sort(key=lambda gate: natural(gate.path))
    keys = {}
    for gate in gates:
        if gate.key in keys:
            raise Fault(f"{keys[gate.key]} and {gate.path} clock the same group {gate.key}")
        keys[gate.key] = gate.path
    return gates


def natural(text):
    """Sort key that puts g_ring[2] before g_ring[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# Runs
# ============================================================================

def write_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            if not os.path.exists(name):
                raise Fault(f"{name} does not exist")
            handle.write(name + "\n")


def simulate(args, files, log, extra=""):
    """One workload run; its text, which must end with BENCH PASS."""
    arguments = f"{args.arguments} {extra}".strip()
    command = args.simulate.format(files=shlex.quote(files), top=args.top, arguments=arguments)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Fault(f"the workload did not end within {args.timeout} s, see {log}")
    text = open(log).read()
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    if status != 0 or verdicts[-1:] != ["BENCH PASS"] or "BENCH FAIL" in text:
        reason = next((line for line in verdicts if line.startswith("BENCH FAIL")), "no BENCH PASS")
        raise Fault(f"the workload fails ({reason}), see {log}")
    return text


def read_markers(text, log):
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (\d+)\s*$", line)
        if match and match.group(1) in MARKERS:
            found[match.group(1)] = int(match.group(2))
    missing = [name for name in MARKERS if name not in found]
    if missing:
        raise Fault(f"{log} has no {', '.join(missing)}")
    start, end = (found[name] for name in MARKERS)
    if end <= start:
        raise Fault(f"the full-load markers of {log} are out of order: {start}, {end}")
    return start, end


def marked_run(args, files, extra_files):
    """Markers from the marker run, or from the log given, then the counted run."""
    os.makedirs(args.out, exist_ok=True)
    write_list(files, args.model + args.design + args.bench + extra_files)
    if args.markers:
        log = args.markers
        if not os.path.exists(log):
            raise Fault(f"the marker run {log} does not exist")
        text = open(log).read()
        if "BENCH PASS" not in text:
            raise Fault(f"the marker run {log} did not pass")
    else:
        log = os.path.join(args.out, "markers.log")
        text = simulate(args, files, log)
    start, end = read_markers(text, log)

    counted = os.path.join(args.out, "counted.log")
    text = simulate(args, files, counted, f"+load_from_ns={start} +load_to_ns={end}")
    if read_markers(text, counted) != (start, end):
        raise Fault(f"the counted run {counted} moved the markers")
    print(f"Workload     {log}: full load from {start} to {end} ns")
    return text, counted


def write_window(args, path):
    """A clk_smp cycle counter bound to the top, for the length of the window."""
    with open(path, "w") as handle:
        handle.write(f'bind {args.design_top} load_counter #(.GROUP("{WINDOW_GROUP}")) u_window_cycles '
                     f"(.clk ({args.clock}), .load (1'b1));\n")


def scope_path(args, path, log):
    """A path of the run below the design, as the query names it."""
    scope = args.scope.replace("/", ".") + "."
    if not path.startswith(scope):
        raise Fault(f"{path} in {log} is not below {args.scope}")
    return path[len(scope):]


def read_counts(args, text, log, kind):
    """Window cycles and the counts of the OPEN or LOAD lines of a run."""
    cycles = None
    counts = {}
    for line in text.splitlines():
        if not line.startswith(("OPEN ", "LOAD ")):
            continue
        load = re.fullmatch(r"LOAD (\S+) (\S+) (\d+)\s*", line)
        opened = re.fullmatch(r"OPEN (\S+) (\d+)\s*", line)
        if load and load.group(2) == WINDOW_GROUP:
            cycles = int(load.group(3))
        elif kind == "OPEN" and opened:
            counts[scope_path(args, opened.group(1), log)] = int(opened.group(2))
        elif kind == "LOAD" and load:
            counts[(scope_path(args, load.group(1), log), load.group(2))] = int(load.group(3))
        elif not (load or opened):
            raise Fault(f"unparsed line in {log}: {line.strip()}")
    if not cycles:
        raise Fault(f"{log} gives no clk_smp cycles of the window")
    return cycles, counts


def percent(count, cycles):
    return round(100.0 * count / cycles, DIGITS)


# ============================================================================
# Table
# ============================================================================

def read_table(path):
    shares = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+(?:\.\d+)?)", text)
        if not match:
            raise Fault(f"unparsed line {number} of {path}: {text}")
        if match.group(1) in shares:
            raise Fault(f"{path} gives {match.group(1)} twice")
        shares[match.group(1)] = float(match.group(2))
    if not shares:
        raise Fault(f"{path} holds no share")
    return shares


# ============================================================================
# Commands
# ============================================================================

def mutate(args):
    """The design with the edit of a sed case applied, for a bad input."""
    lines = open(args.mutant).read().splitlines()
    target = re.match(r"# file: (\S+)", lines[0]) if lines else None
    if not target:
        raise Fault(f"{args.mutant} does not start with a '# file:' line")
    if target.group(1) not in [os.path.normpath(path) for path in args.design]:
        raise Fault(f"{args.mutant} names {target.group(1)}, which is not a design file")
    folder = os.path.join(args.out, "rtl")
    os.makedirs(folder, exist_ok=True)
    design = []
    for path in args.design:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        if os.path.normpath(path) == target.group(1):
            subprocess.run(["sed", "-i", "-f", args.mutant, copy], check=True)
            if open(copy).read() == open(path).read():
                raise Fault(f"{args.mutant} changes nothing in {path}")
        design.append(copy)
    print(f"Mutant       {args.mutant}")
    return design


def check(args):
    if args.mutant:
        args.design = mutate(args)
    gates = query_gates(args.query, args.design, args.model, args.design_top, args.out)
    shares = read_table(args.table)
    print(f"Query        {len(gates)} fine gates in {args.design_top}")

    window = os.path.join(args.out, "window.sv")
    write_window(args, window)
    text, log = marked_run(args, os.path.join(args.out, "files.f"), [window])
    cycles, counts = read_counts(args, text, log, "OPEN")
    print(f"Window       {cycles} {args.clock} cycles")

    faults = []
    within = 0
    width = max([len(gate.path) for gate in gates] + [4])
    print(f"{'Gate':{width}}  {'Group':{width}}  {'Open %':>8}  {'1.3 %':>8}")
    for gate in gates:
        monitor = f"{gate.path}.{MONITOR}"
        count = counts.pop(monitor, None)
        share = shares.get(gate.key)
        opened = "-" if count is None else f"{percent(count, cycles):.{DIGITS}f}"
        loaded = "-" if share is None else f"{share:.{DIGITS}f}"
        print(f"{gate.path:{width}}  {gate.key:{width}}  {opened:>8}  {loaded:>8}")
        if count is None:
            faults.append(f"{gate.path} never appears in {log}")
        elif share is None:
            faults.append(f"{gate.path} has no row {gate.key} in {args.table}")
        elif percent(count, cycles) > share + 0.5 * 10 ** -DIGITS:
            faults.append(f"{gate.path} opens on {opened} % of cycles, "
                          f"release 1.3 loaded {gate.key} on {loaded} %")
        else:
            within += 1
    for monitor in sorted(counts):
        faults.append(f"{monitor} counts in the run but is no fine gate of the query")
    spare = sorted(set(shares) - {gate.key for gate in gates})
    if spare:
        print(f"Table        rows without a fine gate: {', '.join(spare)}")
    if not gates:
        faults.append(f"the query finds no {GATE_MODULE} in {args.design_top}")

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {within}/{len(gates)}")
    return 1 if faults else 0


def probes(args):
    """Bind lines of load_counter probes, one per MODULE:GROUP:CLOCK:LOAD."""
    with open(args.out, "w") as handle:
        for probe in args.probe:
            fields = probe.split(":")
            if len(fields) != 4:
                raise Fault(f"the probe {probe} is not MODULE:GROUP:CLOCK:LOAD")
            module, group, clock, load = fields
            handle.write(f'bind {module} load_counter #(.GROUP("{group}")) u_load_{group} '
                         f"(.clk ({clock}), .load ({load}));\n")
    print(f"Probes       {len(args.probe)} written to {args.out}")
    return 0


def table(args):
    """The table of shares in percent from the load-enable report's summary."""
    loads = json.load(open(args.loads))
    cycles = loads["cycles"]
    groups = loads["groups"]
    if not groups:
        raise Fault(f"{args.loads} holds no group")
    with open(args.table, "w") as handle:
        source = f"{loads['label']} ({args.commit})" if args.commit else loads["label"]
        handle.write(f"# Load-enable shares of {source} in the full-load window of the\n"
                     f"# sustained workload, in percent of {cycles:.0f} {args.clock} cycles.\n"
                     "# Written by make load-shares (scripts/gate_opening.py table).\n"
                     "# group share_percent\n")
        for key in sorted(groups, key=natural):
            handle.write(f"{key} {round(100.0 * groups[key], DIGITS):.{DIGITS}f}\n")
    print(f"Table        {args.table}: {len(groups)} groups over {cycles:.0f} {args.clock} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check", help="opening shares of the fine gates against the table")
    run.add_argument("--out", required=True)
    run.add_argument("--design", nargs="+", required=True, help="RTL files")
    run.add_argument("--model", action="append", default=[], help="cell and macro models")
    run.add_argument("--bench", nargs="+", required=True, help="bench files, the monitor and load_counter among them")
    run.add_argument("--top", required=True, help="bench top")
    run.add_argument("--scope", required=True, help="path of the design in the bench, as a/b")
    run.add_argument("--design-top", required=True)
    run.add_argument("--clock", required=True, help="clock port whose cycles make the window")
    run.add_argument("--arguments", required=True, help="plusargs of the workload run")
    run.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    run.add_argument("--query", required=True, help="elaboration command with {files}, {top} and {json}")
    run.add_argument("--table", required=True, help="table of load shares")
    run.add_argument("--markers", help="log of a passing workload run whose markers are taken")
    run.add_argument("--mutant", help="sed case applied to the design first")
    run.add_argument("--timeout", type=int, default=600)

    bind = commands.add_parser("probes", help="load probes of register groups as bind lines")
    bind.add_argument("--out", required=True, help="file of bind lines")
    bind.add_argument("--probe", nargs="+", required=True, help="MODULE:GROUP:CLOCK:LOAD of each probe")

    write = commands.add_parser("table", help="table of load shares from the load-enable summary")
    write.add_argument("--loads", required=True, help="summary of the load-enable report")
    write.add_argument("--table", required=True)
    write.add_argument("--clock", default="clk_smp")
    write.add_argument("--commit", help="commit of the release, for the title")

    for command in (run, bind, write):
        command.add_argument("--name", default="gate_opening")
    args = parser.parse_args()

    try:
        return {"check": check, "probes": probes, "table": table}[args.command](args)
    except (Fault, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
