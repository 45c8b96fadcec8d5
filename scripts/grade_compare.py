#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_compare.py    the 100 MHz grade's bench runs against the 80 MHz RTL
# ----------------------------------------------------------------------------
"""Bench runs of the 100 MHz grade against the 80 MHz RTL.

Every bench run goes on three configurations: the 80 MHz RTL at 12.5 ns, the
same RTL at 10 ns, and the grade's RTL with the macros of its description at
10 ns. A monitor beside the bench traces the words written into the dwell
log with their clk_smp cycle, the rises of viol_flag, the beats on
rec_tdata and the STATUS and DROPS values read. Cycles count from the last
release of rst_smp_n.

At 10 ns the two RTLs must agree in everything, and each clk_smp cycle of
the grade must be that of the 80 MHz RTL plus the latency that the table
states for the output. Against 12.5 ns the words, their order, the values
read and which records raise viol_flag must agree. A run bound to the
period, whose register-port or stream events fall on other clk_smp cycles
at 12.5 ns, may differ there only as the 80 MHz RTL itself does.

Every configuration is also held to the model. The records that a case
writes before the bench plan takes over must be those of the case's
writes.hex, in order, each word written in the bench cycle that the
block's latencies give. A record may be missing only in a run in which the
model drops records. Every rise of viol_flag, in the bench plan's part too,
must come one cycle after the write of the last word of the record that
raises it.

A chained run is split at the start of each of its cases, whose bench
cycles count from 0 again after the reset between them, and each part is
held to its own case's writes.hex. When a run fails, its cases are still
held to the model up to the failure.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

OUTPUTS = ("record_write", "viol_flag")
# Cycles from the write of a record's last word to the rise of viol_flag
# (interface description, section 2)
FLAG_LATENCY = 1
MONITOR_TOP = "grade_monitor"
BASE_PERIOD = "12.5"
GRADE_PERIOD = "10"


class Fault(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

class Configuration:
    def __init__(self, key, title, design, defines, period):
        self.key = key
        self.title = title
        self.design = design
        self.defines = defines
        self.period = period


def read_description(path):
    if not os.path.exists(path):
        raise Fault(f"{path} does not exist")
    with open(path) as handle:
        description = json.load(handle)
    bench = description.get("bench", {})
    runs = []
    for plusarg in bench.get("plusargs", []):
        match = re.fullmatch(r"\+test=(\S+)", plusarg)
        if not match:
            raise Fault(f"{path}: bench plusarg {plusarg} is not +test=NAME")
        runs.append(match.group(1))
    return {
        "files": description.get("files", []),
        "defines": description.get("defines", []),
        "bench_top": bench.get("top"),
        "bench": sorted(name for pattern in bench.get("files", []) for name in glob.glob(pattern)),
        "runs": runs,
    }


def read_latency(path):
    """Latency in clk_smp cycles of each output, from NAME VALUE lines."""
    if not os.path.exists(path):
        raise Fault(f"the latency table {path} does not exist")
    latency = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(\w+)\s+(-?\d+)", text)
        if not match:
            raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}")
        name, value = match.group(1), int(match.group(2))
        if name not in OUTPUTS:
            raise Fault(f"{path}:{number}: {name} is no output of the comparison ({', '.join(OUTPUTS)})")
        if name in latency:
            raise Fault(f"{path}:{number}: {name} is given twice")
        latency[name] = value
    missing = [name for name in OUTPUTS if name not in latency]
    if missing:
        raise Fault(f"the latency table {path} has no line for {', '.join(missing)}")
    return latency


def mutate(design, case, folder):
    """Copies of the design files with the sed case applied to the file it names."""
    lines = open(case).read().splitlines()
    target = re.match(r"# file: (\S+)", lines[0]) if lines else None
    if not target:
        raise Fault(f"{case} does not start with a '# file:' line")
    if target.group(1) not in [os.path.normpath(path) for path in design]:
        raise Fault(f"{case} names {target.group(1)}, which is not a design file")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in design:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        if os.path.normpath(path) == target.group(1):
            subprocess.run(["sed", "-i", "-f", case, copy], check=True)
            if open(copy).read() == open(path).read():
                raise Fault(f"{case} changes nothing in {path}")
        copies.append(copy)
    return copies


# ============================================================================
# Runs
# ============================================================================

def simulate(args, configuration, files, run, folder):
    """One bench run with the monitor. Its log ends in the exit status."""
    stem = run.replace("/", "_")
    trace = os.path.join(folder, f"{stem}.trace")
    log = os.path.join(folder, f"{stem}.log")
    if os.path.exists(trace):
        os.remove(trace)
    arguments = [args.second_top.format(top=MONITOR_TOP)]
    arguments += [args.define.format(macro=macro) for macro in configuration.defines]
    arguments += [f"+test={run}", f"+period_ns={configuration.period}", f"+grade_trace={shlex.quote(trace)}"]
    command = args.simulate.format(files=shlex.quote(files), top=args.bench_top, arguments=" ".join(arguments))
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        handle.write(f"\nexit {status}\n")


def verdict(log, timeout):
    """Why the run does not count as passed, or None."""
    if not os.path.exists(log):
        return f"no log {log}"
    lines = open(log).read().splitlines()
    status = re.fullmatch(r"exit (\S+)", lines[-1]) if lines else None
    if not status:
        return f"the log {log} has no exit status"
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    failure = next((line for line in verdicts if line.startswith("BENCH FAIL")), None)
    if status.group(1) == "timeout":
        return f"not ended within {timeout} s, see {log}"
    if failure:
        return f"{failure}, see {log}"
    if status.group(1) != "0":
        return f"exit status {status.group(1)} without BENCH FAIL, see {log}"
    if verdicts[-1:] != ["BENCH PASS"]:
        return f"does not end in BENCH PASS, see {log}"
    return None


# ============================================================================
# Traces
# ============================================================================

PATTERNS = [
    ("period", re.compile(r"period_ns (\d+\.\d+)")),
    ("case", re.compile(r"case tests/cases/(\S+)")),
    ("release", re.compile(r"release (\d+)")),
    ("write", re.compile(r"write (\d+) (\d+) ([ab]) ([0-9a-f]{3}) ([0-9a-f]{8}) (-?\d+)")),
    ("rise", re.compile(r"rise (\d+) (\d+) (-?\d+)")),
    ("procedure", re.compile(r"procedure")),
    ("unknown", re.compile(r"unknown (\w+) (\d+) (\d+)")),
    ("beat", re.compile(r"beat ([0-9a-f]{8}) ([01])")),
    ("fab_reset", re.compile(r"fab_reset")),
    ("status", re.compile(r"status ([0-9a-f]{8})")),
    ("drops", re.compile(r"drops ([0-9a-f]{8})")),
]


class Trace:
    """What one run showed at the outputs."""

    def __init__(self):
        self.period = None
        self.records = []      # dicts of bank, index, words, cycles, bench cycles and rise
        self.rises = []        # (epoch, cycle)
        self.bench_rises = []  # bench cycles of the rises
        self.case_records = None
        self.parts = []        # dicts of case name, first record and first rise
        self.stream = []       # ("record" or "cut", words)
        self.status = []
        self.drops = []
        self.unknown = []


def read_trace(path):
    if not os.path.exists(path):
        raise Fault(f"no trace {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "trace":
        raise Fault(f"{path} does not start with its header")
    if lines[-1] != "end":
        raise Fault(f"{path} ends early, at line {len(lines)}")

    trace = Trace()
    beats = []
    record = None
    for number, line in enumerate(lines[1:-1], 2):
        for kind, pattern in PATTERNS:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line}")
        fields = match.groups()
        if kind == "period":
            trace.period = fields[0]
        elif kind == "case":
            trace.parts.append({"name": fields[0], "records": len(trace.records), "rises": len(trace.bench_rises)})
            record = None
        elif kind == "release":
            record = None
        elif kind == "write":
            epoch, cycle, bank, address, data = int(fields[0]), int(fields[1]), fields[2], \
                int(fields[3], 16), fields[4]
            index, word = address >> 2, address & 3
            if (word == 0 or record is None or record["bank"] != bank or record["index"] != index
                    or len(record["words"]) != word or record["epoch"] != epoch):
                record = {"epoch": epoch, "bank": bank, "index": index, "first": word,
                          "words": [], "cycles": [], "bench": [], "rise": None}
                trace.records.append(record)
            record["words"].append(data)
            record["cycles"].append(cycle)
            record["bench"].append(int(fields[5]))
        elif kind == "rise":
            trace.rises.append((int(fields[0]), int(fields[1])))
            trace.bench_rises.append(int(fields[2]))
        elif kind == "procedure":
            if trace.case_records is None:
                trace.case_records = len(trace.records)
        elif kind == "unknown":
            trace.unknown.append(f"{fields[0]} unknown on cycle {fields[2]} of epoch {fields[1]}")
        elif kind == "beat":
            beats.append(fields[0])
            if fields[1] == "1":
                trace.stream.append(("record", tuple(beats)))
                beats = []
        elif kind == "fab_reset":
            if beats:
                trace.stream.append(("cut", tuple(beats)))
            beats = []
        elif kind == "status":
            trace.status.append(fields[0])
        else:
            trace.drops.append(fields[0])
    if beats:
        trace.stream.append(("cut", tuple(beats)))
    if trace.case_records is None:
        trace.case_records = len(trace.records)

    # A rise belongs to the last record whose last word was written on the
    # same cycle or before, since the flag is set by the edge that writes it.
    for epoch, cycle in trace.rises:
        owner = None
        for record in trace.records:
            if record["epoch"] == epoch and record["cycles"][-1] <= cycle:
                owner = record
        if owner is not None and owner["rise"] is None:
            owner["rise"] = cycle
    return trace


# ============================================================================
# Comparison
# ============================================================================

def record_text(record):
    return " ".join(record["words"])


def compare_sequences(what, base, grade, describe):
    """The first difference of two lists, or None."""
    for index, (left, right) in enumerate(zip(base, grade)):
        if left != right:
            return f"{what} {index} is {describe(right)}, against {describe(left)}"
    if len(base) != len(grade):
        return f"{len(grade)} {what}s against {len(base)}"
    return None


def placed_text(key):
    if len(key) == 5:
        epoch, bank, index, first, words = key
        return f"{' '.join(words)} at word {4 * index + first} of bank {bank} in epoch {epoch}"
    return " ".join(key)


def stream_text(item):
    kind, words = item
    return (" ".join(words)) + (" (cut by rst_fab_n)" if kind == "cut" else "")


def compare_values(base, grade, with_cycles, latency):
    """Differences of the grade's trace from the 80 MHz RTL's trace."""
    faults = []
    difference = compare_sequences("record on rec_tdata", base.stream, grade.stream, stream_text)
    if difference:
        faults.append(difference)
    for what, left, right in (("STATUS read", base.status, grade.status), ("DROPS read", base.drops, grade.drops)):
        difference = compare_sequences(what, left, right, lambda value: value)
        if difference:
            faults.append(difference)

    # Bank and place in the log follow the clk_fab handover, so they are
    # compared at one period only.
    def placed(record):
        return (record["epoch"], record["bank"], record["index"], record["first"], tuple(record["words"]))

    def written(record):
        return tuple(record["words"])

    key = placed if with_cycles else written
    difference = compare_sequences("record written into the dwell log", [key(record) for record in base.records],
                                   [key(record) for record in grade.records], placed_text)
    if difference:
        faults.append(difference)
        return faults
    for index, (left, right) in enumerate(zip(base.records, grade.records)):
        if (left["rise"] is None) != (right["rise"] is None):
            state = "raises" if right["rise"] is not None else "does not raise"
            faults.append(f"record {index} ({record_text(right)}) {state} viol_flag in the grade only")
            break
    if len(base.rises) != len(grade.rises):
        faults.append(f"viol_flag rises {len(grade.rises)} times against {len(base.rises)}")
    if not with_cycles:
        return faults

    # Cycles, output by output, against the latency of the table
    for index, (left, right) in enumerate(zip(base.records, grade.records)):
        shifts = [(r - l) for l, r in zip(left["cycles"], right["cycles"])]
        if left["epoch"] != right["epoch"] or any(shift != latency["record_write"] for shift in shifts):
            faults.append(f"record {index} ({record_text(right)}): record_write on cycle {right['cycles'][0]} "
                          f"of epoch {right['epoch']}, {shifts[0]:+d} against the 80 MHz RTL, "
                          f"where the table states {latency['record_write']}")
            break
    for index, (left, right) in enumerate(zip(base.rises, grade.rises)):
        if left[0] != right[0] or right[1] - left[1] != latency["viol_flag"]:
            faults.append(f"rise {index}: viol_flag on cycle {right[1]} of epoch {right[0]}, "
                          f"{right[1] - left[1]:+d} against the 80 MHz RTL, "
                          f"where the table states {latency['viol_flag']}")
            break
    return faults


# ============================================================================
# Model
# ============================================================================

def read_writes(path):
    """The model's records of a case: bench cycle of the last word, whether
    the model writes it, and the words."""
    if not os.path.exists(path):
        raise Fault(f"no model records {path}")
    writes = []
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"([0-9a-f]{8})([01])([0-9a-f]{32})", line.strip())
        if not match:
            raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}")
        words = tuple(match.group(3)[8 * word:8 * word + 8] for word in range(4))
        writes.append((int(match.group(1), 16), match.group(2) == "1", words))
    return writes


def case_parts(trace):
    """Name, records, count of records before the bench plan and bench
    cycles of the rises of each case in the trace."""
    if trace.records[:1] and (not trace.parts or trace.parts[0]["records"] > 0):
        raise Fault("records written before the first case starts")
    parts = []
    for number, part in enumerate(trace.parts):
        last = number + 1 == len(trace.parts)
        following = {"records": len(trace.records), "rises": len(trace.bench_rises)} if last \
            else trace.parts[number + 1]
        records = trace.records[part["records"]:following["records"]]
        count = trace.case_records - part["records"] if last else len(records)
        parts.append((part["name"], records, count, trace.bench_rises[part["rises"]:following["rises"]]))
    return parts


def compare_model(records, count, rises, writes, partial=False):
    """Differences of the records of a case, and of every rise of viol_flag,
    from the model's exact cycles. A case cut short by a failure may lack
    its later records."""
    faults = []
    drops = any(not written for _, written, _ in writes)
    position = 0
    for index, record in enumerate(records[:count]):
        text = record_text(record)
        if record["first"] != 0 or len(record["words"]) != 4:
            faults.append(f"record {index} ({text}) written with words {record['first']} to "
                          f"{record['first'] + len(record['words']) - 1} only")
            break
        found = next((later for later in range(position, len(writes))
                      if writes[later][2] == tuple(record["words"])), None)
        skipped = [] if found is None else [later for later in range(position, found) if writes[later][1]]
        if found is None or (skipped and not drops):
            faults.append(f"record {index} ({text}) is not the model's record {position}"
                          + ("" if position >= len(writes) else f" ({' '.join(writes[position][2])})"))
            break
        cycle = writes[found][0]
        if record["bench"] != list(range(cycle - 3, cycle + 1)):
            faults.append(f"record {index} ({text}): record_write of its last word in bench cycle "
                          f"{record['bench'][-1]}, {record['bench'][-1] - cycle:+d} against the model")
            break
        position = found + 1
    else:
        missing = [later for later in range(position, len(writes)) if writes[later][1]]
        if missing and not drops and not partial:
            faults.append(f"the model's record {missing[0]} ({' '.join(writes[missing[0]][2])}) is not written")

    # A rise comes from the last record whose last word was written before it
    for index, rise in enumerate(rises):
        last = [record["bench"][-1] for record in records if record["bench"][-1] < rise]
        if not last or rise - max(last) != FLAG_LATENCY:
            after = f"{rise - max(last)} cycles after the last record's write" if last else "with no record before"
            faults.append(f"rise {index}: viol_flag rises in bench cycle {rise}, {after}, where the interface "
                          f"states {FLAG_LATENCY}")
            break
    return faults


def run_cases(run):
    return run.split("+")


def compare_run(trace, run, writes, ended=True):
    """Differences of each case of a run from the model, as a list of the
    case, its record count, its faults and whether it was cut short. In a
    run that failed, the case that it failed in is compared as far as it
    went."""
    cases = run_cases(run)
    names = [part["name"] for part in trace.parts]
    if names != cases[:len(names)] or (ended and names != cases):
        raise Fault(f"the trace shows the cases {'+'.join(names) or 'none'}")
    parts = case_parts(trace)
    results = []
    for number, (name, records, count, rises) in enumerate(parts):
        cut = not ended and number + 1 == len(parts)
        results.append((name, count, compare_model(records, count, rises, writes[name], partial=cut), cut))
    return results


def model_text(run, results):
    def text(count, faults, cut, unit=""):
        return f"{count}{unit}{' until the failure' if cut else ''} {'DIFFERS' if faults else 'same'}"

    if not results:
        return "no case started"
    if len(run_cases(run)) == 1:
        return text(*results[0][1:], unit=" records")
    return ", ".join(f"{name} {text(count, faults, cut)}" for name, count, faults, cut in results)


def model_faults(run, title, results):
    chained = len(run_cases(run)) > 1
    return [f"{run} on the {title}, {f'case {name} ' if chained else ''}against the model: {fault}"
            for name, _, faults, _ in results for fault in faults]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", required=True, help="design description of the 80 MHz RTL")
    parser.add_argument("--grade", required=True, help="design description of the 100 MHz grade")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--monitor", required=True, help="trace monitor, a second top")
    parser.add_argument("--latency", required=True, help="table of the grade's latency per output")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {arguments}")
    parser.add_argument("--second-top", required=True, help="argument that adds the top {top}")
    parser.add_argument("--define", required=True, help="argument that defines {macro}")
    parser.add_argument("--mutant", help="sed case applied to one configuration's copy of the file it names")
    parser.add_argument("--mutate", default="grade_10ns", help="configuration that the mutant is applied to")
    parser.add_argument("--writes", default="tests/cases", help="folder of the cases' writes.hex")
    parser.add_argument("--reuse", help="out folder of a passed check whose runs are taken again, but for a mutant's")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    parser.add_argument("--period-bound", nargs="*", default=[],
                        help="runs whose outputs change with the clk_smp period on the 80 MHz RTL alone")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--name", default="grade_compare")
    args = parser.parse_args()

    faults = []
    try:
        latency = read_latency(args.latency)
        base = read_description(args.base)
        grade = read_description(args.grade)
        for field in ("files", "bench_top", "bench", "runs"):
            if base[field] != grade[field]:
                raise Fault(f"{args.grade} and {args.base} differ in their {field}")
        if not set(grade["defines"]) - set(base["defines"]):
            raise Fault(f"{args.grade} defines no macro beyond {args.base}")
        if not base["runs"] or not base["bench"]:
            raise Fault(f"{args.base} lists no bench runs or files")
        args.bench_top = base["bench_top"]
        for run in args.period_bound:
            if run not in base["runs"]:
                raise Fault(f"{run} is no bench run of {args.base}")

        configurations = [
            Configuration("rtl80_12.5ns", f"80 MHz RTL at {BASE_PERIOD} ns", base["files"], base["defines"],
                          BASE_PERIOD),
            Configuration("rtl80_10ns", f"80 MHz RTL at {GRADE_PERIOD} ns", base["files"], base["defines"],
                          GRADE_PERIOD),
            Configuration("grade_10ns", f"grade RTL at {GRADE_PERIOD} ns", grade["files"], grade["defines"],
                          GRADE_PERIOD),
        ]
        if args.mutant:
            chosen = next((configuration for configuration in configurations if configuration.key == args.mutate),
                          None)
            if chosen is None:
                raise Fault(f"{args.mutate} is no configuration of the check")
            chosen.design = mutate(chosen.design, args.mutant, os.path.join(args.out, chosen.key, "rtl"))
        cases = sorted({case for run in base["runs"] for case in run_cases(run)})
        writes = {case: read_writes(os.path.join(args.writes, case, "writes.hex")) for case in cases}

        # Simulations, or the traces of an earlier check. A mutated
        # configuration is run again.
        folders = {}
        reuses = {}
        pending = []
        for configuration in configurations:
            reused = reuses[configuration.key] = args.reuse and not (configuration.key == args.mutate and args.mutant)
            folder = folders[configuration.key] = os.path.join(args.reuse if reused else args.out,
                                                               configuration.key)
            if not reused:
                os.makedirs(folder, exist_ok=True)
                files = os.path.join(folder, "files.f")
                with open(files, "w") as handle:
                    for path in args.model + configuration.design + base["bench"] + [args.monitor]:
                        if not os.path.exists(path):
                            raise Fault(f"{path} does not exist")
                        handle.write(path + "\n")
                pending += [(configuration, files, run, folder) for run in base["runs"]]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for done in [pool.submit(simulate, args, *job) for job in pending]:
                done.result()

        traces = {}
        model_results = {}
        failed_runs = []
        for configuration in configurations:
            folder, reused = folders[configuration.key], reuses[configuration.key]
            for run in base["runs"]:
                stem = run.replace("/", "_")
                log, path = os.path.join(folder, f"{stem}.log"), os.path.join(folder, f"{stem}.trace")
                problem = verdict(log, args.timeout)
                if problem:
                    faults.append(f"{run} on the {configuration.title}: {problem}")
                try:
                    trace = read_trace(path)
                    results = compare_run(trace, run, writes, ended=not problem)
                except Fault as error:
                    if not problem:
                        faults.append(f"{run} on the {configuration.title}: {error}")
                    continue
                model_results[configuration.key, run] = results
                faults += model_faults(run, configuration.title, results)
                if problem:
                    failed_runs.append((run, configuration.title, results))
                    continue
                traces[configuration.key, run] = trace
                if trace.period is None or float(trace.period) != float(configuration.period):
                    faults.append(f"{run} on the {configuration.title}: the trace shows another period")
                for unknown in trace.unknown:
                    faults.append(f"{run} on the {configuration.title}: {unknown}")
            source = f"taken from {folder}" if reused else "run"
            print(f"Runs         {configuration.title}: {len(base['runs'])} {source}")
    except (OSError, ValueError, subprocess.CalledProcessError, Fault) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    print(f"Latency      {', '.join(f'{name} {latency[name]}' for name in OUTPUTS)} clk_smp cycles")
    compared = 0
    for run in base["runs"]:
        keys = [(configuration.key, run) for configuration in configurations]
        if not all(key in traces for key in keys):
            print(f"RUN {run:<10} not compared")
            continue
        slow, same, fast = (traces[key] for key in keys)
        at_period = compare_values(same, fast, True, latency)
        at_base = compare_values(slow, fast, False, latency)
        for fault in at_period:
            faults.append(f"{run}, grade against the 80 MHz RTL at {GRADE_PERIOD} ns: {fault}")

        # A run bound to the period may differ from the 80 MHz period only as
        # the 80 MHz RTL itself does at the grade's period.
        own = compare_values(slow, same, False, latency) if run in args.period_bound else []
        if at_base and at_base != own:
            beyond = ", beyond the 80 MHz RTL's own difference" if own else ""
            for fault in at_base:
                faults.append(f"{run}, grade at {GRADE_PERIOD} ns against the 80 MHz RTL at {BASE_PERIOD} ns{beyond}: "
                              f"{fault}")
            slow_text = "DIFFERS"
        elif at_base:
            slow_text = "differs as the 80 MHz RTL does"
        else:
            slow_text = "same"
        compared += 1
        models = {model_text(run, model_results[key]) for key in keys}
        model = models.pop() if len(models) == 1 else \
            "; ".join(f"{key[0]} {model_text(run, model_results[key])}" for key in keys)
        print(f"RUN {run:<10} written {len(fast.records):>4}  stream {len(fast.stream):>4}  "
              f"rises {len(fast.rises):>3}  STATUS {len(fast.status):>3}  DROPS {len(fast.drops):>3}  "
              f"{GRADE_PERIOD} ns: {'same' if not at_period else 'DIFFERS'}  {BASE_PERIOD} ns: {slow_text}  "
              f"model: {model}")
    for run, title, results in failed_runs:
        print(f"RUN {run:<10} fails on the {title}, model: {model_text(run, results)}")

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"CHECK {args.name} {'FAIL' if faults else 'PASS'} {compared}/{len(base['runs'])} runs "
          f"in {len(configurations)} configurations")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
