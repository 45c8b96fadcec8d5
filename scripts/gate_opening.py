#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_opening.py    fine-gate opening shares against their bounds
# ----------------------------------------------------------------------------
"""Opening share of every fine gate at full load, against two bounds from
the table: the share of cycles on which release 1.3 loaded the register
group of that gate, and the gate's planned open share in release 1.4.

The fine gates are every fine_gate instance of the elaborated RTL. A gate
fg_NAME in the unit at path UNIT clocks the group UNIT.NAME. Within the unit,
the scopes of generate loops stay in the key (u_meter.g_ring[3].ring) and
those of generate conditions are left out. The sustained workload runs once for
its full-load markers and once more with the window set, while a monitor
bound to fine_gate counts the clock edges that each gate passes. A gate may
open on no larger share of the window's clk_smp cycles than its group has
in release 1.3's column, and on no more than its planned share plus the
tolerance. Release 1.3's column is written from the summary of the
load-enable report on release 1.3, whose probes of the SRAM ports' chip
selects are written here. The planned column is written from the same
counted run on the committed RTL of release 1.4.

A group that release 1.3 did not have takes the share of the release 1.3
group whose registers it replaces or splits, by the rules of NEW_GROUPS,
which the table's header repeats. A gate that release 1.4 did not have gets
its planned share from the same counted run on the committed RTL of the
release that added it, and the table names that release and lists the rows.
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

# Release 1.3's load-enable share of each group, and the open share of the
# group's fine gate in the committed RTL of release 1.4
COLUMNS = ("share_1_3", "open_1_4")
NUMBER = r"\d+(?:\.\d+)?|-"

# Groups of later releases, each with the release 1.3 group whose share it
# takes and the reason. A split group's entries each take the whole share,
# since every entry loads on a subset of the cycles on which the one group
# loaded.
NEW_GROUPS = (
    (r"u_comparator\.g_wait\[\d+\]\.wait", "u_comparator.wait",
     "the payload wait's entries split its one entry"),
    (r"u_meter\.g_slot\[\d+\]\.total", "u_meter.payload_total",
     "each payload slot's total replaces the one payload total"),
    (r"u_meter\.g_slot\[\d+\]\.end", "u_correlator.u_peak_search.best",
     "each slot end loads with the running peak, as the best registers did"),
)

# Note and row marks of the planned shares of gates that release 1.4 did
# not have
ADDED_NOTE = "open_new"
ADDED_ROW = "added"


class Table:
    def __init__(self):
        self.rows = {}
        self.notes = {}
        self.added = set()

    def set_column(self, column, values, note):
        """Replace one column, keeping the other, and drop rows left empty."""
        index = COLUMNS.index(column)
        for row in self.rows.values():
            row[index] = None
        for key, value in values.items():
            self.rows.setdefault(key, [None, None])[index] = value
        self.rows = {key: row for key, row in self.rows.items() if row != [None, None]}
        self.notes[column] = note

    def derive(self):
        """Release 1.3's share of every later group from its rule, and the rules used."""
        used = []
        for pattern, source, reason in NEW_GROUPS:
            keys = [key for key in self.rows if re.fullmatch(pattern, key)]
            if not keys:
                continue
            share = self.rows.get(source, [None])[0]
            if share is None:
                raise Fault(f"{source}, the release 1.3 group of {', '.join(sorted(keys, key=natural))}, "
                            "has no share of release 1.3")
            for key in keys:
                self.rows[key][0] = share
            used.append((pattern, source, reason))
        return used


def read_table(path, missing_ok=False):
    table = Table()
    if missing_ok and not os.path.exists(path):
        return table
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        note = re.fullmatch(rf"#\s+({'|'.join(COLUMNS + (ADDED_NOTE,))})\s+(.+)", text)
        if note:
            table.notes[note.group(1)] = note.group(2)
        added = re.fullmatch(rf"#\s+{ADDED_ROW}\s+(\S+)", text)
        if added:
            table.added.add(added.group(1))
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(rf"(\S+)\s+({NUMBER})\s+({NUMBER})", text)
        if not match or match.group(2) == match.group(3) == "-":
            raise Fault(f"unparsed line {number} of {path}: {text}")
        if match.group(1) in table.rows:
            raise Fault(f"{path} gives {match.group(1)} twice")
        table.rows[match.group(1)] = [None if value == "-" else float(value) for value in match.group(2, 3)]
    if not table.rows and not missing_ok:
        raise Fault(f"{path} holds no share")
    stray = sorted(table.added - set(table.rows), key=natural)
    if stray:
        raise Fault(f"{path} marks {', '.join(stray)} as added but has no row of it")
    return table


def source_group(key):
    """The release 1.3 group whose share a later group takes, or the group itself."""
    return next((source for pattern, source, _ in NEW_GROUPS if re.fullmatch(pattern, key)), key)


