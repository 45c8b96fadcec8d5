#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fine_mutants.py    fine-gate enables held low or open
# ----------------------------------------------------------------------------
"""Mutants that hold the enable of one fine gate low or open, one for every
fine_gate instance that the query finds, written as sed cases for
change_mutants.py, and the checks of the held-open ones.

A gate whose instantiation stands for one instance only gets its enable
tied to 0 or 1. Where the statement stands for several instances (a wrapper
used more than once, a generate loop), the edit adds a bit that is set only
in the scope whose path it names, so that the one gate is held.

A level may give its own folder of cases after the common one, holding
only the cases whose text differs, which replace those of the same name.

A gate held open is functional if a bench run fails with it, and a power
gate if every run passes, in which case the opening check must fail on it.
The classes are written by classify, with the run that catches each gate,
and the open command checks every gate in the way its class gives.
"""

import argparse
import contextlib
import filecmp
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import change_mutants  # noqa: E402
import gate_opening  # noqa: E402
from gate_opening import GATE_MODULE, Fault, natural, query_gates  # noqa: E402

EXPECT = "BENCH FAIL"
LEVELS = {"low": "1'b0", "open": "1'b1"}
BRANCH = re.compile(r"^\s*`(else|elsif|endif)\b")
CLASSES = ("functional", "power")


def case_name(gate):
    return re.sub(r"[^A-Za-z0-9]+", "_", gate.path).strip("_") + ".sed"


# ============================================================================
# Cases
# ============================================================================

def sed_case(gate, shared, scope, held):
    """The text of the sed case that holds the gate's enable low or open."""
    lines = open(gate.source).read().splitlines()
    start = gate.line - 1
    head = re.compile(rf"^\s*{GATE_MODULE}\s+{gate.name}\s*\(")
    if start >= len(lines) or not head.match(lines[start]):
        raise Fault(f"line {gate.line} of {gate.source} does not instantiate {gate.name}")
    end = next((index for index in range(start, len(lines)) if ");" in lines[index]), None)

    # Where a macro selects one of two heads of the gate, the connections of
    # this head end at the next branch, and so does the edit.
    branch = next((index for index in range(start, end or start) if BRANCH.match(lines[index])), None)
    if branch is not None:
        end = branch
    closing = "/);/" if branch is None else "/^ *`/"
    enables = [index for index in range(start, (end or start) + 1) if re.match(r"^\s*\.enable\s*\(", lines[index])]
    if end is None or len(enables) != 1:
        raise Fault(f"{gate.path} at {gate.source}:{gate.line} has no .enable connection")

    # An enable written over several lines is joined before the edit.
    depth = 0
    last = enables[0]
    while True:
        depth += lines[last].count("(") - lines[last].count(")")
        if depth <= 0 or last >= end:
            break
        last += 1
    if depth != 0:
        raise Fault(f"the .enable connection of {gate.path} at {gate.source}:{gate.line} is not closed")
    join = "N;" * (last - enables[0])

    # A pattern address outlives edits elsewhere in the file; a line number
    # is the fallback where the pattern is not unique.
    if sum(1 for line in lines if head.match(line)) == 1:
        address = rf"/^ *{GATE_MODULE} {gate.name} (/"
    else:
        address = str(gate.line)

    text = [f"# file: {gate.source}", f"# expect: {EXPECT}"]
    if not shared:
        text += [f"# The enable of {gate.path} held {held}.",
                 rf"{address},{closing}{{/^ *\.enable /{{{join}s/\(\.enable *\)(.*)/\1({LEVELS[held]})/}}}}"]
    else:
        hold = f"hold_{gate.name}"
        where = ".".join(part for part in (scope, gate.unit, gate.scope) if part)
        indent = re.match(r"^\s*", lines[start]).group(0)
        edit = rf"((\2) \& !{hold})" if held == "low" else rf"((\2) | {hold})"
        text += [f"# The enable of {gate.path} held {held}. The statement stands for several",
                 "# instances, so the hold is set only in the scope of this one.",
                 f"{address}i\\",
                 f'{indent}bit {hold} = $sformatf("%m") == "{where}";',
                 rf"{address},{closing}{{/^ *\.enable /{{{join}s/\(\.enable *\)(\(.*\))/\1{edit}/}}}}"]
    return "\n".join(text) + "\n"


