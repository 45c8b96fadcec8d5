#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fine_mutants.py    one enable-held-low mutant for every fine gate
# ----------------------------------------------------------------------------
"""Mutants that hold the enable of one fine gate low, one for every
fine_gate instance that the query finds, written as sed cases for
change_mutants.py. Without --write the committed cases are compared with
the ones the design asks for.

A gate whose instantiation stands for one instance only gets its enable
tied to 0. Where the statement stands for several instances (a wrapper used
more than once, a generate loop), the edit adds a bit that is set only in
the scope whose path it names, so that the one gate is held low.
"""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_opening import GATE_MODULE, Fault, query_gates  # noqa: E402

EXPECT = "BENCH FAIL"


def case_name(gate):
    return re.sub(r"[^A-Za-z0-9]+", "_", gate.path).strip("_") + ".sed"


def sed_case(gate, shared, scope):
    """The text of the sed case that holds the gate's enable low."""
    lines = open(gate.source).read().splitlines()
    start = gate.line - 1
    head = re.compile(rf"^\s*{GATE_MODULE}\s+{gate.name}\s*\(")
    if start >= len(lines) or not head.match(lines[start]):
        raise Fault(f"line {gate.line} of {gate.source} does not instantiate {gate.name}")
    end = next((index for index in range(start, len(lines)) if ");" in lines[index]), None)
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
        text += [f"# The enable of {gate.path} held low.",
                 rf"{address},/);/{{/^ *\.enable /{{{join}s/\(\.enable *\)(.*)/\1(1'b0)/}}}}"]
    else:
        hold = f"hold_{gate.name}"
        where = ".".join(part for part in (scope, gate.unit, gate.scope) if part)
        indent = re.match(r"^\s*", lines[start]).group(0)
        text += [f"# The enable of {gate.path} held low. The statement stands for several",
                 "# instances, so the hold is set only in the scope of this one.",
                 f"{address}i\\",
                 f'{indent}bit {hold} = $sformatf("%m") == "{where}";',
                 rf"{address},/);/{{/^ *\.enable /{{{join}s/\(\.enable *\)(\(.*\))/\1((\2) \& !{hold})/}}}}"]
    return "\n".join(text) + "\n"


def write_cases(gates, scope, folder, work):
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
            handle.write(sed_case(gate, shared, scope))
        copy = os.path.join(work, os.path.basename(gate.source))
        shutil.copyfile(gate.source, copy)
        subprocess.run(["sed", "-i", "-f", case, copy], check=True)
        before = open(gate.source).read()
        after = open(copy).read()
        tied = re.compile(r"\.enable\s*\(1'b0\)")
        if shared:
            held = after.count(f"!hold_{gate.name})") == 1 and after.count(f"bit hold_{gate.name} =") == 1
        else:
            held = len(tied.findall(after)) == len(tied.findall(before)) + 1
        if not held or after.count("\n") > before.count("\n") + 1:
            raise Fault(f"{case} does not hold the enable of {gate.path} low in {gate.source}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--cases", required=True, help="folder of the committed cases")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--top", required=True, help="design top")
    parser.add_argument("--scope", required=True, help="path of the design in the bench, as a/b")
    parser.add_argument("--query", required=True, help="elaboration command with {files}, {top} and {json}")
    parser.add_argument("--write", action="store_true", help="rewrite the committed cases")
    parser.add_argument("--name", default="fine_mutant_list")
    args = parser.parse_args()

    try:
        gates = query_gates(args.query, args.design, args.model, args.top, args.out)
        if not gates:
            raise Fault(f"the query finds no {GATE_MODULE} in {args.top}")
        scope = args.scope.replace("/", ".")
        fresh = os.path.join(args.out, "cases")
        work = os.path.join(args.out, "work")
        shutil.rmtree(fresh, ignore_errors=True)
        os.makedirs(work, exist_ok=True)
        names = write_cases(gates, scope, fresh, work)
    except (Fault, OSError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    if args.write:
        os.makedirs(args.cases, exist_ok=True)
        for name in os.listdir(args.cases):
            if name.endswith(".sed") and name not in names:
                os.remove(os.path.join(args.cases, name))
        for name in names:
            shutil.copyfile(os.path.join(fresh, name), os.path.join(args.cases, name))
        print(f"Cases        {len(names)} written to {args.cases}")
        return 0

    committed = sorted(name for name in os.listdir(args.cases) if name.endswith(".sed")) \
        if os.path.isdir(args.cases) else []
    faults = []
    matched = 0
    for gate, name in zip(gates, names):
        path = os.path.join(args.cases, name)
        if name not in committed:
            state = "missing"
            faults.append(f"{gate.path} has no case {path}")
        elif not filecmp.cmp(path, os.path.join(fresh, name), shallow=False):
            state = "differs"
            faults.append(f"{path} differs from the case that {gate.path} asks for")
        else:
            state = "ok"
            matched += 1
        print(f"{gate.path:40} {name:44} {state}")
    for name in committed:
        if name not in names:
            faults.append(f"{os.path.join(args.cases, name)} holds no fine gate of the design")
    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {matched}/{len(names)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
