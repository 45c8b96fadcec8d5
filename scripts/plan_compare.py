#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan_compare.py    the 1,024-slot derivative against the 512-slot RTL
# ----------------------------------------------------------------------------
"""Bench runs of the 1,024-slot derivative against the 512-slot RTL.

Each run of the 512-slot levels goes on their RTL, and its counterpart of the
derivative, with the same samples and operations and LOOP bit 27 clear, on
the derivative's RTL, both at 12.5 ns with the trace monitor beside the
bench. Both runs must pass their bench. The derivative must then write the
same records into the dwell log, in the same banks, places and bench cycles,
raise viol_flag in the same cycles, send the same records and read the same
STATUS and DROPS values. Record word 0 differs only in the fields that the
derivative changes: the slot number moves from bits 14:6 to 14:5 and the
frame count is taken modulo 32 in bits 4:0.

Every run of the derivative, its own runs of 1,024-slot plans too, is also
held to the model as the comparison of the grade holds the other levels:
the records of its case must be those of its writes.hex, each word written
in its cycle there, and every rise of viol_flag must follow the write of a
record's last word by one cycle. An own run may chain cases, each of which
is held to its own writes.hex.
"""

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grade_compare as trace_tools  # noqa: E402
from grade_compare import Configuration, Fault  # noqa: E402

PERIOD = "12.5"


def derivative_word0(word):
    """Word 0 of a 512-slot record as the derivative writes it."""
    value = int(word, 16)
    slot = value >> 6 & 0x1FF
    return f"{(value & 0xFFFF8000) | slot << 5 | (value & 0x1F):08x}"


def translated(words):
    return (derivative_word0(words[0]),) + tuple(words[1:])