def write_cases(gates, scope, folder, work, held):
    """One sed case per gate into the folder, each seen to change its file."""
    os.makedirs(folder, exist_ok=True)
    statements = {}
    for gate in gates:
        statements[(gate.source, gate.line)] = statements.get((gate.source, gate.line), 0) + 1
    names = []
    for gate in gates:
        shared = statements[(gate.source, gate.line)] > 1
        name = case_name(gate)
        if name in names:
            raise Fault(f"two fine gates give the case name {name}")
        names.append(name)
        case = os.path.join(folder, name)
        with open(case, "w") as handle:
            handle.write(sed_case(gate, shared, scope, held))
        copy = os.path.join(work, os.path.basename(gate.source))
        shutil.copyfile(gate.source, copy)
        subprocess.run(["sed", "-i", "-f", case, copy], check=True)
        before = open(gate.source).read()
        after = open(copy).read()
        tied = re.compile(rf"\.enable\s*\({LEVELS[held]}\)")
        if shared:
            edit = f"!hold_{gate.name})" if held == "low" else f"| hold_{gate.name})"
            done = after.count(edit) == 1 and after.count(f"bit hold_{gate.name} =") == 1
        else:
            done = len(tied.findall(after)) == len(tied.findall(before)) + 1
        if not done or after.count("\n") > before.count("\n") + 1:
            raise Fault(f"{case} does not hold the enable of {gate.path} {held} in {gate.source}")
    return names