def write_table(path, table):
    used = table.derive()
    width = max(len(key) for key in table.rows)
    with open(path, "w") as handle:
        handle.write("# Shares of the full-load window of the sustained workload in percent of\n"
                     "# its clk_smp cycles, by register group. Written by make load-shares,\n"
                     "# make open-shares and make added-shares (scripts/gate_opening.py table\n"
                     "# and plan).\n")
        for column in COLUMNS:
            handle.write(f"# {column:10} {table.notes.get(column, 'not written')}\n")
        if table.added:
            handle.write(f"# {ADDED_NOTE:10} {table.notes.get(ADDED_NOTE, 'not written')}\n")
            for key in sorted(table.added, key=natural):
                handle.write(f"# {ADDED_ROW:10} {key}\n")
        if used:
            handle.write("# A group that release 1.3 did not have takes the share of the group whose\n"
                         "# registers it replaces or splits:\n")
            for pattern, source, reason in used:
                keys = sorted((key for key in table.rows if re.fullmatch(pattern, key)), key=natural)
                handle.write(f"# {', '.join(keys)}\n#     from {source}, since {reason}\n")
        handle.write(f"# {'group':{width - 2}}  {COLUMNS[0]:>9}  {COLUMNS[1]:>9}\n")
        for key in sorted(table.rows, key=natural):
            values = ["-" if value is None else f"{value:.{DIGITS}f}" for value in table.rows[key]]
            handle.write(f"{key:{width}}  {values[0]:>9}  {values[1]:>9}\n")


def design_commit(paths):
    """The last commit of the design files, which must hold no change."""
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + paths, capture_output=True,
                             text=True, check=True).stdout.strip()
    if changed:
        raise Fault(f"the design differs from its last commit, so no commit can be named:\n{changed}")
    commit = subprocess.run(["git", "log", "-1", "--format=%H", "--"] + paths, capture_output=True,
                            text=True, check=True).stdout.strip()
    if not commit:
        raise Fault("the design files have no commit")
    return commit[:7]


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


def counted_opens(args, gates):
    """Open share of every gate in the counted run, and the window's cycles."""
    window = os.path.join(args.out, "window.sv")
    write_window(args, window)
    text, log = marked_run(args, os.path.join(args.out, "files.f"), [window])
    cycles, counts = read_counts(args, text, log, "OPEN")
    print(f"Window       {cycles} {args.clock} cycles")
    opens = {}
    faults = []
    for gate in gates:
        count = counts.pop(f"{gate.path}.{MONITOR}", None)
        if count is None:
            faults.append((gate.path, f"{gate.path} never appears in {log}"))
        else:
            opens[gate.path] = percent(count, cycles)
    for monitor in sorted(counts):
        faults.append((None, f"{monitor} counts in the run but is no fine gate of the query"))
    return opens, faults, cycles


def opening(args, gates=None):
    """The fine gates and the faults of the check, each with the gate it names.
    A mutant checked with the gates of its design's query skips its own."""
    if args.mutant:
        args.design = mutate(args)
    if gates is None:
        gates = query_gates(args.query, args.design, args.model, args.design_top, args.out)
    if not gates:
        raise Fault(f"the query finds no {GATE_MODULE} in {args.design_top}")
    table = read_table(args.table)
    print(f"Query        {len(gates)} fine gates in {args.design_top}")

    # A gate without both bounds fails before the runs.
    faults = []
    for gate in gates:
        row = table.rows.get(gate.key)
        if row is None:
            faults.append((gate.path, f"{gate.path} has no row {gate.key} in {args.table}"))
        elif row[0] is None:
            faults.append((gate.path, f"{gate.path} has no share of release 1.3 in {args.table}"))
        elif row[1] is None:
            faults.append((gate.path, f"{gate.path} has no planned share of release 1.4 in {args.table}"))
    if faults:
        return gates, faults

    opens, faults, _ = counted_opens(args, gates)
    added_release = table.notes.get(ADDED_NOTE, "a later release").split(" (")[0]
    width = max(len(gate.path) for gate in gates)
    print(f"Tolerance    {args.tolerance} points over the planned share")
    print(f"{'Gate':{width}}  {'Group':{width}}  {'Open %':>8}  {'1.3 %':>8}  {'1.4 %':>8}")
    for gate in gates:
        share, planned = table.rows[gate.key]
        opened = opens.get(gate.path)
        shown = "-" if opened is None else f"{opened:.{DIGITS}f}"
        print(f"{gate.path:{width}}  {gate.key:{width}}  {shown:>8}  {share:8.{DIGITS}f}  {planned:8.{DIGITS}f}")
        if opened is None:
            continue
        if opened > share + 0.5 * 10 ** -DIGITS:
            source = source_group(gate.key)
            named = gate.key if source == gate.key else f"{source}, whose share {gate.key} takes,"
            faults.append((gate.path, f"{gate.path} opens on {shown} % of cycles, "
                                      f"release 1.3 loaded {named} on {share:.{DIGITS}f} %"))
        if opened > planned + args.tolerance:
            release = added_release if gate.key in table.added else "release 1.4"
            faults.append((gate.path, f"{gate.path} opens on {shown} % of cycles, more than "
                                      f"{args.tolerance} points over its planned {planned:.{DIGITS}f} % of {release}"))
    spare = sorted(set(table.rows) - {gate.key for gate in gates}, key=natural)
    if spare:
        print(f"Table        rows without a fine gate: {', '.join(spare)}")
    return gates, faults