def compare(base, derivative):
    """Differences of the derivative's trace from the 512-slot trace."""
    faults = []
    for index, (left, right) in enumerate(zip(base.records, derivative.records)):
        expected = translated(left["words"]) if left["first"] == 0 else tuple(left["words"])
        place = (left["epoch"], left["bank"], left["index"], left["first"])
        if (tuple(right["words"]) != expected
                or (right["epoch"], right["bank"], right["index"], right["first"]) != place):
            faults.append(f"record {index} written is {' '.join(right['words'])} at word "
                          f"{4 * right['index'] + right['first']} of bank {right['bank']}, where the 512-slot "
                          f"level writes {' '.join(left['words'])} at word {4 * left['index'] + left['first']} "
                          f"of bank {left['bank']} ({' '.join(expected)} on the derivative)")
            break
        if right["bench"] != left["bench"]:
            faults.append(f"record {index} ({' '.join(right['words'])}) written in bench cycles "
                          f"{right['bench'][0]} to {right['bench'][-1]}, where the 512-slot level writes it in "
                          f"{left['bench'][0]} to {left['bench'][-1]}")
            break
    if len(base.records) != len(derivative.records):
        faults.append(f"{len(derivative.records)} records written against {len(base.records)} on the 512-slot level")
    difference = trace_tools.compare_sequences(
        "viol_flag rise", base.bench_rises, derivative.bench_rises, lambda cycle: f"bench cycle {cycle}")
    if difference:
        faults.append(difference)
    stream = [(kind, translated(words) if words else words) for kind, words in base.stream]
    difference = trace_tools.compare_sequences("record on rec_tdata", stream, derivative.stream,
                                               trace_tools.stream_text)
    if difference:
        faults.append(difference)
    for what, left, right in (("STATUS read", base.status, derivative.status),
                              ("DROPS read", base.drops, derivative.drops)):
        difference = trace_tools.compare_sequences(what, left, right, lambda value: value)
        if difference:
            faults.append(difference)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", required=True, help="design description of the 512-slot RTL")
    parser.add_argument("--derivative", required=True, help="design description of the derivative")
    parser.add_argument("--runs", nargs="+", required=True, help="runs of the 512-slot levels")
    parser.add_argument("--own", nargs="*", default=[], help="runs of the derivative alone, held to the model only")
    parser.add_argument("--prefix", required=True, help="folder of the derivative's runs under tests/cases")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--monitor", required=True, help="trace monitor, a second top")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--second-top", required=True, help="argument that adds the top {top}")
    parser.add_argument("--define", required=True, help="argument that defines {macro}")
    parser.add_argument("--mutant", help="sed case applied to the derivative's copy of the file it names")
    parser.add_argument("--reuse", help="out folder of a passed check whose 512-slot runs are taken again")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--name", default="plan_compare")
    args = parser.parse_args()

    faults = []
    try:
        base = trace_tools.read_description(args.base)
        derivative = trace_tools.read_description(args.derivative)
        if "DWELLTRACK_PLAN1024" not in derivative["defines"]:
            raise Fault(f"{args.derivative} does not define DWELLTRACK_PLAN1024")
        if base["bench_top"] != derivative["bench_top"] or base["bench"] != derivative["bench"]:
            raise Fault(f"{args.derivative} and {args.base} differ in their bench")
        args.bench_top = base["bench_top"]
        pairs = []
        for run in args.runs:
            counterpart = args.prefix + run
            for name in (run, counterpart):
                if not os.path.exists(os.path.join("tests", "cases", name, "ops.hex")):
                    raise Fault(f"no case tests/cases/{name}")
            pairs.append((run, counterpart))
        own = ["+".join(args.prefix + case for case in trace_tools.run_cases(run)) for run in args.own]
        cases = [pair[1] for pair in pairs] + [case for run in own for case in trace_tools.run_cases(run)]
        for case in cases:
            if not os.path.exists(os.path.join("tests", "cases", case, "ops.hex")):
                raise Fault(f"no case tests/cases/{case}")
        writes = {case: trace_tools.read_writes(os.path.join("tests", "cases", case, "writes.hex"))
                  for case in cases}

        configurations = [
            Configuration("plan512", "512-slot RTL", base["files"], base["defines"], PERIOD),
            Configuration("plan1024", "derivative's RTL", derivative["files"], derivative["defines"], PERIOD),
        ]
        if args.mutant:
            configurations[1].design = trace_tools.mutate(configurations[1].design, args.mutant,
                                                          os.path.join(args.out, "plan1024", "rtl"))

        # Simulations, or the 512-slot traces of an earlier check
        folders = {}
        pending = []
        for configuration, side in zip(configurations, (0, 1)):
            reused = args.reuse and side == 0
            folder = folders[configuration.key] = os.path.join(args.reuse if reused else args.out, configuration.key)
            if reused:
                continue
            os.makedirs(folder, exist_ok=True)
            files = os.path.join(folder, "files.f")
            with open(files, "w") as handle:
                for path in args.model + configuration.design + base["bench"] + [args.monitor]:
                    if not os.path.exists(path):
                        raise Fault(f"{path} does not exist")
                    handle.write(path + "\n")
            pending += [(configuration, files, pair[side], folder) for pair in pairs]
            if side == 1:
                pending += [(configuration, files, run, folder) for run in own]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for done in [pool.submit(trace_tools.simulate, args, *job) for job in pending]:
                done.result()
    except (OSError, ValueError, trace_tools.subprocess.CalledProcessError, Fault) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    failed = set()

    def load(configuration, run):
        folder = folders[configuration.key]
        stem = run.replace("/", "_")
        log, trace = os.path.join(folder, f"{stem}.log"), os.path.join(folder, f"{stem}.trace")
        problem = trace_tools.verdict(log, args.timeout)
        if problem:
            faults.append(f"{run} on the {configuration.title}: {problem}")
            failed.add((configuration.key, run))
        try:
            return trace_tools.read_trace(trace)
        except Fault as error:
            faults.append(f"{run} on the {configuration.title}: {error}")
        return None

    def held_to_model(run, trace):
        try:
            results = trace_tools.compare_run(trace, run, writes, ended=(configurations[1].key, run) not in failed)
        except Fault as error:
            faults.append(f"{run} on the {configurations[1].title}: {error}")
            return "DIFFERS"
        faults.extend(trace_tools.model_faults(run, configurations[1].title, results))
        return trace_tools.model_text(run, results)

    compared = 0
    for pair in pairs:
        traces = [load(configuration, run) for configuration, run in zip(configurations, pair)]
        if None in traces:
            print(f"RUN {pair[0]:<12} not compared")
            continue
        differences = compare(*traces)
        for fault in differences:
            faults.append(f"{pair[1]} against {pair[0]}: {fault}")
        model = held_to_model(pair[1], traces[1])
        compared += 1
        print(f"RUN {pair[0]:<12} written {len(traces[1].records):>4}  stream {len(traces[1].stream):>4}  "
              f"rises {len(traces[1].bench_rises):>3}  STATUS {len(traces[1].status):>3}  "
              f"DROPS {len(traces[1].drops):>3}  512 slots: {'same' if not differences else 'DIFFERS'}  "
              f"model: {model}")
    for run in own:
        trace = load(configurations[1], run)
        if trace is None:
            print(f"RUN {run:<12} not compared")
            continue
        compared += 1
        print(f"RUN {run:<12} written {len(trace.records):>4}  rises {len(trace.bench_rises):>3}  "
              f"model: {held_to_model(run, trace)}")

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {compared}/{len(pairs) + len(own)} runs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
