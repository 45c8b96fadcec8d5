#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_mutants.py    bench runs against mutants of metal revision 1
# ----------------------------------------------------------------------------
"""Run the bench on the RTL, which must pass, and on each mutant of the
violation masks, which must fail with the text that its case expects.

Each case is a sed script under tests/cases/change_mutants whose first lines
name the file it edits and the text of the failure. A run that hangs past
the time-out counts as caught.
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
    hung = False
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {args.timeout} s\n")
            status = -1
            hung = True
    text = open(log).read()
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in text
    return passed, hung, text, log


def mutate(args, case):
    """A copy of the RTL with the edit of the case, and the text it must fail with."""
    lines = open(case).read().splitlines()
    target = re.match(r"# file: (\S+)", lines[0]) if lines else None
    expect = re.match(r"# expect: (.+)", lines[1]) if len(lines) > 1 else None
    if not target or not expect:
        raise ValueError(f"{case} does not start with '# file:' and '# expect:' lines")
    if target.group(1) not in [os.path.normpath(path) for path in args.design]:
        raise ValueError(f"{case} names {target.group(1)}, which is not a design file")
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
    return name, design, expect.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of the runs, on the RTL and each mutant")
    parser.add_argument("--mutants", nargs="+", required=True, help="sed cases, one mutant each")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--name", default="change_mutants", help="name of the check in its report")
    args = parser.parse_args()

    faults = []
    caught = 0
    try:
        for index, run in enumerate(args.runs):
            passed, _, _, log = simulate(args, f"rtl_{index}", args.design, run)
            print(f"RTL       {run}: {'passes' if passed else 'fails'}")
            if not passed:
                faults.append(f"the RTL fails {run}, see {log}")

        # A mutant is caught by the first run that fails, and that run must
        # show the failure that the case expects.
        for case in args.mutants:
            name, design, expect = mutate(args, case)
            outcome = "survives"
            for index, run in enumerate(args.runs):
                passed, hung, text, log = simulate(args, f"{name}_{index}", design, run)
                if passed:
                    continue
                reason = next((line.strip() for line in text.splitlines() if line.startswith("BENCH FAIL")),
                              "no verdict")
                if hung or expect in text:
                    outcome = "caught"
                    caught += 1
                else:
                    outcome = "fails otherwise"
                    faults.append(f"{name} fails {run} without '{expect}', see {log}")
                break
            else:
                faults.append(f"{name} passes every run, see {log}")
            detail = "" if outcome == "survives" else f" ({'hangs' if hung else reason})"
            print(f"Mutant    {name}: {outcome}{detail}")
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {caught}/{len(args.mutants)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