def fresh_cases(args, held):
    """The gates of the design and the cases they ask for, in the work folder."""
    gates = query_gates(args.query, args.design, args.model, args.top, args.out)
    if not gates:
        raise Fault(f"the query finds no {GATE_MODULE} in {args.top}")
    fresh = os.path.join(args.out, "cases")
    work = os.path.join(args.out, "work")
    shutil.rmtree(fresh, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    names = write_cases(gates, args.scope.replace("/", "."), fresh, work, held)
    return gates, names, fresh


def case_path(folders, name):
    """The case of the name in the last folder that holds one."""
    for folder in reversed(folders):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            return path
    return None


def compare_cases(gates, names, fresh, folders, report=True):
    """Faults of the committed cases against the fresh ones, and the count that match.
    A case of a later folder replaces the one of the same name before it."""
    for folder in folders:
        if not os.path.isdir(folder):
            raise Fault(f"{folder} is no folder of cases")
    faults = []
    matched = 0
    for gate, name in zip(gates, names):
        path = case_path(folders, name)
        if path is None:
            state = "missing"
            faults.append(f"{gate.path} has no case {name} in {' or '.join(folders)}")
        elif not filecmp.cmp(path, os.path.join(fresh, name), shallow=False):
            state = "differs"
            faults.append(f"{path} differs from the case that {gate.path} asks for")
        else:
            state = "ok"
            matched += 1
        if path and os.path.dirname(path) != folders[0]:
            state += f" ({os.path.dirname(path)})"
        if report:
            print(f"{gate.path:40} {name:44} {state}")
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            if name.endswith(".sed") and name not in names:
                faults.append(f"{os.path.join(folder, name)} holds no fine gate of the design")
    return faults, matched


def cases(args):
    gates, names, fresh = fresh_cases(args, args.held)

    # The last folder takes every case that the folders before it do not
    # already give as the gate asks.
    if args.write:
        folder = args.cases[-1]
        written = []
        for name in names:
            given = case_path(args.cases[:-1], name)
            if not (given and filecmp.cmp(given, os.path.join(fresh, name), shallow=False)):
                written.append(name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith(".sed") and name not in written:
                os.remove(os.path.join(folder, name))
        for name in written:
            shutil.copyfile(os.path.join(fresh, name), os.path.join(folder, name))
        print(f"Cases        {len(written)} of {len(names)} written to {folder}")
        return 0

    faults, matched = compare_cases(gates, names, fresh, args.cases)
    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {matched}/{len(names)}")
    return 1 if faults else 0


# ============================================================================
# Classes of the held-open gates
# ============================================================================

def runner(args):
    """Options for the bench runs of change_mutants.py."""
    return argparse.Namespace(out=args.out, design=args.design, model=args.model, bench=args.bench,
                              top=args.bench_top, simulate=args.simulate, timeout=args.timeout)


def bench_verdict(bench, name, design, run):
    """Whether the run catches the mutant, and the reason shown."""
    passed, hung, text, log = change_mutants.simulate(bench, name, design, run)
    if passed:
        return False, f"passes, see {log}"
    if hung:
        return True, "hangs"
    reason = next((line.strip() for line in text.splitlines() if line.startswith(EXPECT)), None)
    if reason is None:
        raise Fault(f"{name} fails {run} without '{EXPECT}', see {log}")
    return True, reason


def rtl_runs(bench, runs):
    for index, run in enumerate(runs):
        passed, _, _, log = change_mutants.simulate(bench, f"rtl_{index}", bench.design, run)
        print(f"RTL          {run}: {'passes' if passed else 'fails'}")
        if not passed:
            raise Fault(f"the RTL fails {run}, see {log}")


def committed_mutants(args, bench):
    """The design's gates with their committed held-open cases, which must be current."""
    gates, names, fresh = fresh_cases(args, "open")
    faults, _ = compare_cases(gates, names, fresh, args.cases, report=False)
    if faults:
        raise Fault("; ".join(faults))
    mutants = []
    for gate, name in zip(gates, names):
        stem, design, _ = change_mutants.mutate(bench, case_path(args.cases, name))
        mutants.append((gate, stem, design))
    return mutants


def read_classes(path):
    classes = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(rf"(\S+)\s+({'|'.join(CLASSES)})\s+(.+)", text)
        if not match or (match.group(2) == "power") != (match.group(3) == "-"):
            raise Fault(f"unparsed line {number} of {path}: {text}")
        if match.group(1) in classes:
            raise Fault(f"{path} gives {match.group(1)} twice")
        classes[match.group(1)] = (match.group(2), None if match.group(3) == "-" else match.group(3))
    return classes


def classify(args):
    """Every held-open mutant on the bench runs in order, to the first that fails."""
    commit = gate_opening.design_commit(args.design)
    bench = runner(args)
    rtl_runs(bench, args.runs)
    rows = []
    for gate, stem, design in committed_mutants(args, bench):
        caught = None
        for index, run in enumerate(args.runs):
            failed, reason = bench_verdict(bench, f"{stem}_{index}", design, run)
            if failed:
                caught = run
                break
        kind = "functional" if caught else "power"
        rows.append((gate.path, kind, caught or "-"))
        print(f"{gate.path:40} {kind:10} {caught or 'passes every run'}{f' ({reason})' if caught else ''}")

    functional = sum(1 for row in rows if row[1] == "functional")
    width = max(len(row[0]) for row in rows)
    with open(args.classes, "w") as handle:
        handle.write(f"# The fine gates of {args.label} ({commit}) with their enables held open, on\n"
                     f"# the {len(args.runs)} bench runs in order. A functional gate fails the run given, and a\n"
                     "# power gate passes every run, so that the opening check must catch it.\n"
                     "# Written by make fine-open-classes (scripts/fine_mutants.py classify).\n"
                     f"# {'gate':{width - 2}}  {'class':10}  run\n")
        for path, kind, run in sorted(rows, key=lambda row: natural(row[0])):
            handle.write(f"{path:{width}}  {kind:10}  {run}\n")
    print(f"Classes      {args.classes}: {functional} functional, {len(rows) - functional} power")
    return 0


# ============================================================================
# Check of the held-open gates
# ============================================================================

def held_open(args):
    """Each held-open mutant caught as its class gives, by its bench run or the opening check."""
    bench = runner(args)
    classes = read_classes(args.classes)
    mutants = committed_mutants(args, bench)
    faults = []
    paths = {gate.path for gate, _, _ in mutants}
    for path in sorted(set(classes) - paths, key=natural):
        faults.append(f"{args.classes} gives {path}, which is no fine gate of the design")
    for gate, _, _ in mutants:
        if gate.path not in classes:
            faults.append(f"{gate.path} has no class in {args.classes}")
        elif classes[gate.path][1] not in [None] + args.runs:
            faults.append(f"{gate.path} is caught by {classes[gate.path][1]}, which is no bench run")
    for path in args.gate:
        if path not in paths:
            faults.append(f"{path} is no fine gate of the design")
    if faults:
        for fault in faults:
            print(f"FAULT  {fault}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1
    gates = [gate for gate, _, _ in mutants]
    if args.gate:
        mutants = [mutant for mutant in mutants if mutant[0].path in args.gate]

    rtl_runs(bench, [run for run in args.runs if run in {classes[gate.path][1] for gate, _, _ in mutants}])
    markers = args.markers
    powered = any(classes[gate.path][0] == "power" for gate, _, _ in mutants)
    if powered and not (markers and os.path.exists(markers)):
        markers = marker_run(args)

    caught = 0
    for gate, stem, design in mutants:
        kind, run = classes[gate.path]
        if kind == "functional":
            failed, reason = bench_verdict(bench, f"{stem}_open", design, run)
            if failed:
                outcome = f"caught by {run} ({reason})"
            else:
                faults.append(f"{gate.path} held open passes {run}; run make fine-open-classes")
                outcome = "escapes the bench"
        else:
            failed, reason = opening_verdict(args, gates, gate, stem, markers)
            if failed:
                outcome = f"caught by the opening check ({reason})"
            else:
                faults.append(f"{gate.path} held open {reason}")
                outcome = "escapes the opening check"
        caught += failed
        print(f"{gate.path:40} {kind:10} {outcome}")

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {caught}/{len(mutants)}")
    return 1 if faults else 0


def marker_run(args):
    """The workload on the RTL for its full-load markers, where no marker run is given."""
    out = os.path.join(args.out, "rtl_markers")
    os.makedirs(out, exist_ok=True)
    files = os.path.join(out, "files.f")
    gate_opening.write_list(files, args.model + args.design + args.opening_bench)
    log = os.path.join(out, "markers.log")
    workload = argparse.Namespace(arguments=args.arguments, simulate=args.simulate, top=args.bench_top,
                                  timeout=args.timeout)
    gate_opening.simulate(workload, files, log)
    print(f"Workload     markers from {log}")
    return log


def opening_verdict(args, gates, gate, stem, markers):
    """The opening check on one held-open mutant, which must name its gate."""
    out = os.path.join(args.out, f"{stem}_opening")
    check = argparse.Namespace(out=out, design=args.design, model=args.model, bench=args.opening_bench,
                               top=args.bench_top, scope=args.scope, design_top=args.top, clock=args.clock,
                               arguments=args.arguments, simulate=args.simulate, query=args.query,
                               table=args.table, markers=markers, timeout=args.timeout,
                               tolerance=args.tolerance, mutant=case_path(args.cases, case_name(gate)))
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "opening.log")
    with open(log, "w") as handle, contextlib.redirect_stdout(handle):
        try:
            _, faults = gate_opening.opening(check, gates)
            for _, fault in faults:
                print(f"FAULT  {fault}")
        except Fault as error:
            print(f"FAULT  {error}")
            return False, f"stops the opening check: {error}"
    own = [text for path, text in faults if path == gate.path]
    if own:
        return True, own[0][len(gate.path) + 1:]
    if faults:
        return False, f"fails the opening check only on other gates, see {log}"
    return False, f"passes the opening check, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    listed = commands.add_parser("cases", help="compare or write the sed cases of one level")
    classing = commands.add_parser("classify", help="classes of the held-open gates from the bench runs")
    checked = commands.add_parser("open", help="every held-open gate caught as its class gives")

    for command in (listed, classing, checked):
        command.add_argument("--out", required=True, help="work folder")
        command.add_argument("--cases", nargs="+", required=True,
                             help="folders of the committed cases, a later one replacing a case of the same name")
        command.add_argument("--design", nargs="+", required=True, help="RTL files")
        command.add_argument("--model", action="append", default=[], help="cell and macro models")
        command.add_argument("--top", required=True, help="design top")
        command.add_argument("--scope", required=True, help="path of the design in the bench, as a/b")
        command.add_argument("--query", required=True, help="elaboration command with {files}, {top} and {json}")
    listed.add_argument("--held", choices=sorted(LEVELS), default="low")
    listed.add_argument("--write", action="store_true", help="rewrite the committed cases")
    listed.add_argument("--name", default="fine_mutant_list")

    for command in (classing, checked):
        command.add_argument("--classes", required=True, help="file of the classes")
        command.add_argument("--bench", nargs="+", required=True, help="bench files")
        command.add_argument("--bench-top", required=True)
        command.add_argument("--runs", nargs="+", required=True, help="plusargs of the bench runs, in order")
        command.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
        command.add_argument("--timeout", type=int, default=300)
    classing.add_argument("--name", default="fine_open_classes")
    classing.add_argument("--label", default="release 1.4", help="level named in the title of the classes")
    checked.add_argument("--opening-bench", nargs="+", required=True, help="bench files of the opening check")
    checked.add_argument("--clock", required=True, help="clock port whose cycles make the window")
    checked.add_argument("--arguments", required=True, help="plusargs of the workload run")
    checked.add_argument("--table", required=True, help="table of the opening check")
    checked.add_argument("--tolerance", type=float, required=True, help="points allowed over the planned share")
    checked.add_argument("--markers", help="log of a passing workload run whose markers are taken")
    checked.add_argument("--gate", action="append", default=[], help="run only this gate's mutant")
    checked.add_argument("--name", default="fine_open")
    args = parser.parse_args()

    try:
        return {"cases": cases, "classify": classify, "open": held_open}[args.command](args)
    except (Fault, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