def check(args):
    gates, faults = opening(args)
    failed = {path for path, _ in faults}
    for _, fault in faults:
        print(f"FAULT  {fault}")
    within = sum(1 for gate in gates if gate.path not in failed)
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
    """Release 1.3's column from the load-enable report's summary."""
    loads = json.load(open(args.loads))
    cycles = loads["cycles"]
    groups = loads["groups"]
    if not groups:
        raise Fault(f"{args.loads} holds no group")
    shares = {key: round(100.0 * value, DIGITS) for key, value in groups.items()}
    source = f"{loads['label']} ({args.commit})" if args.commit else loads["label"]
    existing = read_table(args.table, missing_ok=True)
    existing.set_column("share_1_3", shares, f"{source}, load enables over {cycles:.0f} cycles")
    write_table(args.table, existing)
    print(f"Table        {args.table}: {len(groups)} groups over {cycles:.0f} {args.clock} cycles")
    return 0


def plan(args):
    """Release 1.4's column from a counted run of the committed RTL, or with
    --added the planned shares of the gates that release 1.4 did not have."""
    commit = design_commit(args.design)
    gates = query_gates(args.query, args.design, args.model, args.design_top, args.out)
    if not gates:
        raise Fault(f"the query finds no {GATE_MODULE} in {args.design_top}")
    opens, faults, cycles = counted_opens(args, gates)
    if faults:
        raise Fault("; ".join(fault for _, fault in faults))
    existing = read_table(args.table, missing_ok=True)
    note = f"{args.release} ({commit}), fine-gate openings over {cycles} cycles"
    if not args.added:
        existing.set_column("open_1_4", {gate.key: opens[gate.path] for gate in gates}, note)
        existing.added = set()
        existing.notes.pop(ADDED_NOTE, None)
        write_table(args.table, existing)
        print(f"Table        {args.table}: {len(gates)} planned shares of {commit}")
        return 0

    # Release 1.4's own shares stay, those of its gates that are gone are
    # dropped, and every other gate is measured again.
    kept = {key: row[1] for key, row in existing.rows.items() if row[1] is not None and key not in existing.added}
    keys = {gate.key for gate in gates}
    planned = {key: value for key, value in kept.items() if key in keys}
    added = {gate.key: opens[gate.path] for gate in gates if gate.key not in planned}
    existing.set_column("open_1_4", {**planned, **added}, existing.notes.get("open_1_4", "not written"))
    existing.added = set(added)
    existing.notes[ADDED_NOTE] = f"{note}, for the gates that release 1.4 did not have"
    write_table(args.table, existing)
    dropped = sorted(set(kept) - keys, key=natural)
    print(f"Table        {args.table}: {len(added)} planned shares of {commit}, "
          f"{len(dropped)} of gates that are gone dropped{': ' + ', '.join(dropped) if dropped else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check", help="opening shares of the fine gates against the table")
    planned = commands.add_parser("plan", help="planned shares of release 1.4 into the table")
    for command in (run, planned):
        command.add_argument("--out", required=True)
        command.add_argument("--design", nargs="+", required=True, help="RTL files")
        command.add_argument("--model", action="append", default=[], help="cell and macro models")
        command.add_argument("--bench", nargs="+", required=True,
                             help="bench files, the monitor and load_counter among them")
        command.add_argument("--top", required=True, help="bench top")
        command.add_argument("--scope", required=True, help="path of the design in the bench, as a/b")
        command.add_argument("--design-top", required=True)
        command.add_argument("--clock", required=True, help="clock port whose cycles make the window")
        command.add_argument("--arguments", required=True, help="plusargs of the workload run")
        command.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
        command.add_argument("--query", required=True, help="elaboration command with {files}, {top} and {json}")
        command.add_argument("--table", required=True, help="table of shares")
        command.add_argument("--markers", help="log of a passing workload run whose markers are taken")
        command.add_argument("--timeout", type=int, default=600)
    planned.add_argument("--release", default="release 1.4", help="release of the committed RTL, for the note")
    planned.add_argument("--added", action="store_true",
                         help="keep release 1.4's shares and measure only the gates that it did not have")
    run.add_argument("--tolerance", type=float, required=True, help="points allowed over the planned share")
    run.add_argument("--mutant", help="sed case applied to the design first")

    bind = commands.add_parser("probes", help="load probes of register groups as bind lines")
    bind.add_argument("--out", required=True, help="file of bind lines")
    bind.add_argument("--probe", nargs="+", required=True, help="MODULE:GROUP:CLOCK:LOAD of each probe")

    write = commands.add_parser("table", help="release 1.3's column of the table from the load-enable summary")
    write.add_argument("--loads", required=True, help="summary of the load-enable report")
    write.add_argument("--table", required=True)
    write.add_argument("--clock", default="clk_smp")
    write.add_argument("--commit", help="commit of the release, for the title")

    for command in (run, planned, bind, write):
        command.add_argument("--name", default="gate_opening")
    args = parser.parse_args()

    try:
        return {"check": check, "plan": plan, "probes": probes, "table": table}[args.command](args)
    except (Fault, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
