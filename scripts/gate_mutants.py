#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_mutants.py    gate check of the bench on the RTL and its mutants
# ----------------------------------------------------------------------------
"""Run the bench with its gate check on the RTL, which must pass, and on
each mutant that holds a regional gate open, which must fail at the gate
check and pass without it.

The gate check binds into the block, which the sign-off bench may not do,
so these mutants are caught here and not by the sign-off mutant runs.
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def simulate(args, name, design, arguments):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        for path in args.model + design + args.bench:
            if not os.path.exists(path):
                raise OSError(f"{path} does not exist")
            handle.write(path + "\n")
    command = args.simulate.format(files=shlex.quote(files), top=args.top, arguments=arguments)
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {args.timeout} s\n")
            status = -1
    text = open(log).read()
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in text
    return passed, text, log


def mutate(args, case):
    """A copy of the RTL with the edit of the case, and the text it must fail with."""
    lines = open(case).read().splitlines()
    target = re.match(r"# file: (\S+)", lines[0])
    expect = re.match(r"# expect: (.+)", lines[1])
    if not target or not expect:
        raise ValueError(f"{case} does not start with '# file:' and '# expect:' lines")
    name = os.path.splitext(os.path.basename(case))[0]
    folder = os.path.join(args.out, name, "rtl")
    os.makedirs(folder, exist_ok=True)
    design = []
    for path in args.design:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        if os.path.normpath(path) == os.path.normpath(target.group(1)):
            subprocess.run(["sed", "-i", "-f", case, copy], check=True)
            if open(copy).read() == open(path).read():
                raise ValueError(f"{case} changes nothing in {path}")
        design.append(copy)
    if target.group(1) not in [os.path.normpath(path) for path in args.design]:
        raise ValueError(f"{case} names {target.group(1)}, which is not a design file")
    return name, design, expect.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, the gate check among them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of the runs on the RTL")
    parser.add_argument("--mutant-run", required=True, help="plusargs of the run on each mutant")
    parser.add_argument("--mutants", nargs="+", required=True, help="sed cases, one mutant each")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    faults = []
    caught = 0
    try:
        for index, run in enumerate(args.runs):
            passed, _, log = simulate(args, f"rtl_{index}", args.design, f"{run} +gate_check")
            print(f"RTL          {run} +gate_check: {'passes' if passed else 'fails'}")
            if not passed:
                faults.append(f"the RTL fails {run} with the gate check, see {log}")
        for case in args.mutants:
            name, design, expect = mutate(args, case)
            checked, text, log = simulate(args, name, design, f"{args.mutant_run} +gate_check")
            plain, _, plain_log = simulate(args, f"{name}_plain", design, args.mutant_run)
            found = expect in text
            print(f"Mutant       {name}: {'fails' if not checked else 'passes'} with the gate check"
                  f"{' (' + expect + ')' if found else ''}, {'passes' if plain else 'fails'} without it")
            if checked or not found:
                faults.append(f"{name} is not caught by the gate check with '{expect}', see {log}")
            else:
                caught += 1
            if not plain:
                faults.append(f"{name} fails without the gate check, so it is no gate-hold mutant, see {plain_log}")
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print("CHECK gate_mutants FAIL not-run")
        return 1

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK gate_mutants {'FAIL' if faults else 'PASS'} {caught}/{len(args.mutants)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
