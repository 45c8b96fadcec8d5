#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_bench.py    testbench runs on a gate netlist
# ----------------------------------------------------------------------------
"""Run testbench runs on a gate netlist with the cell models, from each of
the given register starts. Every run must end in BENCH PASS with no BENCH
FAIL; a run that does not finish fails.
"""

import argparse
import os
import shlex
import subprocess
import sys
import time


def simulate(args, folder, arguments):
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        for path in args.model + [args.netlist] + args.bench:
            if not os.path.exists(path):
                raise OSError(f"{path} does not exist")
            handle.write(path + "\n")
    command = args.simulate.format(files=shlex.quote(files), top=args.top, arguments=arguments)
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {args.timeout} s\n")
            status = -1
    lines = open(log).read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    failure = next((line.strip() for line in lines if line.startswith("BENCH FAIL")), None)
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and failure is None
    if not passed and failure is None:
        failure = f"no BENCH PASS (exit {status})"
    return passed, failure, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--top", required=True, help="testbench top")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run")
    parser.add_argument("--start", action="append", help="simulator arguments of a register start, once for each")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--name", default="netlist_bench")
    args = parser.parse_args()
    args.starts = args.start or [""]

    faults = []
    passed_runs = 0
    try:
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(args.netlist)))
        print(f"Netlist      {args.netlist} ({stamp} UTC)")
        for index, run in enumerate(args.runs):
            for number, start in enumerate(args.starts):
                folder = os.path.join(args.out, f"run_{index}_start_{number}")
                passed, failure, log = simulate(args, folder, f"{start} {run}".strip())
                label = f"{run}, {start or 'unknown start'}"
                print(f"Run          {label}: {'passes' if passed else 'fails'}")
                if passed:
                    passed_runs += 1
                else:
                    faults.append(f"{label}: {failure}, see {log}")
    except OSError as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    for fault in faults:
        print(f"FAULT  {fault}")
    total = len(args.runs) * len(args.starts)
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {passed_runs}/{total}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
