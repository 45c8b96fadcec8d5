#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_states.py    four-state simulation of the control outputs after reset
# ----------------------------------------------------------------------------
"""Run reset_bench.sv on the RTL or a netlist from an unknown start and fail
on any control output that is unknown or floating after the release."""

import argparse
import os
import re
import shlex
import subprocess
import sys

SIGNALS = ["cfg_ack", "rec_tvalid", "rec_tlast", "viol_flag", "scan_out"]


def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in args.model + args.design + [args.bench]:
            if not os.path.exists(path):
                raise OSError(f"{path} does not exist")
            handle.write(path + "\n")
    command = args.simulate.format(files=shlex.quote(files), top="reset_bench", arguments="")
    log = os.path.join(args.out, "simulation.log")
    print(f"Simulation   {command}")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {args.timeout} s\n")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the file list and the log")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files or the netlist")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--name", default="reset_states")
    args = parser.parse_args()

    faults = []
    unknown = {}
    samples = cycles = None
    try:
        print(f"Design       {args.design[-1] if len(args.design) == 1 else f'{len(args.design)} RTL files'}")
        log = simulate(args)
        with open(log) as handle:
            for line in handle:
                match = re.match(r"RESET UNKNOWN (\S+) (\d+) first (\S+)", line)
                if match:
                    unknown[match.group(1)] = (int(match.group(2)), float(match.group(3)))
                match = re.match(r"RESET SAMPLES (\d+) CYCLES (\d+)", line)
                if match:
                    samples, cycles = int(match.group(1)), int(match.group(2))
    except OSError as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    if samples is None:
        faults.append(f"the simulation did not finish, see {log}")
    elif not samples:
        faults.append("no clock edge was sampled after the release")
    else:
        print(f"Checked      {samples} clock edges over {cycles} clk_smp cycles after the release")
        print()
        print(f"  {'output':<12} {'unknown':>8} {'first (ns)':>11}")
        for signal in SIGNALS:
            count, first = unknown.get(signal, (0, None))
            print(f"  {signal:<12} {count:>8} {'' if first is None else f'{first:.1f}':>11}")
            if count:
                faults.append(f"{signal} is unknown or floating at {count} edges, first at {first:.1f} ns")
        print()

    total = sum(count for count, _ in unknown.values())
    for fault in faults:
        print(f"FAULT  {fault}")
    verdict = "FAIL" if faults else "PASS"
    figure = "not-run" if samples is None else f"{total}/{samples}"
    print(f"CHECK {args.name} {verdict} {figure}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
