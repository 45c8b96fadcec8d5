#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_ratio.py    idle over full-load power from the sustained workload
# ----------------------------------------------------------------------------
"""Idle standard-cell power as a share of full load.

The workload runs on the netlist once for its window markers and then once
from each marker to its end, writing activity from that point on. The
difference of two such files is the activity of one window, which is
written again with every pin of the netlist under its own instance, so
that the timer annotates pins rather than nets. The layout tool then reads
both windows and gives the ratio.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MARKERS = ["idle_start_ns", "idle_end_ns", "full_start_ns", "full_end_ns"]
COUNTS = ["T0", "T1", "TX", "TZ", "TC", "IG"]


# ============================================================================
# Workload log
# ============================================================================

def read_markers(path):
    """The window markers of a passing workload run, in ns."""
    found = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\d+)\s*$", line)
            if match and match.group(1) in MARKERS:
                found[match.group(1)] = int(match.group(2))
            if line.startswith("BENCH PASS"):
                passed = True
    missing = [name for name in MARKERS if name not in found]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    if not passed:
        raise ValueError(f"the workload did not pass in {path}")
    times = [found[name] for name in MARKERS]
    if times != sorted(times) or times[0] == times[1] or times[2] == times[3]:
        raise ValueError(f"the markers of {path} are out of order: {times}")
    return times


# ============================================================================
# SAIF
# ============================================================================

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Only brackets, parentheses and escapes are escaped, because some readers
# keep the escape of a dot or a dollar sign as part of the name.
def escape(name):
    return re.sub(r"([\[\]()\\])", r"\\\1", name)


def read_saif(path, scope):
    """Duration, time unit and the counts of every net or pin under a scope,
    keyed by (instance below the scope, name)."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    duration = None
    unit = None
    counts = {}
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            head = tokens[index + 1]
            if head == "DURATION":
                duration = int(tokens[index + 2])
            elif head == "TIMESCALE":
                unit = " ".join(tokens[index + 2:tokens.index(")", index)])
            elif head == "INSTANCE":
                stack.append(("INSTANCE", unescape(tokens[index + 2])))
                index += 3
                continue
            elif head in ("NET", "PORT"):
                stack.append((head, None))
                index += 2
                continue
            elif stack and stack[-1][0] in ("NET", "PORT"):
                name = unescape(head)
                values = {}
                index += 2
                while tokens[index] == "(":
                    values[tokens[index + 1]] = int(tokens[index + 2])
                    index += 4
                index += 1
                path_names = [item[1] for item in stack if item[0] == "INSTANCE"]
                if path_names[:len(scope)] == scope:
                    below = "/".join(path_names[len(scope):])
                    counts[(below, name)] = values
                continue
            stack.append(("GROUP", head))
            index += 2
            continue
        if token == ")":
            if stack:
                stack.pop()
        index += 1
    if duration is None or not counts:
        raise ValueError(f"{path} holds no activity under {'/'.join(scope)}")
    return duration, unit, counts


UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def window(start_path, end_path, expect_ns, scope_path, design, out):
    """Writes the pin activity between the starts of two runs' files."""
    scope = scope_path.split("/")
    start_duration, unit, start = read_saif(start_path, scope)
    end_duration, end_unit, end = read_saif(end_path, scope)
    if unit != end_unit:
        raise ValueError(f"{start_path} and {end_path} differ in their time unit")
    duration = start_duration - end_duration
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", unit or "")
    if not match:
        raise ValueError(f"{start_path} has the unreadable time unit {unit!r}")
    duration_ns = duration * int(match.group(1)) * UNITS_NS[match.group(2)]
    if abs(duration_ns - expect_ns) > 0.001 * expect_ns:
        raise ValueError(f"the window lasts {duration_ns:.1f} ns, {expect_ns} ns were asked for")

    activity = {}
    for key, values in start.items():
        later = end.get(key)
        if later is None:
            raise ValueError(f"{key[1]} is missing from {end_path}, so the runs differ")
        difference = {name: values.get(name, 0) - later.get(name, 0) for name in COUNTS if name in values}
        if any(value < 0 for value in difference.values()):
            raise ValueError(f"{key[1]} has less activity over the longer run, so the runs differ")
        activity[key] = difference

    pins = {}
    nets = {}
    for (below, name), values in activity.items():
        if below:
            pins.setdefault(below, {})[name] = values
        else:
            nets[name] = values

    covered = 0
    for inst, (cell, connections) in design.instances.items():
        for pin, net in connections.items():
            if net in nets and pin not in pins.get(inst, {}):
                pins.setdefault(inst, {})[pin] = nets[net]
                covered += 1
    top = {}
    for port in design.ports:
        for bit in design.port_bits(port):
            net = design.net(bit)
            if net in nets:
                top[bit] = nets[net]

    with open(out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write(f"(DIVIDER / )\n(TIMESCALE {unit})\n(DURATION {duration})\n")
        for name in scope:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for bit, values in sorted(top.items()):
            handle.write(f"({escape(bit)} {format_counts(values)})\n")
        handle.write(")\n")
        for inst in sorted(pins):
            handle.write(f"(INSTANCE {escape(inst)}\n(NET\n")
            for pin, values in sorted(pins[inst].items()):
                handle.write(f"({escape(pin)} {format_counts(values)})\n")
            handle.write(")\n)\n")
        handle.write(")\n" * len(scope))
        handle.write(")\n")
    print(f"Window       {duration_ns:.0f} ns: {len(nets)} nets, {covered} cell pins, {len(top)} port bits")


def format_counts(values):
    return " ".join(f"({name} {values[name]})" for name in COUNTS if name in values)


# ============================================================================
# Runs
# ============================================================================

def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ValueError(f"{command} did not end within {timeout} s")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the runs and windows")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--arguments", default="", help="plusargs of the workload run")
    parser.add_argument("--scope", required=True, help="path of the design in the activity files")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--activity", required=True,
                        help="simulator options with {saif}, {scope_dotted} and {from_ns} or {from_ps} that write activity")
    parser.add_argument("--layout", required=True, help="layout tool command with {script}")
    parser.add_argument("--script", required=True, help="power script for the layout tool")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds each run may take")
    parser.add_argument("--name", default="idle_ratio")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as handle:
            for path in args.model + [args.netlist] + args.bench:
                if not os.path.exists(path):
                    raise OSError(f"{path} does not exist")
                handle.write(path + "\n")
        print(f"Netlist      {args.netlist}")

        def simulate(log, extra=""):
            command = args.simulate.format(files=shlex.quote(files), top=args.bench_top,
                                           arguments=f"{args.arguments} {extra}".strip())
            run(command, log, args.timeout)
            return read_markers(log)

        markers_log = os.path.join(args.out, "markers.log")
        markers = simulate(markers_log)
        print(f"Workload     {markers_log}: idle {markers[0]} to {markers[1]} ns, full {markers[2]} to {markers[3]} ns")

        saifs = []
        for index, start in enumerate(markers):
            saif = os.path.join(args.out, f"from_{index}.saif")
            log = os.path.join(args.out, f"from_{index}.log")
            options = args.activity.format(saif=shlex.quote(saif), scope_dotted=args.scope.replace("/", "."),
                                           from_ns=start, from_ps=1000 * start)
            if simulate(log, options) != markers:
                raise ValueError(f"the run of {log} moved the markers")
            saifs.append(saif)

        design = netlist.Netlist(args.netlist, args.top)
        idle = os.path.join(args.out, "idle.saif")
        full = os.path.join(args.out, "full.saif")
        window(saifs[0], saifs[1], markers[1] - markers[0], args.scope, design, idle)
        window(saifs[2], saifs[3], markers[3] - markers[2], args.scope, design, full)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    os.environ.update(CHECK_IDLE_SAIF=idle, CHECK_FULL_SAIF=full, CHECK_NAME=args.name)
    log = os.path.join(args.out, "power.log")
    status = run(args.layout.format(script=shlex.quote(args.script)), log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    if status == 0 and f"CHECK {args.name} PASS" not in text:
        print(f"CHECK {args.name} FAIL not-run")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
