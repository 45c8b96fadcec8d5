#!/usr/bin/env python3
# =============================================================================
# make_cases.py    generator of the testbench case files
# =============================================================================

import argparse
import hashlib
import math
import random
import sys
import textwrap
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dwelltrack_model as dm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LENGTH = 40
FULL = 0xFFFFFFFF
NOMINAL_AMPLITUDE = 120
SEARCH_MARGIN = dm.SEARCH_REACH + 8
RISE_MARGIN = 40

# Upper bounds of operation times, used to place timed operations after
# the ones before them. They match the slow latency set of the model.
SLOW = dm.SLOW
THRESH_LOOP_CYCLES = SLOW.cfg_effect + SLOW.smp_done


class CaseError(Exception):
    pass


def minimum_slot():
    return -(-(2 * LENGTH + 65 + 63 + dm.MIN_GAP_SAMPLES) // 4)


# =============================================================================
# Levels that scale with the correlator length
# =============================================================================


def peak_magnitude(amplitude, terms=None):
    terms = LENGTH if terms is None else terms
    return (terms * amplitude * amplitude / 128) ** 2


def threshold_between(high, low):
    return int(round(math.sqrt(high * low), -4))


def amplitude_between(high, low):
    magnitude = math.sqrt(high * low)
    return round(math.sqrt(128 * math.sqrt(magnitude) / LENGTH))


def header_energy(amplitude=NOMINAL_AMPLITUDE):
    return 2 * LENGTH * (amplitude * amplitude >> 4)


def baseline(ratio=0.99, amplitude=NOMINAL_AMPLITUDE):
    return round(ratio * header_energy(amplitude))


def race_threshold():
    # A torn fetch flips the sign of bits 32 and up against bits 0 to 31,
    # which leaves |64 - L| coherent terms out of L.
    whole = peak_magnitude(NOMINAL_AMPLITUDE)
    torn = peak_magnitude(NOMINAL_AMPLITUDE, abs(64 - LENGTH))
    if LENGTH <= 32:
        return dm.THRESH_RESET
    return threshold_between(whole, torn)


# =============================================================================
# Operation script
# =============================================================================


def op_duration(op, level=dm.BASE):
    if op.opcode in (dm.OP_WRITE, dm.OP_READ, dm.OP_DROPS):
        address = dm.ADDR_DROPS if op.opcode == dm.OP_DROPS else op.arg & 0xFFF
        write = op.opcode == dm.OP_WRITE
        if write and address in (dm.ADDR_THRESH, dm.ADDR_LOOP):
            return THRESH_LOOP_CYCLES
        return SLOW.cfg_done if dm.Model.is_local(address, write, level) else SLOW.smp_done
    if op.opcode == dm.OP_POLL:
        return op.data + SLOW.smp_done
    if op.opcode == dm.OP_RESET:
        if op.arg & dm.RESET_BACKGROUND:
            return 0
        return -(-op.data * 1000 // dm.SMP_PERIOD_PS) + 1 + SLOW.reset_release
    if op.opcode == dm.OP_FLAG and op.arg == dm.FLAG_AGREE:
        return SLOW.smp_done
    return 0


class Script:
    def __init__(self, level=dm.BASE):
        self.ops = []
        self.bound = 0
        self.level = level

    def add(self, op, at=None, until=0, extra=0):
        if at is not None and at < self.bound:
            raise CaseError(f"'{op.note}' placed at {at}, before the earlier operations surely end ({self.bound})")
        op.cycle = at if at is not None else 0
        start = max(op.cycle, self.bound, until)
        self.ops.append(op)
        self.bound = start + op_duration(op, self.level) + extra
        return start

    def write(self, address, data, at=None, note="", race=False, until=0):
        return self.add(dm.Op(0, dm.OP_WRITE, address, data, note=note, race=race), at, until)

    def read(self, address, mask=FULL, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_READ, address, 0, 0, mask, note=note), at)

    def poll(self, address, expected, mask, limit, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_POLL, address, limit, expected, mask, note=note), at)

    def reset(self, domains, length_ns=200, offset_ps=0, at=None, note="", cut=False):
        op = dm.Op(0, dm.OP_RESET, domains, length_ns, offset_ps, 0, note=note, cut=cut)
        return self.add(op, at)

    def flag(self, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_FLAG, dm.FLAG_CHECK, 0, 0, 1, note=note), at)

    def watch(self, cycles, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_FLAG, dm.FLAG_WATCH, cycles, note=note), at)

    def sweep(self, first, pulses, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_FLAG, dm.FLAG_SWEEP, 0, int(first) | int(pulses) << 1, note=note), at)

    def agree(self, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_FLAG, dm.FLAG_AGREE, note=note), at)

    def rise(self, at=None, note=""):
        return self.add(dm.Op(0, dm.OP_FLAG, dm.FLAG_RISE, note=note), at)

    def ready(self, mode, seed=0, percent=100, at=None):
        return self.add(dm.Op(0, dm.OP_READY, mode, seed, percent, 0, note="ready"), at)

    def mark(self, number, at=None):
        return self.add(dm.Op(0, dm.OP_MARK, number, note=f"marker {number}"), at)

    def drain(self, timeout, allow_drops=False, at=None, settle=400):
        op = dm.Op(0, dm.OP_DRAIN, int(allow_drops), timeout, note="drain")
        return self.add(op, at, extra=settle)

    def drops(self, at=None, note="drop count"):
        return self.add(dm.Op(0, dm.OP_DROPS, 0, 0, 0, 0xFFFF, note=note), at)

    def end(self, at=None):
        return self.add(dm.Op(0, dm.OP_END, note="end"), at)


# =============================================================================
# Sample synthesis
# =============================================================================


@dataclass
class Header:
    offset: int = 0
    relative: str = "pred"
    amplitude: int = NOMINAL_AMPLITUDE
    present: bool = True
    detect: bool = True
    pattern: int = None
    gaps: list = field(default_factory=list)
    rotation: float = 0.0
    copy: tuple = None
    twin: int = 0
    note: str = ""


def polar(radius, angle):
    real = max(-127, min(127, round(radius * math.cos(angle))))
    imag = max(-127, min(127, round(radius * math.sin(angle))))
    return real, imag


def synth_header(beats, start, pattern, amplitude, rng, rotation=0.0):
    # Odd chain: x[n] = x[n-2] * (s_k ? -1 : 1) * exp(j rotation), so that
    # d[H+2L-1-2k] carries s_k at the phase of the rotation. Even chain:
    # random phases, so that n* is unique.
    length = LENGTH
    theta = rng.uniform(0.0, 2.0 * math.pi)
    for m in range(length + 1):
        if m > 0:
            theta += rotation
            if (pattern >> (length - m)) & 1:
                theta += math.pi
        beats.set_sample(start - 1 + 2 * m, *polar(amplitude, theta + rng.uniform(-0.05, 0.05)))
    for m in range(length):
        beats.set_sample(start + 2 * m, *polar(amplitude, rng.uniform(0.0, 2.0 * math.pi)))


def copy_window(beats, source, start):
    # Every sample that a search around the header can reach, with the
    # sample one symbol before the first product, keeps its lane.
    if (start - source) % 4:
        raise CaseError(f"window copy from sample {source} to {start} changes the lane")
    for offset in range(-SEARCH_MARGIN, 2 * LENGTH + SEARCH_MARGIN):
        beats.set_sample(start + offset, *beats.sample(source + offset))


def twin_distance(start, later):
    # The smallest odd distance that moves the header's end a given number
    # of beats on
    last = start + 2 * LENGTH - 1
    return next(d for d in range(1, 12, 2) if (last + d) // 4 - last // 4 == later)


def twin_chain(beats, start, distance):
    # The pattern chain of the header, copied onto the other parity, gives a
    # second position of exactly the same M, distance samples after the first.
    for m in range(LENGTH + 1):
        sample = start - 1 + 2 * m
        beats.set_sample(sample + distance, *beats.sample(sample))


def sidelobe(pattern):
    length = LENGTH
    signs = [-1 if (pattern >> k) & 1 else 1 for k in range(length)]
    return max(abs(sum(signs[k] * signs[k + lag] for k in range(length - lag)))
               for lag in range(1, length))


def make_pattern(rng):
    while True:
        pattern = rng.getrandbits(64)
        if sidelobe(pattern) <= 6:
            return pattern


# =============================================================================
# Scenario base
# =============================================================================


@dataclass
class Beam:
    pattern: int
    offset: int
    baseline: int


class Scenario:
    name = ""
    frame = 512
    summary = []
    level = dm.BASE
    # Latencies that the run's outcome depends on, held at the block's own
    pinned_latency = {}
    # Cycle from which frame syncs are placed on purpose at takes
    trials_from = None

    def __init__(self):
        self.facts = {"length": LENGTH}
        # A run of another level keeps the samples of the run of its name.
        seed_name = self.name.split("/")[-1]
        seed = int.from_bytes(hashlib.sha256(seed_name.encode()).digest()[:4], "little")
        self.rng = random.Random(seed)
        self.header_rng = random.Random(seed ^ 0x5A5A5A5A)
        self.script = Script(self.level)
        self.beams = {}
        self.syncs = []
        self.sync_width = {}
        self.gap_cycles = set()
        self.cycles = 0
        self.rules = {}
        self.placed = {}
        self.header_starts = {}
        self.twins = {}

    # -------------------------------------------------------------------------
    # Building blocks
    # -------------------------------------------------------------------------

    def new_beam(self, beam, offset=0, power=None):
        power = baseline() if power is None else power
        self.beams[beam] = Beam(make_pattern(self.rng), offset, power)
        return self.beams[beam]

    def load_beam(self, beam, at=None):
        info = self.beams[beam]
        script = self.script
        start = script.write(dm.PATTERN_BASE + 2 * beam, info.pattern & FULL, at, note=f"pattern {beam} low")
        script.write(dm.PATTERN_BASE + 2 * beam + 1, info.pattern >> 32, note=f"pattern {beam} high")
        script.write(dm.POWER_BASE + beam, info.baseline, note=f"power {beam}")
        script.write(dm.TIMING_BASE + beam, info.offset & 0xFFFF, note=f"timing {beam}")
        return start

    def load_plan(self, words, at=None, first=0):
        start = None
        for index, word in enumerate(words):
            cycle = self.script.write(dm.PLAN_BASE + first + index, word,
                                      at if index == 0 else None, note=f"plan {first + index}")
            start = cycle if start is None else start
        return start

    def frame_syncs(self, first, count, shifts=None):
        shifts = shifts or {}
        cycles = [first]
        for index in range(1, count):
            cycles.append(cycles[-1] + self.frame + shifts.get(index, 0))
        return cycles

    def header_rule(self, dwell):
        rule = self.rules.get((dwell.epoch, dwell.frame, dwell.slot))
        if rule is not None:
            return rule
        return Header() if dwell.expected else None

    # -------------------------------------------------------------------------
    # Runs
    # -------------------------------------------------------------------------

    def beats(self):
        beats = dm.Beats(self.cycles)
        for cycle in range(self.cycles):
            beats.data[cycle] = self.rng.getrandbits(64)
            beats.valid[cycle] = cycle not in self.gap_cycles
        for cycle in self.syncs:
            for offset in range(self.sync_width.get(cycle, 1)):
                if cycle + offset < self.cycles:
                    beats.sync[cycle + offset] = True
        return beats

    def hook(self, beats):
        def place(model, dwell):
            rule = self.header_rule(dwell)
            self.placed[dwell.index] = (rule, None)
            if rule is None:
                return
            for first, count in rule.gaps:
                for sample in range(dwell.prediction_bench + first, dwell.prediction_bench + first + count):
                    if sample // 4 <= model.cycle:
                        raise CaseError(f"{self.name}: gap of dwell {dwell.index} lies in the past")
                    beats.valid[sample // 4] = False
            if not rule.present:
                return
            base = dwell.prediction_bench if rule.relative == "pred" else dwell.plan_bench
            start = base + rule.offset
            if (start - 1) // 4 <= model.cycle + 1:
                raise CaseError(f"{self.name}: header of dwell {dwell.index} lies in the past")
            distance = twin_distance(start, rule.twin) if rule.twin else 0
            for sample in range(start - 1, start + 2 * LENGTH + distance):
                if not beats.valid[sample // 4]:
                    raise CaseError(f"{self.name}: header of dwell {dwell.index} meets a tvalid gap")
            if rule.copy is not None:
                copy_window(beats, self.header_starts[rule.copy], start)
            else:
                pattern = rule.pattern if rule.pattern is not None else dwell.pattern
                synth_header(beats, start, pattern, rule.amplitude, self.header_rng, rule.rotation)
            if distance:
                twin_chain(beats, start, distance)
                self.twins[(dwell.epoch, dwell.frame, dwell.slot)] = distance
            self.placed[dwell.index] = (rule, start)
            self.header_starts[(dwell.epoch, dwell.frame, dwell.slot)] = start
        return place

    def build(self):
        raise NotImplementedError

    def extra_checks(self, model):
        return []

    def levels(self, model):
        return None


# =============================================================================
# Checks of a generated run
# =============================================================================


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


def check_intent(scenario, model):
    problems = []
    for dwell in model.dwells:
        if dwell.lost or dwell.index not in scenario.placed:
            continue
        rule, start = scenario.placed[dwell.index]
        detect = rule.detect if rule is not None and rule.present else False
        if dwell.detected != detect:
            problems.append(f"dwell {dwell.index} (frame {dwell.frame} slot {dwell.slot}) detected "
                            f"{dwell.detected}, intended {detect}, M {dwell.magnitude}")
        elif detect and dwell.peak_bench != start + 2 * LENGTH - 1:
            problems.append(f"dwell {dwell.index} peak at {dwell.peak_bench}, header ends at "
                            f"{start + 2 * LENGTH - 1}")
    return problems


def check_timing(scenario, model):
    problems = []
    dwells = [d for d in model.dwells if not d.lost and d.record_cycle is not None]
    violating = [d.record_cycle for d in dwells
                 if dm.unmasked_violations(d.result, dm.loop_fields(model.config.at(d.record_cycle)[1])["masks"])]
    for op, result in zip(scenario.script.ops, model.op_results):
        if result.start is None:
            continue
        window = (result.start, result.start + op_duration(op, scenario.level))
        address = op.arg & 0xFFF
        if op.opcode == dm.OP_WRITE:
            if address in (dm.ADDR_THRESH, dm.ADDR_LOOP) and not op.race:
                for dwell in dwells:
                    if overlaps(window, (dwell.take_cycle - 200, dwell.record_cycle + 200)):
                        problems.append(f"'{op.note}' meets dwell {dwell.index}")
            elif dm.PATTERN_BASE <= address < 0x800 and not op.race:
                if address < dm.POWER_BASE:
                    beam = (address - dm.PATTERN_BASE) // 2
                else:
                    beam = address & 0xFF
                for dwell in dwells:
                    if dwell.beam == beam and overlaps(window, (dwell.take_cycle - 16, dwell.record_cycle + 40)):
                        problems.append(f"'{op.note}' meets dwell {dwell.index} of beam {beam}")
            elif address == dm.ADDR_CTRL:
                if op.data & dm.CTRL_SWAP:
                    # The swap takes effect between the fast and slow sets' request latencies.
                    running = model.status.at(result.start) & dm.STATUS_RUNNING
                    events = model.wraps if running else model.sync_events
                    effect = (result.start + dm.FAST.smp_effect, result.start + SLOW.smp_effect)
                    if any(effect[0] - 10 <= cycle <= effect[1] + 10 for cycle in events):
                        problems.append(f"'{op.note}' meets a frame wrap or sync")
                if op.data & dm.CTRL_CLEAR_VIOL and not op.race:
                    if any(window[0] - 60 <= cycle <= window[1] + 60 for cycle in violating):
                        problems.append(f"'{op.note}' meets a violating record")
        if op.opcode == dm.OP_FLAG and op.arg == dm.FLAG_CHECK:
            if model.viol.changes(result.start - 40, result.start + 40):
                problems.append(f"'{op.note}' (operation {result.index}) sees viol_flag change")
        if op.opcode in (dm.OP_READ, dm.OP_DROPS):
            if op.opcode == dm.OP_DROPS:
                address = dm.ADDR_DROPS
            high = window[1] + 40
            points = {window[0]}
            for timeline in model.read_sources(address):
                points.update(cycle for cycle in timeline.changes(window[0], high)
                              if cycle <= (result.effect or window[0]) or cycle not in model.host_changes)
            values = {(model.read(address, point) or 0) & op.mask for point in points}
            if len(values) > 1:
                problems.append(f"'{op.note}' (operation {result.index}) reads a changing value")
    for cycle, shift, monitored, wrap_next, between in model.realigns:
        if scenario.trials_from is not None and cycle >= scenario.trials_from:
            continue
        if wrap_next or between:
            problems.append(f"frame sync at {cycle} falls between a take and the next fetch")
        if shift and monitored:
            problems.append(f"frame sync at {cycle} moves the origin under a monitored pending slot")
        for take in model.takes:
            if cycle - 3 <= take[0] <= cycle + 6:
                problems.append(f"frame sync at {cycle} is within a few cycles of a take at {take[0]}")
    for cycle, slot, room in model.start_edges:
        problems.append(f"monitored slot {slot} starts {room} cycles after the starting sync")
    return problems


def run_checks(scenario, model):
    problems = list(model.errors)
    problems += check_intent(scenario, model)
    problems += check_timing(scenario, model)
    problems += scenario.extra_checks(model)
    return problems


# =============================================================================
# Generation
# =============================================================================


def pinned(scenario, latency):
    return replace(latency, **scenario.pinned_latency)


def run_nominal(scenario):
    scenario.build()
    beats = scenario.beats()
    model = dm.Model(beats, scenario.script.ops, LENGTH, pinned(scenario, dm.NOMINAL), scenario.hook(beats),
                     scenario.level).run()
    return model, beats


def flag_check(op):
    return op.opcode == dm.OP_FLAG and op.arg == dm.FLAG_CHECK


def generate(scenario):
    # A scenario whose operations depend on the samples, such as a threshold
    # at a dwell's own peak, is built again with the levels of a first run.
    model, beats = run_nominal(scenario)
    levels = scenario.levels(model)
    if levels is not None:
        scenario = type(scenario)(levels)
        model, beats = run_nominal(scenario)
    problems = run_checks(scenario, model)
    if problems:
        raise CaseError(f"{scenario.name}:\n  " + "\n  ".join(problems[:30]))

    for op, result in zip(scenario.script.ops, model.op_results):
        if op.opcode in (dm.OP_READ, dm.OP_DROPS) or flag_check(op):
            op.expected = (result.value or 0) & op.mask

    reference = [record.words for record in model.expected_records()]
    variants = {}
    for key in (dm.FAST, dm.SLOW, dm.BLOCK):
        latency = pinned(scenario, key)
        other = variants[key] = dm.Model(beats.copy(), scenario.script.ops, LENGTH, latency,
                                         level=scenario.level).run()
        if other.errors:
            raise CaseError(f"{scenario.name}: variant {latency} fails:\n  " + "\n  ".join(other.errors[:10]))
        words = [record.words for record in other.expected_records()]
        if words != reference:
            first = next((i for i, (a, b) in enumerate(zip(words, reference)) if a != b), len(words))
            raise CaseError(f"{scenario.name}: records differ under variant {latency} from record {first}")
        for op, result in zip(scenario.script.ops, other.op_results):
            checked = op.opcode in (dm.OP_READ, dm.OP_DROPS) or flag_check(op)
            if checked and ((result.value or 0) & op.mask) != op.expected:
                raise CaseError(f"{scenario.name}: '{op.note}' reads 0x{(result.value or 0):08x} under "
                                f"variant {latency}, 0x{op.expected:08x} nominal")
    set_rises(scenario, model, variants)
    scenario.exact = variants[dm.BLOCK]
    return scenario, model, beats


def set_rises(scenario, model, variants):
    # A rise watch starts with viol_flag low after a clear and takes the
    # block's cycle of the next rise. In every latency set the rise must come
    # from the same record, well after the watch starts and before the next
    # watch. A clear of a low flag changes nothing, and a set wins over a
    # clear in its own cycle, so later clears may come before the rise.
    ops = scenario.script.ops
    runs = [("nominal", model)] + [(f"variant {latency}", run) for latency, run in variants.items()]
    exact = variants[dm.BLOCK]
    for index, op in enumerate(ops):
        if not rise_watch(op):
            continue
        following = next((later for later in range(index + 1, len(ops)) if rise_watch(ops[later])), None)
        records = set()
        cycle = None
        for name, run in runs:
            start = run.op_results[index].start
            rise = run.flag_rise(start)
            if rise is None:
                raise CaseError(f"{scenario.name}: '{op.note}' sees no rise of viol_flag from low under {name}")
            if following is not None and run.op_results[following].start <= rise[0]:
                raise CaseError(f"{scenario.name}: '{op.note}' sees its rise after '{ops[following].note}' "
                                f"under {name}")
            if run is exact:
                cycle = rise[0]
            records.add(rise[1])
        if len(records) > 1:
            raise CaseError(f"{scenario.name}: '{op.note}' sees records {sorted(records)} raise viol_flag "
                            f"in different latency sets")
        latest = max(run.op_results[index].start for _, run in runs)
        if cycle - latest < RISE_MARGIN:
            raise CaseError(f"{scenario.name}: '{op.note}' may start within {RISE_MARGIN} cycles of its rise")
        op.data = cycle


def rise_watch(op):
    return op.opcode == dm.OP_FLAG and op.arg == dm.FLAG_RISE


def meta_text(scenario, model, beats):
    lines = [f"Generated by model/make_cases.py, do not edit. Correlator length L = {LENGTH}.", ""]
    lines += [line.format(**scenario.facts) for line in scenario.summary]
    records = model.expected_records()
    lost = model.lost_records()
    last_op = max((r.end or 0) for r in model.op_results)
    lines += ["", f"beats: {len(beats)} cycles, operations: {len(scenario.script.ops)}, "
              f"records: {len(records)} expected, {len(lost)} lost by reset, "
              f"{sum(r.status == 'dropped' for r in model.records)} dropped; nominal end at cycle {last_op}.",
              "Sample indices below are bench indices (4 x bench cycle + lane).", "",
              "record  take   written slot beam frame  P      P-plan  n*-P  det  M         E       payload  W0"]
    for record in model.records:
        dwell = record.dwell
        if record.status == "lost":
            mark = " lost"
        elif record.status == "dropped":
            mark = " dropped"
        else:
            mark = ""
        lines.append(f"{record.index:6d}  {dwell.take_cycle:5d}  {record.cycle:7d} {dwell.slot:4d} {dwell.beam:4d} "
                     f"{dwell.frame:5d}  {dwell.prediction_bench:6d} {dwell.prediction_bench - dwell.plan_bench:6d}  "
                     f"{dwell.peak_bench - dwell.prediction_bench:4d}  {int(dwell.detected):3d}  "
                     f"{dwell.magnitude:9d} {dwell.header_energy:7d} {dwell.payload_energy:8d}  "
                     f"{record.words[0]:08x}{mark}")
    lines += reset_text(scenario, model)
    lines += ["", "operations:"]
    for op, result in zip(scenario.script.ops, model.op_results):
        start = "-" if result.start is None else str(result.start)
        lines.append(f"  {result.index:3d}  at {op.cycle:6d}  starts {start:>6}  "
                     f"{op.line()[8:10]}  {op.note}")
    return "\n".join(lines) + "\n"


def reset_text(scenario, model):
    resets = [(op, result) for op, result in zip(scenario.script.ops, model.op_results)
              if op.opcode == dm.OP_RESET]
    if not resets:
        return []
    lines = ["", "Resets, in bench cycles and ps after the clk_smp edge that starts the cycle. The record",
             "cycles are those of the record's last word in the model (column written above)."]
    names = ((dm.RESET_SMP, "rst_smp_n"), (dm.RESET_FAB, "rst_fab_n"), (dm.RESET_CFG, "rst_cfg_n"))
    for op, result in resets:
        pins = " ".join(name for bit, name in names if op.arg & bit)
        release, phase = divmod(result.start * dm.SMP_PERIOD_PS + op.expected + op.data * 1000, dm.SMP_PERIOD_PS)
        before = [r for r in model.records if r.cycle < result.start]
        after = [r for r in model.records if r.cycle >= result.start]
        nearest = []
        if before:
            nearest.append(f"last record before: {before[-1].index} at {before[-1].cycle}")
        if after:
            nearest.append(f"first after: {after[0].index} at {after[0].cycle}")
        lines.append(f"  {pins} low from cycle {result.start} +{op.expected} ps to cycle {release} +{phase} ps; "
                     + ", ".join(nearest or ["no records"]))
    lost = model.lost_records()
    if lost:
        lines.append("  lost: " + ", ".join(f"record {r.index} (frame {r.dwell.frame} slot {r.dwell.slot}, "
                                            f"written at {r.cycle})" for r in lost))
    if model.cut_dwells:
        lines.append("  cut before their records: " + ", ".join(
            f"dwell {d.index} (frame {d.frame} slot {d.slot}, taken at {d.take_cycle})" for d in model.cut_dwells))
    return lines


def write_case(scenario, model, beats, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "beats.hex": "".join(beats.line(cycle) + "\n" for cycle in range(len(beats))),
        "ops.hex": "".join(op.line() + "\n" for op in scenario.script.ops),
        "records.hex": "".join(dm.record_line(r.words) + "\n" for r in model.expected_records()),
        "dwells.hex": "".join(f"{take:08x}{search:08x}{payload:08x}\n"
                              for take, search, payload in model.dwell_windows()),
        "writes.hex": write_lines(scenario.exact),
        "meta.txt": meta_text(scenario, model, beats),
    }
    for name, text in files.items():
        (folder / name).write_text(text)
    return files


def write_lines(model):
    # The block's cycle of each record's last word, whether the record is
    # written (1) or dropped (0), and its words
    return "".join(f"{record.cycle:08x}{int(record.status != 'dropped'):x}{dm.record_line(record.words)}\n"
                   for record in model.records)


# =============================================================================
# Runs
# =============================================================================

PLAN = dm.plan_word
CTRL = dm.ADDR_CTRL
STATUS = dm.ADDR_STATUS
SWAP = dm.CTRL_SWAP
NO_FRAMES = FULL & ~dm.STATUS_FRAMES


class Workload(Scenario):
    name = "workload"
    frame = 512
    summary = [
        "Sustained workload. The idle plan (two unmonitored slots of {half} cycles) runs for",
        "markers 1 to 2 with no register traffic. A swap then brings in the full plan at the",
        "next frame wrap: eight monitored slots of {slot} cycles (the minimum spacing at L = {length}),",
        "beams 0 to 3 with equal offsets, full-scale random payload, tvalid high in every",
        "cycle. Headers sit 0 to 2 samples after the prediction, so every dwell updates the",
        "loop at the minimum spacing and the statistics are updated between dwells. Markers",
        "3 to 4 cover eight full frames (64 dwells). A second swap returns to the idle plan,",
        "then the drain time-out bounds the hand-over of the last bank in idle.",
        "rec_tready is random (70 %) during the full load and high afterwards.",
    ]

    def build(self):
        script = self.script
        for beam in range(4):
            self.new_beam(beam, offset=4)
        self.frame = 8 * minimum_slot()
        self.facts.update(slot=minimum_slot(), half=self.frame // 2)
        idle = [PLAN(self.frame // 2), PLAN(self.frame // 2, frame_end=True)]
        full = [PLAN(minimum_slot(), True, 2, slot % 4, frame_end=slot == 7) for slot in range(8)]

        # load and start
        script.ready(dm.READY_RANDOM, seed=0x5EED, percent=70)
        script.write(dm.ADDR_LOOP, 0x00FF0441, note="loop with tolerance 255")
        for beam in range(4):
            self.load_beam(beam)
        self.load_plan(idle)
        script.write(CTRL, SWAP, note="idle plan goes live at once")
        self.syncs = self.frame_syncs(script.bound + 50, 17)
        origin = self.syncs
        self.load_plan(full)
        script.read(STATUS, at=origin[1] + 300, note="idle plan running, frame count 2")

        # idle, then full load
        script.mark(1, at=origin[2])
        script.mark(2, at=origin[6])
        script.write(CTRL, SWAP, at=origin[6], note="swap to the full plan")
        script.mark(3, at=origin[7])
        script.write(CTRL, SWAP, at=origin[14], note="swap back to the idle plan")
        script.ready(dm.READY_ALWAYS, at=origin[14] + 150)
        script.mark(4, at=origin[15])

        # drain in idle
        script.drain(250, at=origin[15] + 60)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active after two swaps")
        script.drops()
        script.read(dm.POWER_BASE + 1, note="power statistic of beam 1")
        script.read(dm.TIMING_BASE + 2, note="timing statistic of beam 2")
        script.end()
        self.cycles = origin[16] + 200

        for frame in range(7, 15):
            for slot in range(8):
                self.rules[(0, frame, slot)] = Header(offset=self.rng.choice([0, 0, 1, 2]),
                                                      amplitude=self.rng.randint(108, 127))


def absent():
    return Header(present=False, detect=False)


def find(model, epoch, frame, slot):
    for dwell in model.dwells:
        if (dwell.epoch, dwell.frame, dwell.slot) == (epoch, frame, slot) and not dwell.lost:
            return dwell
    return None


def expect(model, problems, key, **fields):
    dwell = find(model, *key)
    if dwell is None or dwell.result is None:
        problems.append(f"no record for epoch {key[0]} frame {key[1]} slot {key[2]}")
        return
    for name, value in fields.items():
        if dwell.result[name] != value:
            problems.append(f"epoch {key[0]} frame {key[1]} slot {key[2]}: {name} is "
                            f"{dwell.result[name]}, intended {value}")


def check_twin(scenario, model, key, later):
    # The peak must be tied by exactly one later position, the given number
    # of beats on, and lie above every other position of the search.
    dwell = find(model, *key)
    distance = scenario.twins.get(key)
    if dwell is None or distance is None or not dwell.detected:
        return [f"frame {key[1]} slot {key[2]}: no detected dwell with a twin header"]
    first = dwell.prediction_bench - 65
    window = [model.beats.sample(first + i) for i in range(2 * LENGTH + 129)]
    magnitudes = dm.correlation_magnitudes(window, dwell.pattern, LENGTH, 2 * dm.SEARCH_REACH + 1)
    best = dwell.peak_bench - first - 2 * LENGTH
    ties = [index for index, value in enumerate(magnitudes) if value == magnitudes[best] and index != best]
    if ties != [best + distance]:
        return [f"frame {key[1]} slot {key[2]}: peak ties at positions {ties}, intended {best + distance}"]
    if (dwell.peak_bench + distance) // 4 - dwell.peak_bench // 4 != later:
        return [f"frame {key[1]} slot {key[2]}: the tie is not {later} beats after the peak"]
    return []


# =============================================================================
# Frame syncs at takes
# =============================================================================

SYNC_OFFSETS = range(-3, 7)

# Plans of the trials, and the take that each trial's sync is placed
# against, in cycles from the frame start
SYNC_PLANS = {
    "M": [PLAN(101), PLAN(96, True, 2, 0), PLAN(96, True, 2, 0), PLAN(96, True, 2, 0),
          PLAN(200, frame_end=True)],
    "U": [PLAN(101), PLAN(96), PLAN(96, True, 2, 0), PLAN(96, True, 2, 0), PLAN(200, frame_end=True)],
    "W": [PLAN(400), PLAN(96, True, 2, 0), PLAN(96, True, 2, 0), PLAN(120, frame_end=True)],
}
SYNC_TARGETS = {"M": 5, "U": 5, "W": 496}
SYNC_SWAP_AFTER = {"M": 40, "U": 40, "W": 100}


def frame_length(words):
    return sum(dm.plan_fields(word)["length"] for word in words)


def add_sync_trials(scenario, origin, idle_frame):
    # The sequencer runs the idle plan with a frame starting at origin, and
    # returns to it at the end. One trial a frame, back to back.
    script = scenario.script
    script.write(CTRL, SWAP, at=origin + 20, note="swap to plan M")
    origin += idle_frame
    trials = []
    kinds = list(SYNC_PLANS)
    for number, kind in enumerate(kinds):
        frame = frame_length(SYNC_PLANS[kind])
        for offset in SYNC_OFFSETS:
            sync = origin + SYNC_TARGETS[kind] + offset
            scenario.syncs.append(sync)
            trials.append((kind, offset, sync))
            if kind == "W" and offset > 0:
                origin = sync
            else:
                origin = sync + frame
            if offset == SYNC_OFFSETS[0] and number + 1 < len(kinds):
                scenario.load_plan(SYNC_PLANS[kinds[number + 1]], at=sync + 40)

        # swap in the frame after the last trial of a kind, clear of its sync and wrap
        following = kinds[number + 1] if number + 1 < len(kinds) else None
        script.write(CTRL, SWAP, at=origin + SYNC_SWAP_AFTER[kind],
                     note=f"swap to plan {following}" if following else "swap to the idle plan")
        origin += frame
    return trials, origin + idle_frame


def check_sync_trials(model, trials):
    problems = []
    takes = {cycle for cycle, *_ in model.takes}
    for kind, offset, sync in trials:
        if sync - offset not in takes:
            problems.append(f"plan {kind}: the sync at {sync} is not {offset} cycles after a take")
    return problems


class Tracking(Scenario):
    name = "tracking"
    frame = 768
    pinned_latency = {"fetch": dm.BLOCK_FETCH}
    summary = [
        "Tracking, detection and the plan comparator on one plan of eight slots (frame 768",
        "cycles): slot 0 beam 3 with offset +56 samples (+14 cycles), slot 1 unmonitored,",
        "slots 2 to 6 beams 0, 1, 2, 0, 4 with expected classes 2, 1, 3, 2, 2, slot 7 beam 0",
        "expected not illuminated. Power baselines put beam 1 low, beam 2 and beam 4 high, so",
        "classes and power violations change as the baselines follow the header energy.",
        "Frame 0: headers at the prediction (slot 0 is skipped by the start rule).",
        "Frame 1: window edges (slot 0 at P-64, slot 2 at P+64 are detected, slot 3 at P+65",
        "and slot 4 at P-65 are missed), slot 6 header 32 samples late (energies taken from",
        "the measured start), slot 7 illuminated although the plan expects no illumination.",
        "Frames 2 to 4: headers drift by +4 samples a dwell against the plan (loop follows,",
        "timing violations once |T| exceeds 8).",
        "Frames 5 to 6: a run of unilluminated dwells (three misses, one detection that",
        "clears the count, four misses) re-bases the loop at frame 6 slot 3. Headers then",
        "return to the plan and are reacquired from frame 6 slot 4.",
        "Frame 7: frame sync 3 cycles early. Slot 0 (beam offset +14 cycles) was taken before",
        "it and keeps its start, later slots re-align. tvalid gaps in slot 5's payload and",
        "in slot 6's search window.",
        "Frame 8: frame sync 10 cycles late, three cycles wide, in a tvalid-low beat. Slot 2's",
        "header chain is copied onto the other sample parity so that a position in the next",
        "beat has the same M, and slot 4's so that one two beats on has it: the earlier",
        "position must win both ties.",
        "A swap then returns to an idle plan, and the statistics of every beam are read.",
        "Frame syncs at takes follow, one trial a frame, with the expected records taken at",
        "the block's fetch in the cycle after a take. A sync event falls in each cycle from 3",
        "before to 6 after a take. Plan M ({frame_m} cycles): slot 0 unmonitored (101 cycles),",
        "so slot 1 (monitored) is taken 5 cycles after the frame start and the sync moves the",
        "origin by 2 to 11 cycles. Slot 2, fetched in the cycle after that take, takes the new",
        "origin for a sync up to the take cycle and the old one for a later sync; slot 3 always",
        "takes the new one. Plan U: the same with slot 1 unmonitored. Plan W ({frame_w} cycles):",
        "slots 1 and 2 monitored, slot 3 ends the frame and is taken 496 cycles after the frame",
        "start. A sync up to that take re-aligns the frame that ends, so the next frame starts",
        "712 cycles after the sync. A later sync finds slot 0 of the next frame fetched and",
        "re-aligns that frame, whose slot 0 keeps its start while slots 1 and 2 start 400 and",
        "496 cycles after the sync. Beam 0 has its header at the prediction in every trial slot,",
        "so a slot that starts from another origin shows a loop error or a miss.",
    ]

    def build(self):
        script = self.script
        self.new_beam(0, offset=8)
        self.new_beam(1, offset=-12, power=baseline(2.6))
        self.new_beam(2, offset=20, power=baseline(0.43))
        self.new_beam(3, offset=56)
        self.new_beam(4, offset=0, power=baseline(0.35))
        plan = [PLAN(128, True, 2, 3), PLAN(64), PLAN(96, True, 2, 0), PLAN(96, True, 1, 1),
                PLAN(96, True, 3, 2), PLAN(96, True, 2, 0), PLAN(96, True, 2, 4),
                PLAN(96, True, 0, 0, frame_end=True)]
        idle = [PLAN(384), PLAN(384, frame_end=True)]

        # load and start
        for beam in range(5):
            self.load_beam(beam)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="tracking plan goes live at once")
        self.syncs = self.frame_syncs(script.bound + 50, 10, {7: -3, 8: 10})
        origin = self.syncs
        self.sync_width[origin[8]] = 3
        self.gap_cycles.add(origin[8])
        self.load_plan(idle)

        # end in idle
        script.write(CTRL, SWAP, at=origin[8] + 300, note="swap to the idle plan")
        script.read(STATUS, mask=NO_FRAMES, at=origin[9] + 150, note="idle plan, violation flag set")
        for beam in range(5):
            script.read(dm.POWER_BASE + beam, note=f"power statistic of beam {beam}")
            script.read(dm.TIMING_BASE + beam, note=f"timing statistic of beam {beam}")

        # frame syncs at takes, from an idle frame after the reads
        self.trials_from = script.bound + 100
        self.facts.update(frame_m=frame_length(SYNC_PLANS["M"]), frame_w=frame_length(SYNC_PLANS["W"]))
        idle_origin = origin[9] + 768 * -(-(self.trials_from - origin[9]) // 768)
        self.load_plan(SYNC_PLANS["M"], at=self.trials_from)
        idle_origin += 768 * -(-(script.bound + 20 - idle_origin) // 768)
        self.trials, end = add_sync_trials(self, idle_origin, 768)
        script.drain(400, at=end + 200)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan after the frame sync trials")
        script.read(dm.TIMING_BASE, note="timing statistic of beam 0")
        script.end()
        self.cycles = end + 600

        # headers
        rules = self.rules
        rules.update({
            (0, 1, 0): Header(-64), (0, 1, 2): Header(64), (0, 1, 3): Header(65, detect=False),
            (0, 1, 4): Header(-65, detect=False), (0, 1, 5): Header(0), (0, 1, 6): Header(32),
            (0, 1, 7): Header(0),
        })
        drift = 0
        for frame in (2, 3, 4, 5):
            for slot in (0, 2, 3, 4, 5, 6):
                if frame == 5 and slot in (2, 3, 4, 6):
                    rules[(0, frame, slot)] = absent()
                    continue
                drift += 4
                rules[(0, frame, slot)] = Header(drift, "plan")
        for slot in (0, 2, 3):
            rules[(0, 6, slot)] = absent()
        for frame, slot in ((6, 4), (6, 5), (6, 6)):
            rules[(0, frame, slot)] = Header(0, "plan")
        for slot in (2, 3, 4, 5, 6):
            rules[(0, 7, slot)] = Header(0, "plan")
            rules[(0, 8, slot)] = Header(0, "plan")
        rules[(0, 7, 5)] = Header(0, "plan", gaps=[(200, 8)])
        rules[(0, 7, 6)] = Header(0, "plan", gaps=[(-40, 8)])
        rules[(0, 8, 2)] = Header(0, "plan", twin=1)
        rules[(0, 8, 4)] = Header(0, "plan", twin=2)

    def extra_checks(self, model):
        problems = []
        expect(model, problems, (0, 1, 0), detected=1, error=-64)
        expect(model, problems, (0, 1, 2), detected=1, error=64)
        expect(model, problems, (0, 1, 3), detected=0, illumination=1)
        expect(model, problems, (0, 1, 6), detected=1, error=32)
        expect(model, problems, (0, 1, 7), detected=1, illumination=1)
        expect(model, problems, (0, 5, 5), detected=1, rebased=0)
        expect(model, problems, (0, 6, 2), detected=0, rebased=0)
        expect(model, problems, (0, 6, 3), detected=0, rebased=1)
        expect(model, problems, (0, 6, 4), detected=1, error=0)
        expect(model, problems, (0, 7, 0), detected=1)
        late = find(model, 0, 7, 0)
        early_sync = [cycle for cycle, shift, *_ in model.realigns if shift == -3]
        if late is None or not early_sync or (late.start - model.counter(early_sync[0])) % dm.COUNTER_MOD != 3:
            problems.append("frame 7 slot 0 does not keep its planned start")
        if not any(d.result and d.result["timing"] for d in model.dwells):
            problems.append("no timing violation")
        if not any(d.result and d.result["power"] for d in model.dwells):
            problems.append("no power violation")
        if not any(d.result and d.result["measured"] == 1 for d in model.dwells):
            problems.append("no low measured class")
        if [shift for cycle, shift, *_ in model.realigns if shift and cycle < self.trials_from] != [-3, 10]:
            problems.append("frame syncs do not move the origin by -3 and +10")
        problems += check_sync_trials(model, self.trials)
        problems += check_twin(self, model, (0, 8, 2), 1)
        problems += check_twin(self, model, (0, 8, 4), 2)
        return problems


class PlanSwap(Scenario):
    name = "plan"
    frame = 640
    summary = [
        "Hop plan loading and swapping. Frame syncs arrive from cycle 200 while no plan is",
        "valid (plan SRAM contents random): the sequencer must stay stopped. The first plan",
        "(idle, two slots) is loaded and swapped in at once. STATUS shows it valid but",
        "stopped until the next frame sync starts it with frame count 0.",
        "Idle frames: the sticky bits are cleared, a second idle plan is loaded and swapped",
        "in at the frame wrap, with swap pending, swap done, active bank and frame count read",
        "and no monitored slot.",
        "Plan A (beams 1, 2, 3 in slots 0, 2, 4) is swapped in with a second, absorbed swap",
        "request (STATUS bit 5). The first monitored slot follows from idle.",
        "Plan B has slot 0 on beam 2 instead of beam 1 (offsets +6 and -10 samples): slot 0",
        "of the first frame after the swap must follow plan B. A shadow write issued while",
        "that swap is pending is held until the swap and lands in plan A's bank (slot 2 to",
        "beam 3, class 3), which the next swap makes active.",
        "A last swap returns to the idle plan.",
    ]

    def build(self):
        script = self.script
        self.new_beam(1, offset=6)
        self.new_beam(2, offset=-10)
        self.new_beam(3, offset=2)
        idle_one = [PLAN(320), PLAN(320, frame_end=True)]
        idle_two = [PLAN(200), PLAN(240), PLAN(200, frame_end=True)]
        plan_a = [PLAN(128, True, 2, 1), PLAN(96), PLAN(128, True, 2, 2), PLAN(160),
                  PLAN(128, True, 2, 3, frame_end=True)]
        plan_b = [PLAN(128, True, 2, 2), PLAN(96), PLAN(128, True, 2, 3), PLAN(160),
                  PLAN(128, True, 2, 1, frame_end=True)]
        changed = PLAN(128, True, 3, 3)
        self.syncs = [200 + self.frame * k for k in range(30)]
        origin = self.syncs

        # stopped, then the first plan
        script.read(STATUS, at=300, note="stopped with no plan while syncs arrive")
        for beam in (1, 2, 3):
            self.load_beam(beam)
        self.load_plan(idle_one)
        script.read(dm.PLAN_BASE + 1, note="shadow plan word read back")
        swap_frame = next(k for k in range(30) if origin[k] + 100 >= script.bound)
        script.write(CTRL, SWAP, at=origin[swap_frame] + 100, note="first swap while stopped")
        script.read(STATUS, at=origin[swap_frame] + 260, note="plan valid, swap done, still stopped")
        base = swap_frame + 1
        self.syncs = origin = origin[:base + 13]

        # idle plans
        script.read(STATUS, at=origin[base] + 300, note="running idle plan, frame count 1")
        script.write(CTRL, dm.CTRL_CLEAR_STICKY, at=origin[base] + 450, note="clear sticky bits")
        self.load_plan(idle_two)
        script.write(CTRL, SWAP, at=origin[base + 1] + 260, note="swap to second idle plan")
        script.read(STATUS, note="swap pending")
        script.read(STATUS, at=origin[base + 2] + 300, note="swap done at the wrap, bank 0")

        # plan A with an absorbed request
        self.load_plan(plan_a)
        script.write(CTRL, SWAP, at=origin[base + 4], note="swap to plan A")
        script.write(CTRL, SWAP, note="second swap request, absorbed")
        script.read(STATUS, note="swap pending and absorbed")
        script.read(STATUS, at=origin[base + 5] + 200, note="plan A active, bank 1")
        script.write(CTRL, dm.CTRL_CLEAR_STICKY, at=origin[base + 5] + 450, note="clear sticky bits")
        script.read(STATUS, note="sticky bits clear")

        # plan B with a held shadow write
        self.load_plan(plan_b)
        script.write(CTRL, SWAP, at=origin[base + 7], note="swap to plan B")
        script.read(STATUS, note="swap to plan B pending")
        script.write(dm.PLAN_BASE + 2, changed, note="shadow write held by the pending swap",
                     until=origin[base + 7] + 420)
        script.read(dm.PLAN_BASE + 2, note="held write landed in the new shadow")
        script.read(STATUS, note="plan B active, bank 0")
        script.write(CTRL, SWAP, at=origin[base + 9], note="swap to the changed plan A")
        self.load_plan(idle_one)
        script.bound = max(script.bound, origin[base + 9] + 420 + 2 * SLOW.smp_done)
        script.write(CTRL, SWAP, at=origin[base + 10], note="swap to the idle plan")
        script.drain(400, at=origin[base + 11] + 100)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[base + 11] + 300

    def extra_checks(self, model):
        problems = []
        frames = sorted({d.frame for d in model.dwells})
        if not frames:
            return ["no dwell"]
        first = frames[0]
        expect(model, problems, (0, first, 0), detected=1, beam=1)
        by_slot0 = [d for d in model.dwells if d.slot == 0]
        beams = [d.beam for d in by_slot0]
        if 2 not in beams:
            problems.append("slot 0 never follows plan B")
        changed = [d for d in model.dwells if d.slot == 2 and d.beam == 3 and d.expected == 3]
        if not changed:
            problems.append("the held shadow write never becomes active")
        return problems


class RegisterPort(Scenario):
    name = "regport"
    frame = 1024
    unlisted = (0x006, 0x1FF, 0x800, 0xFFF)
    summary = [
        "Register port. Before the plan starts: ID, reset values of THRESH and LOOP, DROPS,",
        "CTRL, STATUS, unlisted addresses (read 0, writes ignored), LOOP reserved bits,",
        "THRESH read-back, the even PATTERN word held until the odd word (a read of the even",
        "address returns the SRAM word), POWER, TIMING and PLAN read-back.",
        "The plan has two monitored slots (beams 0 and 1) and a long idle gap in each frame",
        "of 1024 cycles, in which the register accesses are placed.",
        "Frame 0 idle gap: pattern and statistics read back while idle (statistics after one",
        "update). Frame 1 gap: THRESH raised to {high_thresh:,}, so frame 2 detects the header",
        "of amplitude 127 but misses the one of amplitude 105. Frame 2 gap: THRESH restored,",
        "viol_flag read, cleared by CTRL bit 1 and read again. Frame 3 gap: LOOP set to",
        "kp 2, ki 5, tolerance 2, and beam 1's offset rewritten to +10 by the host. Frame 4",
        "gap: the comparator's deviation is read with the host's offset kept, THRESH is",
        "raised to {race_thresh:,} and beam 0's pattern is rewritten (inverted), so that its",
        "odd write races the fetch of frame 5 slot 1. The old and the new pattern give the same",
        "record (peak M {whole:,}). A fetch of one old and one new word would correlate",
        "bits 0 to 31 against bits 32 to {top} with opposite signs, peak at most {torn:,} in",
        "that dwell's window and miss the header, so a torn pair shows as a record with",
        "detected 0 and an illumination violation. The bench takes no allowance here.",
        "Frame 5 gap: read-back of the new pattern, THRESH restored, read-back of every",
        "statistic, sticky and violation bits cleared.",
    ]

    def build(self):
        script = self.script
        self.new_beam(0, offset=4)
        self.new_beam(1, offset=-6)
        first_pattern = make_pattern(self.rng)
        plan = [PLAN(64), PLAN(96, True, 2, 0), PLAN(96, True, 2, 1), PLAN(768, frame_end=True)]
        idle = [PLAN(512), PLAN(512, frame_end=True)]

        # registers before the start
        for address, note in ((dm.ADDR_ID, "ID"), (dm.ADDR_THRESH, "THRESH reset value"),
                              (dm.ADDR_LOOP, "LOOP reset value"), (dm.ADDR_DROPS, "DROPS"),
                              (CTRL, "CTRL reads 0"), (STATUS, "STATUS after reset")):
            script.read(address, note=note)
        for address in self.unlisted:
            script.read(address, note=f"unlisted 0x{address:03x}")
        script.write(0x123, 0xDEADBEEF, note="write to an unlisted address")
        script.read(0x123, note="unlisted address still reads 0")
        script.write(dm.ADDR_LOOP, FULL, note="LOOP with every bit set")
        script.read(dm.ADDR_LOOP, note="LOOP reserved bits read 0")
        script.write(dm.ADDR_LOOP, dm.LOOP_RESET, note="LOOP back to its reset value")
        script.write(dm.ADDR_THRESH, 0x12345678, note="THRESH pattern")
        script.read(dm.ADDR_THRESH, note="THRESH read-back")
        script.write(dm.ADDR_THRESH, dm.THRESH_RESET, note="THRESH back to its reset value")

        # pattern hold and statistics
        final = self.beams[0].pattern
        script.write(dm.PATTERN_BASE, first_pattern & FULL, note="pattern 0 low, first value")
        script.write(dm.PATTERN_BASE + 1, first_pattern >> 32, note="pattern 0 high, first value")
        script.read(dm.PATTERN_BASE, note="pattern 0 low read-back")
        script.read(dm.PATTERN_BASE + 1, note="pattern 0 high read-back")
        script.write(dm.PATTERN_BASE, final & FULL, note="pattern 0 low, held")
        script.read(dm.PATTERN_BASE, note="even word still the SRAM word")
        script.write(dm.PATTERN_BASE + 1, final >> 32, note="pattern 0 high writes both words")
        script.read(dm.PATTERN_BASE, note="pattern 0 low, new value")
        script.read(dm.PATTERN_BASE + 1, note="pattern 0 high, new value")
        script.write(dm.POWER_BASE, self.beams[0].baseline, note="power 0")
        script.write(dm.TIMING_BASE, self.beams[0].offset & 0xFFFF, note="timing 0")
        self.load_beam(1)
        for address in (dm.POWER_BASE, dm.TIMING_BASE, dm.POWER_BASE + 1, dm.TIMING_BASE + 1):
            script.read(address, note=f"statistic 0x{address:03x} read-back")
        self.load_plan(plan)
        script.read(dm.PLAN_BASE + 1, note="plan word 1 read-back")
        script.read(dm.PLAN_BASE + 3, note="plan word 3 read-back")
        script.write(CTRL, SWAP, note="plan goes live at once")
        self.syncs = self.frame_syncs(script.bound + 50, 8)
        origin = self.syncs
        self.load_plan(idle)

        # frame 0 gap: read-back in idle
        script.read(dm.POWER_BASE + 1, at=origin[0] + 500, note="power 1 after one update")
        script.read(dm.TIMING_BASE + 1, note="timing 1 after one update")
        for word in range(4):
            script.read(dm.PATTERN_BASE + word, note=f"pattern word {word} in idle")

        # frame 1 gap: threshold up
        high_thresh = threshold_between(peak_magnitude(127), peak_magnitude(105))
        self.facts["high_thresh"] = high_thresh
        script.write(dm.ADDR_THRESH, high_thresh, at=origin[1] + 470, note="THRESH raised")

        # frame 2 gap: threshold back, violation flag
        script.write(dm.ADDR_THRESH, dm.THRESH_RESET, at=origin[2] + 470, note="THRESH restored")
        script.read(STATUS, note="violation flag set")
        script.write(CTRL, dm.CTRL_CLEAR_VIOL, note="clear violation flag in idle")
        script.read(STATUS, note="violation flag clear")
        script.rise(note="viol_flag rises after the next violation record")

        # frame 3 gap: loop and host offset
        script.write(dm.ADDR_LOOP, 0x00020452, at=origin[3] + 470, note="LOOP kp 2 ki 5 tolerance 2")
        script.write(dm.TIMING_BASE + 1, 0xABCD000A, note="host offset of beam 1 to +10")
        script.read(dm.ADDR_LOOP, note="LOOP read-back")

        # frame 4 gap: deviation kept beside the host offset, racing pattern write
        script.read(dm.TIMING_BASE + 1, at=origin[4] + 470, note="deviation and host offset of beam 1")
        race_thresh = race_threshold()
        script.write(dm.ADDR_THRESH, race_thresh, note="THRESH raised for the race")
        inverted = ~final & ((1 << 64) - 1)
        self.race_patterns = (final, inverted)
        self.beams[0].pattern = inverted
        script.write(dm.PATTERN_BASE, inverted & FULL, note="inverted pattern 0 low", race=True)
        script.write(dm.PATTERN_BASE + 1, inverted >> 32, at=origin[5] - 32 - 20,
                     note="inverted pattern 0 high races a fetch of beam 0", race=True)

        # frame 5 gap: read-back and clears
        script.read(dm.PATTERN_BASE, at=origin[5] + 270, note="pattern 0 low after the race")
        script.read(dm.PATTERN_BASE + 1, note="pattern 0 high after the race")
        script.write(dm.ADDR_THRESH, dm.THRESH_RESET, at=origin[5] + 480, note="THRESH restored after the race")
        script.read(STATUS, note="violation flag set again")
        script.write(CTRL, dm.CTRL_CLEAR_VIOL | dm.CTRL_CLEAR_STICKY, note="clear flag and sticky bits")
        script.read(STATUS, note="flag and sticky bits clear")
        script.write(CTRL, SWAP, at=origin[6], note="swap to the idle plan")
        script.drain(400, at=origin[7] + 100)
        for address in (dm.POWER_BASE, dm.TIMING_BASE, dm.POWER_BASE + 1, dm.TIMING_BASE + 1):
            script.read(address, note=f"statistic 0x{address:03x} at the end")
        script.end()
        self.cycles = origin[7] + 300

        # headers
        self.rules.update({
            (0, 1, 1): Header(5), (0, 1, 2): Header(3),
            (0, 2, 1): Header(0, amplitude=127), (0, 2, 2): Header(0, amplitude=105, detect=False),
            (0, 3, 1): Header(3), (0, 4, 1): Header(3), (0, 4, 2): Header(4, "plan"),
        })


    def extra_checks(self, model):
        problems = []
        expect(model, problems, (0, 2, 1), detected=1)
        expect(model, problems, (0, 2, 2), detected=0, illumination=1)
        expect(model, problems, (0, 4, 1), detected=1, timing=1)
        race = find(model, 0, 5, 1)
        if race is None or not race.detected:
            problems.append("the dwell raced by the pattern write is not detected")
            return problems

        # every mix of old and new words on the raced dwell's own samples
        old, new = self.race_patterns
        first = race.prediction_bench - 65
        window = [model.beats.sample(first + i) for i in range(2 * LENGTH + 129)]
        high = ((1 << 64) - 1) ^ FULL
        peaks = {}
        for name, pattern in (("old", old), ("new", new), ("new low", new & FULL | old & high),
                              ("new high", old & FULL | new & high)):
            peaks[name] = max(dm.correlation_magnitudes(window, pattern, LENGTH, 2 * dm.SEARCH_REACH + 1))
        self.facts.update(race_thresh=race.threshold, whole=peaks["old"], top=LENGTH - 1,
                          torn=max(peaks["new low"], peaks["new high"]))
        if peaks["old"] != peaks["new"] or peaks["old"] != race.magnitude:
            problems.append("old and new patterns give different peaks in the raced dwell")
        if LENGTH > 32 and max(peaks["new low"], peaks["new high"]) >= race.threshold:
            problems.append("a torn pattern would still detect the raced dwell")
        return problems


class PatternRace(Scenario):
    name = "pattern"
    frame = 512
    summary = [
        "Pattern write against the fetch of the same beam, swept over every clk_smp cycle of",
        "the fetch. Each frame of {frame} cycles holds one monitored slot of 96 cycles on beam 0,",
        "after a slot of 64, with THRESH at {race_thresh:,}. In each of {trials} trials the host",
        "writes the inverse of beam 0's pattern, the even word in the idle part of the frame",
        "before and the odd word {lead} cycles before the take of the slot in trial 0. The",
        "frame syncs come one cycle earlier than the plan expects, so the take moves one cycle",
        "earlier in every trial, while the odd write keeps its phase to clk_cfg. Over the trials",
        "the write therefore lands from well before the fetch to well after it. The old and the",
        "new pattern give the same record (peak M {whole:,}). A fetch of one old and one new",
        "word peaks at most at {torn:,} and misses the header, so a torn fetch shows as a record",
        "with detected 0 and an illumination violation. The pattern is read back at the end.",
    ]

    def build(self):
        script = self.script
        trials = 32
        lead = 32
        self.new_beam(0, offset=3)
        plan = [PLAN(64), PLAN(96, True, 2, 0), PLAN(self.frame - 160, frame_end=True)]
        idle = [PLAN(self.frame // 2), PLAN(self.frame // 2, frame_end=True)]

        race_thresh = race_threshold()
        script.write(dm.ADDR_THRESH, race_thresh, note="THRESH between a whole and a torn pattern")
        self.load_beam(0)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="plan goes live at once")
        first = script.bound + 50
        self.load_plan(idle)
        shifts = {index: -1 for index in range(2, trials + 2)}
        self.syncs = origin = self.frame_syncs(first, trials + 4, shifts)

        # Slot 1 of a frame is fetched with the origin of the frame before, so
        # the take drifts one cycle per frame from frame 3 on, while the
        # writes stay on the grid of frame 2.
        pattern = self.beams[0].pattern
        grid = origin[2] + 64 - dm.LEAD_CYCLES - lead
        for trial in range(trials):
            pattern = ~pattern & ((1 << 64) - 1)
            base = grid + trial * self.frame
            script.write(dm.PATTERN_BASE, pattern & FULL, at=base - 160, race=True,
                         note=f"trial {trial}: even word held")
            script.write(dm.PATTERN_BASE + 1, pattern >> 32, at=base, race=True,
                         note=f"trial {trial}: odd word races the fetch")
        self.beams[0].pattern = pattern
        script.write(CTRL, SWAP, at=origin[trials + 2] + 100, note="swap to the idle plan")
        script.drain(400, at=origin[trials + 3] + 100)
        script.read(dm.PATTERN_BASE, note="pattern 0 low at the end")
        script.read(dm.PATTERN_BASE + 1, note="pattern 0 high at the end")
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[trials + 3] + 300
        whole = peak_magnitude(NOMINAL_AMPLITUDE)
        torn = peak_magnitude(NOMINAL_AMPLITUDE, abs(64 - LENGTH))
        self.facts.update(frame=self.frame, trials=trials, lead=lead, race_thresh=race_thresh,
                          whole=round(whole), torn=round(torn))

    def extra_checks(self, model):
        problems = []
        raced = [d for d in model.dwells if d.frame >= 2]
        if len(raced) < self.facts["trials"]:
            problems.append(f"{len(raced)} dwells in the trial frames")
        for dwell in raced:
            if not dwell.detected:
                problems.append(f"dwell of frame {dwell.frame} not detected")
        return problems


class DwellLogRun(Scenario):
    name = "log"
    frame = 512
    summary = [
        "Dwell log handover and drops, with eight dwells of {slot} cycles a frame (beams 0 and 1,",
        "headers at the prediction), so a record is written every {slot} cycles.",
        "Handover sweep, frames 1 to {sweep_last}: in each of {trials} trials of {trial} cycles",
        "rec_tready is held low for {low} + k cycles (k = 0 to {last}) and then high. The record",
        "on the stream stalls, the next record's bank is handed over and held, and the later",
        "records collect in the other bank. Once the stalled record leaves, the held bank",
        "returns and the partly filled bank is handed over. Over the trials that return moves",
        "through every cycle of the record spacing, so it also falls while a record is being",
        "written, when the bank must not be handed over before the record is complete.",
        "Every record of the sweep must arrive in order, and none is dropped.",
        "Drops, from frame {fill_first}: after two idle frames rec_tready is held low and the",
        "plan returns. The first record's bank goes to the reader at once. The record is read",
        "into the reader's buffer and stalls on the stream, and its bank returns at once. The",
        "second record's bank is then handed over and held by the reader, the other bank fills",
        "to 128 records and is handed over full, and every later record is dropped and",
        "counted. So 130 records of this phase are kept and DROPS is {drops}. The plan is",
        "swapped to an idle one, DROPS is checked, rec_tready is raised and the drain allows",
        "drops: the received records must be a subsequence of records.hex and their count",
        "plus DROPS must equal its length.",
    ]

    def build(self):
        script = self.script
        slot_length = minimum_slot()
        self.new_beam(0, offset=4)
        self.new_beam(1, offset=4)
        self.frame = 8 * slot_length
        plan = [PLAN(slot_length, True, 2, slot % 2, frame_end=slot == 7) for slot in range(8)]
        idle = [PLAN(self.frame // 2), PLAN(self.frame // 2, frame_end=True)]

        script.ready(dm.READY_ALWAYS)
        for beam in (0, 1):
            self.load_beam(beam)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="plan goes live at once")
        first = script.bound + 50
        self.load_plan(idle)

        # The trial length is a whole number of record spacings, so every
        # trial starts at the same point of the spacing and only k moves.
        trials = slot_length
        trial = 6 * slot_length
        low = 3 * slot_length
        sweep_start = first + self.frame
        for k in range(trials):
            script.ready(dm.READY_NEVER, at=sweep_start + k * trial)
            script.ready(dm.READY_ALWAYS, at=sweep_start + k * trial + low + k)
        sweep_frames = -(-(trials * trial) // self.frame) + 1
        fill_first = sweep_frames + 3
        self.syncs = origin = self.frame_syncs(first, fill_first + 19)
        self.facts.update(slot=slot_length, trials=trials, trial=trial, low=low, last=trials - 1,
                          sweep_last=sweep_frames - 1, fill_first=fill_first)

        # two idle frames, then the fill with the stream held
        script.write(CTRL, SWAP, at=origin[sweep_frames] + 100, note="swap to the idle plan")
        script.ready(dm.READY_NEVER, at=origin[fill_first - 2] + 300)
        script.write(CTRL, SWAP, note="swap back to the plan for the fill")
        script.write(CTRL, SWAP, at=origin[fill_first + 16], note="swap to the idle plan")
        script.drops(at=origin[fill_first + 17] + 200, note="drops with both banks held")
        script.ready(dm.READY_ALWAYS)
        script.drain(8000, allow_drops=True, settle=2500)
        script.drops(note="drops after the drain")
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[fill_first + 17] + 400
        for frame in list(range(sweep_frames + 1)) + list(range(fill_first, fill_first + 17)):
            for slot in range(8):
                self.rules[(0, frame, slot)] = Header(0, amplitude=self.rng.randint(108, 127))

    def extra_checks(self, model):
        problems = []
        dropped = [r.index for r in model.records if r.status == "dropped"]
        fill = [r.index for r in model.records if r.dwell.frame >= self.facts["fill_first"]]
        self.facts["drops"] = len(dropped)
        if not fill or dropped != list(range(fill[0] + 130, len(model.records))):
            problems.append(f"records {dropped} dropped, intended every record from 130 of the fill on")
        return problems


class Threshold(Scenario):
    name = "threshold"
    summary = [
        "Detection at the exact peak. One frame of {frame} cycles holds four monitored slots",
        "of {monitored} cycles, one for each of beams 0 to 3, each after an idle gap of {gap}",
        "cycles. The beam offsets of 1 to 4 samples put the peak n* of beam b in lane b, with",
        "every header at the prediction, so the loop never moves. Frames 2j and 2j+1 form",
        "pairs: the second frame repeats every sample of the first frame's search windows, so",
        "both dwells of a beam have the same peak M*. Before every dwell THRESH is written to",
        "M* (the dwell must be detected) or to M* + 1 (it must be missed), in turn, so any",
        "change of M at the peak turns one dwell of the pair. The header chain turns by j mod 4",
        "quarter turns per symbol, plus a small random angle, so that pairs 0 and 4 carry the",
        "correlation in CI, pairs 1 and 5 in CQ, and pairs 2, 3, 6 and 7 the same with the",
        "opposite sign. Amplitudes lie between 100 and 127.",
    ]

    def __init__(self, levels=None):
        super().__init__()
        self.peaks = levels

    def build(self):
        script = self.script
        monitored = 96
        gap = 800
        pairs = 8
        self.frame = 4 * (gap + monitored)
        self.facts.update(frame=self.frame, monitored=monitored, gap=gap)
        for beam in range(4):
            self.new_beam(beam, offset=beam + 1)
        plan = []
        for beam in range(4):
            plan += [PLAN(gap), PLAN(monitored, True, 2, beam, frame_end=beam == 3)]
        idle = [PLAN(self.frame // 2), PLAN(self.frame // 2, frame_end=True)]

        # load and start
        for beam in range(4):
            self.load_beam(beam)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="threshold plan goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 2 * pairs + 2)
        self.load_plan(idle)

        # A THRESH write sits in the gap, clear of the dwells on both sides.
        self.intended = {}
        for pair in range(pairs):
            for beam in range(4):
                slot = 2 * beam + 1
                rotation = (pair % 4) * math.pi / 2 + self.rng.uniform(-0.2, 0.2)
                amplitude = self.rng.randint(100, 127)
                for frame in (2 * pair, 2 * pair + 1):
                    detect = (beam + frame) % 2 == 0
                    self.intended[(frame, slot)] = detect
                    if frame == 2 * pair:
                        rule = Header(0, rotation=rotation, amplitude=amplitude, detect=detect)
                    else:
                        rule = Header(0, copy=(0, 2 * pair, slot), detect=detect)
                    self.rules[(0, frame, slot)] = rule
        for frame in range(2 * pairs):
            for beam in range(4):
                slot = 2 * beam + 1
                start = origin[frame] + (beam + 1) * gap + beam * monitored
                threshold = 0
                if self.peaks is not None:
                    threshold = self.peaks[(frame, slot)] + (0 if self.intended[(frame, slot)] else 1)
                script.write(dm.ADDR_THRESH, threshold, at=start - 500,
                             note=f"THRESH for frame {frame} slot {slot}")

        # end in idle
        script.write(CTRL, SWAP, note="swap to the idle plan at the next wrap")
        script.drain(400, at=origin[2 * pairs] + 100)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[2 * pairs + 1] + 300

    def levels(self, model):
        if self.peaks is not None:
            return None
        return {(dwell.frame, dwell.slot): dwell.magnitude for dwell in model.dwells}

    def extra_checks(self, model):
        problems = []
        seen = set()
        for dwell in model.dwells:
            key = (dwell.frame, dwell.slot)
            peak = self.peaks[key]
            if dwell.magnitude != peak:
                problems.append(f"frame {key[0]} slot {key[1]}: M* {dwell.magnitude}, {peak} in the first run")
            if dwell.runner_up >= peak:
                problems.append(f"frame {key[0]} slot {key[1]}: peak {peak} not above the rest of the search")
            twin = (key[0] ^ 1, key[1])
            if self.peaks[twin] != peak:
                problems.append(f"frame {key[0]} slot {key[1]}: M* differs from frame {twin[0]}")
            seen.add((dwell.peak_bench % 4, dwell.frame // 2 % 4))
        if seen != {(lane, pair) for lane in range(4) for pair in range(4)}:
            problems.append(f"peaks cover lanes and rotations {sorted(seen)}")
        return problems


RESET_PLAN = [PLAN(128, True, 2, 0), PLAN(64), PLAN(128, True, 2, 1), PLAN(128, True, 2, 0),
              PLAN(320, frame_end=True)]
RESET_IDLE = [PLAN(384), PLAN(384, frame_end=True)]


LOADED_THRESH = 0x00300000


def weak_amplitude():
    # detected with LOADED_THRESH, missed with the reset value of THRESH
    return amplitude_between(dm.THRESH_RESET, LOADED_THRESH)


class ResetBase(Scenario):
    frame = 768

    def load(self, plan=RESET_PLAN, thresh=None, loop=None):
        script = self.script
        self.facts["weak"] = weak_amplitude()
        self.new_beam(0, offset=6)
        if thresh is None:
            self.new_beam(1, offset=-8)
        else:
            self.new_beam(1, offset=-8, power=baseline(amplitude=self.facts["weak"]))
        if thresh is not None:
            script.write(dm.ADDR_THRESH, thresh, note="THRESH")
        if loop is not None:
            script.write(dm.ADDR_LOOP, loop, note="LOOP")
        for beam in (0, 1):
            self.load_beam(beam)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="plan goes live at once")
        return script.bound + 50

    def finish(self, origin, swap_frame, mask=NO_FRAMES):
        script = self.script
        script.write(CTRL, SWAP, at=origin[swap_frame] + 100, note="swap to the idle plan")
        script.drain(400, at=origin[swap_frame + 1] + 100)
        script.read(STATUS, mask=mask, note="idle plan active")
        script.drops()
        script.end()
        self.cycles = origin[swap_frame + 1] + 300


class ResetSmp(ResetBase):
    name = "reset_smp"
    summary = [
        "Reset of clk_smp alone at a quiet point of a running plan (frame 768 cycles, beams",
        "0 and 1 in slots 0, 2, 3). THRESH (3,145,728) and LOOP (kp 2, ki 5, miss limit 3,",
        "tolerance 12) differ from their reset values and headers sit 10 samples after the",
        "plan, so the loop holds a phase and slot 2's header (amplitude {weak}) is detected only",
        "with the loaded THRESH. Beam 1's power baseline suits that header, so slot 2 has no",
        "power violation. Frame 2 slot 0 has no header, which sets viol_flag.",
        "rst_smp_n is asserted for 200 ns after every record has left. The first access",
        "after it reads POWER. STATUS must show the plan restored, swap done (bit 4) and",
        "viol_flag clear and frame count 0. The sequencer restarts at the next frame sync:",
        "slot 0 is skipped by the start rule, slots 2 and 3 give the first records after the",
        "reset with the loop cleared and the restored configuration (frame count 0, then 1).",
    ]

    def build(self):
        script = self.script
        first = self.load(thresh=LOADED_THRESH, loop=0x000C0352)
        self.syncs = origin = self.frame_syncs(first, 6)
        self.load_plan(RESET_IDLE)
        script.read(STATUS, at=origin[2] + 200, note="violation flag set before the reset")
        script.reset(dm.RESET_SMP, at=origin[2] + 560, note="clk_smp reset")
        script.read(dm.POWER_BASE, note="first access after the reset")
        script.read(dm.ADDR_THRESH, note="THRESH kept in clk_cfg")
        script.read(STATUS, mask=FULL & ~dm.STATUS_RUNNING,
                    note="plan state restored, sticky bits and flag clear, frame count 0")
        self.finish(origin, 4)
        for epoch in (0, 1):
            for frame in range(5):
                for slot in (0, 2, 3):
                    amplitude = self.facts["weak"] if slot == 2 else NOMINAL_AMPLITUDE
                    self.rules[(epoch, frame, slot)] = Header(10, "plan", amplitude=amplitude)
        self.rules[(0, 2, 0)] = absent()

    def extra_checks(self, model):
        problems = []
        expect(model, problems, (1, 0, 2), detected=1, error=10, frame=0)
        expect(model, problems, (1, 1, 0), detected=1, frame=1)
        if find(model, 1, 0, 0) is not None:
            problems.append("slot 0 taken in the restart frame")
        return problems


class ResetFab(ResetBase):
    name = "reset_fab"
    summary = [
        "Reset of clk_fab alone. Frames 0 and 1 run with random rec_tready (60 %).",
        "rec_tready is then held low from the start of frame 2. Its slot 0 record goes to the",
        "reader in its own bank, is read into the buffer and stalls on the stream, and the",
        "bank returns. The slot 2 record is then handed over in the other bank, which the",
        "reader holds but cannot read, and the slot 3 record waits in the writer's bank.",
        "rst_fab_n (200 ns) cuts the stalled record and the writer takes back the held bank,",
        "so the slot 0 and slot 2 records are lost and not counted (they are not in",
        "records.hex). rec_tready rises and the slot 3 record follows. A second rst_fab_n in",
        "frame 3 comes with nothing in flight and loses nothing. Each reset is followed at",
        "once by a STATUS read. No record is written from 20 cycles before either reset to",
        "20 cycles after its release, so none can be caught in the handover as the reset",
        "crosses into clk_smp (see the reset list below).",
    ]

    def build(self):
        script = self.script
        script.ready(dm.READY_RANDOM, seed=0xFAB, percent=60)
        first = self.load()
        self.syncs = origin = self.frame_syncs(first, 6)
        self.load_plan(RESET_IDLE)
        script.ready(dm.READY_NEVER, at=origin[2])
        script.reset(dm.RESET_FAB, at=origin[2] + 560, note="clk_fab reset with a stalled record")
        script.read(STATUS, mask=NO_FRAMES, note="first access after the clk_fab reset")
        script.ready(dm.READY_ALWAYS)
        script.reset(dm.RESET_FAB, offset_ps=7000, at=origin[3] + 600, note="clk_fab reset in quiet")
        script.read(STATUS, mask=NO_FRAMES, note="first access after the second reset")
        self.finish(origin, 4)

    def extra_checks(self, model):
        lost = [(r.dwell.frame, r.dwell.slot) for r in model.lost_records()]
        if lost != [(2, 0), (2, 2)]:
            return [f"lost records {lost}, intended frame 2 slots 0 and 2"]
        return []


class ResetCfg(ResetBase):
    name = "reset_cfg"
    frame = 1152
    summary = [
        "Reset of clk_cfg alone, in a plan with a long idle gap (frame 1152 cycles).",
        "THRESH is 3,145,728 and LOOP has tolerance 3. Headers sit 5 samples after the plan,",
        "so every detected dwell has a timing violation, and slot 2's header (amplitude {weak})",
        "is detected only with the loaded THRESH (beam 1's power baseline suits it). rst_cfg_n",
        "(200 ns) in frame 1: the first accesses after it read the reset values of THRESH and",
        "LOOP, while frame 2 still uses the loaded configuration. A write of THRESH alone",
        "(5,242,880) in frame 2 also carries LOOP's reset value (tolerance 8): in frame 3",
        "slot 2 is missed and no timing violation is flagged. A LOOP write (tolerance 4) in",
        "frame 3 brings them back.",
    ]

    def build(self):
        script = self.script
        plan = RESET_PLAN[:4] + [PLAN(704, frame_end=True)]
        first = self.load(plan, thresh=LOADED_THRESH, loop=0x00030441)
        self.syncs = origin = self.frame_syncs(first, 7)
        self.load_plan([PLAN(576), PLAN(576, frame_end=True)])
        script.reset(dm.RESET_CFG, offset_ps=4000, at=origin[1] + 700, note="clk_cfg reset")
        script.read(dm.ADDR_THRESH, note="first access after the reset, THRESH")
        script.read(dm.ADDR_LOOP, note="LOOP reset value")
        script.read(dm.ADDR_ID, note="ID")
        script.write(dm.ADDR_THRESH, 0x00500000, at=origin[2] + 660, note="THRESH alone")
        script.write(dm.ADDR_LOOP, 0x00040441, at=origin[3] + 660, note="LOOP tolerance 4")
        script.read(dm.ADDR_LOOP, note="LOOP read-back")
        script.read(dm.ADDR_THRESH, note="THRESH read-back")
        self.finish(origin, 5)
        for frame in range(6):
            for slot in (0, 2, 3):
                amplitude = self.facts["weak"] if slot == 2 else NOMINAL_AMPLITUDE
                detect = not (slot == 2 and frame >= 3)
                self.rules[(0, frame, slot)] = Header(5, "plan", amplitude=amplitude, detect=detect)

    def extra_checks(self, model):
        problems = []
        expect(model, problems, (0, 2, 2), detected=1, timing=1)
        expect(model, problems, (0, 3, 0), detected=1, timing=0)
        expect(model, problems, (0, 3, 2), detected=0)
        expect(model, problems, (0, 4, 0), detected=1, timing=1)
        return problems


class ResetMinimum(ResetBase):
    name = "reset_min"
    summary = [
        "Resets at the minimum length of 200 ns, each at a quiet point and each followed at",
        "once by an access: all three together (the plan state returns to its power-up",
        "value with u_plan_a active, so the plan is written again and swapped in, and one",
        "frame sync is left out meanwhile), clk_smp alone, clk_fab alone, clk_cfg alone,",
        "clk_smp alone again (the plan state must have been reported back to clk_cfg after",
        "its reset), and clk_smp with clk_fab. The assertion offsets after the clk_smp edge",
        "vary from 0 to 11 ns. After every clk_smp reset the sequencer restarts at the next",
        "frame sync, and STATUS bits 4 and 5 read 0.",
        "Then resets in mid-traffic, with headers 10 samples after the plan, so the loop holds",
        "a phase: clk_smp alone in the search of slot 2, clk_cfg alone in the payload of slot 2",
        "of the restart frame, clk_fab alone in the search of slot 2 of the frame after, clk_smp",
        "alone in the payload of slot 3, and clk_smp with clk_fab in the search of slot 0. Each cut dwell",
        "is lost, and its beam statistics keep their values. The records that follow are",
        "compared whole, so the first header energy, payload energy, loop error and deviation",
        "after every reset are checked, with the loop cleared by each clk_smp reset.",
    ]

    def build(self):
        script = self.script
        first = self.load()
        origin = [first] + [first + self.frame * k for k in range(2, 17)]
        self.syncs = origin
        self.load_plan(RESET_IDLE)

        script.reset(dm.RESET_SMP | dm.RESET_FAB | dm.RESET_CFG, at=origin[0] + 560,
                     note="all three resets together")
        script.read(dm.ADDR_THRESH, note="THRESH after the joint reset")
        script.read(STATUS, note="no plan valid and u_plan_a active after the joint reset")
        self.load_plan(RESET_PLAN)
        script.write(CTRL, SWAP, note="plan goes live again")
        self.load_plan(RESET_IDLE)
        script.reset(dm.RESET_SMP, offset_ps=3000, at=origin[1] + 560, note="clk_smp reset")
        script.read(dm.POWER_BASE, note="first access after the clk_smp reset")
        script.reset(dm.RESET_FAB, offset_ps=6250, at=origin[2] + 600, note="clk_fab reset")
        script.read(STATUS, mask=NO_FRAMES, note="first access after the clk_fab reset")
        script.reset(dm.RESET_CFG, offset_ps=9000, at=origin[3] + 600, note="clk_cfg reset")
        script.read(dm.ADDR_LOOP, note="first access after the clk_cfg reset")
        script.reset(dm.RESET_SMP, offset_ps=11000, at=origin[4] + 600, note="clk_smp reset after clk_cfg")
        script.read(dm.TIMING_BASE, note="first access after the second clk_smp reset")
        script.read(STATUS, mask=FULL & ~dm.STATUS_RUNNING, note="plan restored after the second clk_smp reset")
        script.reset(dm.RESET_SMP | dm.RESET_FAB, offset_ps=1500, at=origin[5] + 600,
                     note="clk_smp and clk_fab resets")
        script.read(dm.TIMING_BASE + 1, note="first access after the paired reset")

        # resets in mid-traffic
        script.reset(dm.RESET_SMP, offset_ps=5500, at=origin[7] + 200, cut=True,
                     note="clk_smp reset in the search of slot 2")
        script.read(dm.POWER_BASE + 1, note="power statistic of the cut dwell's beam")
        script.reset(dm.RESET_CFG, offset_ps=10500, at=origin[8] + 260, note="clk_cfg reset in the payload of slot 2")
        script.read(dm.ADDR_THRESH, note="first access after the clk_cfg reset in traffic")
        script.reset(dm.RESET_FAB, offset_ps=2500, at=origin[9] + 200, note="clk_fab reset in the search of slot 2")
        script.read(STATUS, mask=NO_FRAMES, note="first access after the clk_fab reset in traffic")
        script.reset(dm.RESET_SMP, offset_ps=8000, at=origin[10] + 400, cut=True,
                     note="clk_smp reset in the payload of slot 3")
        script.read(dm.POWER_BASE, note="power statistic of the cut dwell's beam")
        script.read(dm.TIMING_BASE, note="timing statistic of the cut dwell's beam")
        script.reset(dm.RESET_SMP | dm.RESET_FAB, offset_ps=500, at=origin[12] + 10, cut=True,
                     note="clk_smp and clk_fab resets in the search of slot 0")
        script.read(dm.TIMING_BASE + 1, note="first access after the paired reset in traffic")
        self.finish(origin, 14)
        for epoch in range(4, 8):
            for frame in range(4):
                for slot in (0, 2, 3):
                    self.rules[(epoch, frame, slot)] = Header(10, "plan")

    def extra_checks(self, model):
        problems = []
        epochs = sorted({d.epoch for d in model.dwells})
        if epochs != list(range(8)):
            problems.append(f"dwells in epochs {epochs}")
        cut = [(d.epoch, d.frame, d.slot) for d in model.cut_dwells]
        if cut != [(4, 1, 2), (5, 2, 3), (6, 1, 0)]:
            problems.append(f"dwells {cut} cut by the resets in traffic")
        for epoch in (5, 6, 7):
            expect(model, problems, (epoch, 0, 2), detected=1, error=10)
        expect(model, problems, (5, 1, 2), detected=1)
        expect(model, problems, (5, 1, 3), detected=1)
        return problems


# Violations of a dwell of each kind, as (illumination, power, timing)
KINDS = {"I": (1, 0, 0), "P": (0, 1, 0), "T": (0, 0, 1), "PT": (0, 1, 1), "none": (0, 0, 0)}
MASK_NAMES = {0: "none", 1: "illumination", 2: "power", 4: "timing", 6: "power and timing",
              7: "all three"}


def kind_classes(kind):
    illumination, power, timing = KINDS[kind]
    return illumination * dm.MASK_ILLUMINATION | power * dm.MASK_POWER | timing * dm.MASK_TIMING


def loop_with(masks):
    return dm.LOOP_RESET | masks << 24


class Masks(Scenario):
    name = "masks"
    # A frame of 1,040 cycles lasts a whole number of clk_cfg cycles at both
    # clk_smp periods (12.5 and 10 ns, 260 and 208 cycles of 50 ns), so that
    # the racing writes of the sweeps keep their clk_cfg phase at either.
    # With 1,024 cycles they did so at 12.5 ns only, and at 10 ns the write
    # drifted by four clk_smp cycles a trial against the record.
    frame = 1040
    summary = [
        "Violation masks of LOOP bits 24 to 26 (metal revision 1). The plan has one monitored",
        "slot of 96 cycles on beam 0 (expected class 2) in a frame of {frame} cycles. The dwell of a",
        "frame is made to violate one kind of check: I (no header, illumination), P (power",
        "baseline written to {high:,}, so the measured class is 1), T (header {offset} samples after",
        "the plan, tolerance 8) or PT (both of the last two). After each record viol_flag is",
        "checked at the port and in STATUS bit 6, and then cleared by CTRL bit 1. LOOP is",
        "written and read back between two records, while g_track is shut.",
        "Matrix: masks at their reset value (no LOOP write yet) with I, P, T and PT, then",
        "illumination masked, power masked, timing masked, power and timing masked, and all",
        "three masked, each with every kind. Before all three are masked the flag is left",
        "set, and the LOOP write must not clear it. LOOP written with every bit set reads",
        "{loop_all} and masks an I dwell.",
        "Resets: rst_cfg_n alone with illumination masked (LOOP reads its reset value, clk_smp",
        "keeps the mask until a THRESH write carries LOOP's reset value); rst_smp_n alone",
        "after power was masked (the mask is restored); rst_smp_n during a LOOP write, three",
        "times: 400 ns from the cycle of the write, so the write is raised inside the reset,",
        "then 200 ns starting {second} ns and {third} ns after that cycle, so that the reset meets",
        "the load on its way into clk_smp and its acknowledge on the way back. Each is followed",
        "by a dwell that the new masks cover and one that they do not.",
        "Load race: {trials} trials of a T dwell while LOOP is written with timing masked. The",
        "frame syncs come one cycle early, so the record moves one clk_smp cycle earlier per",
        "trial against the write, which keeps its clk_cfg phase. In the first trials the record",
        "comes after the load and the flag must stay clear, in the last ones it comes before and",
        "the flag must be set, with one change between. Clear race: power masked, {trials} trials",
        "of a PT dwell against a CTRL write of bit 1 in the same way. The flag must be set in the",
        "first trials, where the record comes no earlier than the clear, and in the later ones",
        "high for 1, 2, 3, ... cycles before the clear, so the record in the cycle of the clear",
        "must leave it set. In each trial STATUS bit 6 is read and compared with the port.",
    ]

    trials = 20
    offset = 12
    # Cycles from the frame sync to the racing write in the first trial
    load_race = 341
    clear_race = 341

    def build(self):
        script = self.script
        energy = header_energy()
        self.high = 16 * energy
        loop_all = self.level.loop_mask
        self.facts.update(frame=self.frame, high=self.high, offset=self.offset, trials=self.trials,
                          second=100, third=250, loop_all=f"0x{loop_all >> 16:04X}_{loop_all & 0xFFFF:04X}")
        self.new_beam(0, offset=4)
        plan = [PLAN(128), PLAN(128), PLAN(96, True, 2, 0), PLAN(self.frame - 352, frame_end=True)]
        idle = [PLAN(self.frame // 2), PLAN(self.frame // 2, frame_end=True)]

        # identity, reset value, plan
        script.read(dm.ADDR_ID, note="ID of metal revision 1")
        script.read(dm.ADDR_LOOP, note="LOOP reset value, masks clear")
        self.load_beam(0)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="plan goes live at once")
        first = script.bound + 50

        # Frame kinds, and the syncs with the two sweeps one cycle early a
        # frame. The gap after a frame holds the change for the next group.
        kinds = (["I", "P", "T", "PT"]                  # masks at reset, frames 0 to 3
                 + ["I", "P", "T"]                      # illumination, 4 to 6
                 + ["I", "P", "T", "PT"]                # power, 7 to 10
                 + ["I", "P", "T", "PT"]                # timing, 11 to 14
                 + ["PT", "I"]                          # power and timing, 15 and 16
                 + ["I", "P", "T"]                      # all three, 17 to 19
                 + ["I"]                                # every bit of LOOP, 20
                 + ["I", "I", "I"]                      # clk_cfg reset, 21 to 23
                 + ["P", "P", "I"]                      # clk_smp reset, 24 to 26
                 + ["T", "P", "I", "T", "PT", "I"])     # clk_smp reset in a load, 27 to 32
        self.load_sweep = len(kinds)
        kinds += ["T"] * self.trials + ["none"]
        self.clear_sweep = len(kinds)
        kinds += ["PT"] * self.trials + ["none", "none"]
        self.kinds = kinds
        shifts = {}
        for sweep in (self.load_sweep, self.clear_sweep):
            shifts.update({index: -1 for index in range(sweep + 1, sweep + self.trials)})
        self.syncs = origin = self.frame_syncs(first, len(kinds) + 1, shifts)
        self.load_plan(idle)

        self.epochs = [0]
        self.intended = []
        self.flag_state = 0
        self.masks = 0
        self.power_high = False
        for index, kind in enumerate(kinds):
            power_high = "P" in kind
            if power_high != self.power_high:
                previous = origin[index - 1]
                script.write(dm.POWER_BASE, self.high if power_high else self.beams[0].baseline,
                             at=max(previous + 900, script.bound),
                             note=f"power baseline {'high' if power_high else 'nominal'}")
                self.power_high = power_high

            if self.load_sweep <= index < self.load_sweep + self.trials:
                self.load_trial(index)
                continue
            if self.clear_sweep <= index < self.clear_sweep + self.trials:
                self.clear_trial(index)
                self.watch_rise(index)
                continue
            self.matrix_frame(index)
            self.watch_rise(index)

        # end in idle
        last = len(kinds) - 1
        script.write(CTRL, SWAP, at=origin[last] + 600, note="swap to the idle plan")
        script.drain(400, at=origin[last + 1] + 100)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[last + 1] + 300

    # -------------------------------------------------------------------------
    # Frames
    # -------------------------------------------------------------------------

    def key(self, index):
        epoch = len(self.epochs) - 1
        return (epoch, index - self.epochs[-1], 2)

    def set_rule(self, index):
        kind = self.kinds[index]
        if kind == "I":
            self.rules[self.key(index)] = absent()
        else:
            shift = self.offset if "T" in kind else 0
            self.rules[self.key(index)] = Header(shift, "plan")

    def after_record(self, index):
        kind = self.kinds[index]
        if kind_classes(kind) & ~self.masks:
            self.flag_state = 1

    def check_flag(self, at, note):
        script = self.script
        script.flag(at=at, note=f"{note}: viol_flag")
        self.intended.append((len(script.ops) - 1, self.flag_state))
        script.read(STATUS, note=f"{note}: STATUS")
        self.intended.append((len(script.ops) - 1, self.flag_state))

    def clear(self, at=None, note="clear viol_flag"):
        self.script.write(CTRL, dm.CTRL_CLEAR_VIOL, at=at, note=note)
        self.flag_state = 0

    def write_masks(self, masks, at=None, note=None, value=None):
        script = self.script
        value = loop_with(masks) if value is None else value
        script.write(dm.ADDR_LOOP, value, at=at, note=note or f"LOOP with {MASK_NAMES[masks]} masked")
        script.read(dm.ADDR_LOOP, note="LOOP read-back")
        self.masks = masks

    def matrix_frame(self, index):
        script = self.script
        origin = self.syncs
        base = origin[index]
        kind = self.kinds[index]
        if index == 17:
            self.clear(at=base + 20, note="clear viol_flag before the dwell")
        self.set_rule(index)
        self.after_record(index)
        label = f"frame {index} ({kind}, masks {self.masks})"
        self.check_flag(base + 500, label)

        # what the gap after the record holds
        gap = base + 730
        if index == 16:
            # all three masked while the flag is set, which must keep it
            self.write_masks(7, at=gap, note="LOOP with all three masked while viol_flag is set")
            self.check_flag(base + 890, "flag kept by the masks")
            return
        if kind != "none" and index != 17:
            self.clear(at=base + 620)

        writes = {3: 1, 6: 2, 10: 4, 14: 6, 20: 1, 23: 2, 32: 0}
        if index in writes:
            self.write_masks(writes[index], at=gap)
        elif index == 19:
            self.write_masks(7, at=gap, note="LOOP with every bit set", value=FULL)
        elif index == 21:
            script.reset(dm.RESET_CFG, offset_ps=5000, at=gap, note="clk_cfg reset with illumination masked")
            script.read(dm.ADDR_LOOP, note="LOOP reset value after the clk_cfg reset")
        elif index == 22:
            script.write(dm.ADDR_THRESH, dm.THRESH_RESET, at=gap, note="THRESH alone carries LOOP's reset value")
            script.read(dm.ADDR_LOOP, note="LOOP still at its reset value")
            self.masks = 0
        elif index == 24:
            script.reset(dm.RESET_SMP, offset_ps=2500, at=gap, note="clk_smp reset with power masked")
            self.flag_state = 0
            script.read(dm.ADDR_LOOP, note="LOOP kept in clk_cfg")
            script.read(STATUS, mask=FULL & ~dm.STATUS_RUNNING, at=gap + 150,
                        note="flag clear and plan kept after the clk_smp reset")
            self.epochs.append(index + 1)
        elif index in (26, 28, 30):
            masks, length, delay = {26: (4, 400, 0), 28: (1, 200, 100), 30: (6, 200, 250)}[index]
            script.reset(dm.RESET_SMP | dm.RESET_BACKGROUND, length_ns=length, offset_ps=delay * 1000, at=gap,
                         note=f"clk_smp reset of {length} ns, {delay} ns into the next LOOP write")
            self.flag_state = 0
            self.write_masks(masks, at=gap, note=f"LOOP with {MASK_NAMES[masks]} masked, met by the reset")
            self.epochs.append(index + 1)
        elif index == self.load_sweep + self.trials:
            self.write_masks(2, at=gap)

    def watch_rise(self, index):
        # A frame that clears viol_flag after its record leaves it low until
        # the next frame's record, whose rise is watched where it sets the flag.
        following = index + 1
        cleared = self.kinds[index] != "none" and index not in (16, 17)
        if not cleared or following >= len(self.kinds) or self.load_sweep <= following < self.clear_sweep:
            return
        if kind_classes(self.kinds[following]) & ~self.masks:
            self.script.rise(note=f"frame {following}: viol_flag rises after its record")

    # -------------------------------------------------------------------------
    # Sweeps
    # -------------------------------------------------------------------------

    def grid(self, sweep, index):
        return self.syncs[sweep] + (index - sweep) * self.frame

    def load_trial(self, index):
        script = self.script
        sweep = self.load_sweep
        trial = index - sweep
        base = self.grid(sweep, index)
        self.set_rule(index)
        script.watch(300, at=base + 200, note=f"load trial {trial}: watch viol_flag")
        script.write(dm.ADDR_LOOP, loop_with(4), at=base + self.load_race, race=True,
                     note=f"load trial {trial}: timing masked against the record")
        script.agree(at=base + 520, note=f"load trial {trial}: STATUS bit 6 and the port agree")
        script.write(dm.ADDR_LOOP, loop_with(0), at=base + 730, note=f"load trial {trial}: masks cleared")
        self.clear(at=base + 860, note=f"load trial {trial}: clear viol_flag")
        if trial == self.trials - 1:
            script.sweep(0, False, note="load race: clear while the record follows the load, then set")
            self.masks = 0

    def clear_trial(self, index):
        script = self.script
        sweep = self.clear_sweep
        trial = index - sweep
        base = self.grid(sweep, index)
        self.set_rule(index)
        script.watch(300, at=base + 200, note=f"clear trial {trial}: watch viol_flag")
        self.clear(at=base + self.clear_race, note=f"clear trial {trial}: clear against the record")
        self.script.ops[-1].race = True
        script.agree(at=base + 520, note=f"clear trial {trial}: STATUS bit 6 and the port agree")
        self.clear(at=base + 640, note=f"clear trial {trial}: clear viol_flag")
        if trial == self.trials - 1:
            script.sweep(1, True, note="clear race: set while the record meets the clear, then pulses")

    # -------------------------------------------------------------------------
    # Intent
    # -------------------------------------------------------------------------

    def extra_checks(self, model):
        problems = []
        for index, intended in self.intended:
            result = model.op_results[index]
            op = self.script.ops[index]
            value = (result.value or 0) >> 6 & 1 if op.opcode == dm.OP_READ else result.value
            if value != intended:
                problems.append(f"'{op.note}' gives viol_flag {value}, intended {intended}")
        epoch, start = 0, 0
        for index, kind in enumerate(self.kinds):
            if epoch + 1 < len(self.epochs) and index >= self.epochs[epoch + 1]:
                epoch += 1
                start = self.epochs[epoch]
            illumination, power, timing = KINDS[kind]
            expect(model, problems, (epoch, index - start, 2), illumination=illumination, power=power,
                   timing=timing)
        return problems


# =============================================================================
# A 512-slot plan over an earlier plan in PLAN_HIGH
# =============================================================================


class StaleHigh(Scenario):
    name = "stale_high"
    summary = [
        "A host's 512-slot plan whose slot 511 has its frame_end bit clear, after PLAN_HIGH",
        "(0x800-0x9FF) was written with slots 512 to 1023 of an earlier plan. The 512-slot",
        "levels ignore those writes. On the 1,024-slot derivative they fill the high macros of",
        "u_plan_b, and with LOOP bit 27 clear slot 511 still ends the frame, so both levels",
        "give the same records, which the comparison of the levels holds.",
        "Earlier plan: a monitored slot of {dwell} cycles every eighth slot on beams 0 to 3,",
        "fillers of {filler} cycles, frame_end on slot 1023. Plan P: slot 0 of 128 cycles,",
        "monitored slots of {dwell} cycles at 5, 300, 510 and 511, fillers of {filler} elsewhere",
        "and no frame_end bit, {frame} cycles a frame. P goes live at once in u_plan_b and runs",
        "{frames} frames from its first frame sync, then a swap brings in a two-slot idle plan.",
        "Samples are random only around the monitored slots.",
    ]
    filler = 16
    dwell = 96
    frames = 4
    monitored = {5: 0, 300: 1, 510: 2, 511: 3}

    def build(self):
        script = self.script
        plan = [PLAN(128)] + [PLAN(self.dwell, True, 2, self.monitored[slot]) if slot in self.monitored
                              else PLAN(self.filler) for slot in range(1, dm.SLOT_COUNT)]
        earlier = [PLAN(self.dwell if slot % 8 == 0 else self.filler, slot % 8 == 0, 2 * (slot % 8 == 0),
                        slot // 8 % 4, frame_end=slot == 2 * dm.SLOT_COUNT - 1)
                   for slot in range(dm.SLOT_COUNT, 2 * dm.SLOT_COUNT)]
        self.frame = sum(word & 0xFFFF for word in plan)
        idle = [PLAN(self.frame // 2), PLAN(self.frame - self.frame // 2, frame_end=True)]
        self.facts.update(dwell=self.dwell, filler=self.filler, frame=f"{self.frame:,}", frames=self.frames)

        script.read(dm.ADDR_ID, note="ID")
        script.read(dm.ADDR_LOOP, note="LOOP with the plan-depth bit clear")
        for beam in range(4):
            self.new_beam(beam, offset=2 * beam - 3)
            self.load_beam(beam)

        # PLAN_HIGH is answered in clk_cfg on the 512-slot levels and in
        # clk_smp on the derivative. Both take the derivative's time, so that
        # both get the same frame syncs.
        start = None
        for index, word in enumerate(earlier):
            cycle = script.write(dm.PLAN_HIGH_BASE + index, word, note=f"earlier plan slot {dm.SLOT_COUNT + index}")
            start = cycle if start is None else start
        script.bound = max(script.bound, start + len(earlier) * SLOW.smp_done)
        self.load_plan(plan)
        script.read(dm.PLAN_BASE + dm.SLOT_COUNT - 1, note="slot 511 read back with frame_end clear")
        script.write(CTRL, SWAP, note="plan P goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, self.frames + 2)

        # idle plan after the last frame of P
        self.load_plan(idle, at=origin[1] + 200)
        script.write(CTRL, SWAP, at=origin[self.frames - 1] + 200, note="swap to the idle plan")
        script.drain(400, at=origin[self.frames] + 3000)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[self.frames + 1] + 300

    def beats(self):
        # Random samples only around the monitored slots, zeros with tvalid
        # high elsewhere
        beats = super().beats()
        keep = [False] * self.cycles
        starts = [128 + (self.dwell - self.filler) * sum(1 for other in self.monitored if other < slot)
                  + self.filler * (slot - 1) for slot in self.monitored]
        for origin in self.syncs[:self.frames]:
            for start in starts:
                for cycle in range(origin + start - 64, min(origin + start + self.dwell + 64, self.cycles)):
                    keep[cycle] = True
        for cycle in range(self.cycles):
            if not keep[cycle]:
                beats.data[cycle] = 0
        return beats

    def extra_checks(self, model):
        problems = []
        for frame in range(self.frames):
            slots = sorted(d.slot for d in model.dwells if d.frame == frame and not d.lost)
            if slots != sorted(self.monitored):
                problems.append(f"frame {frame} gives slots {slots}")
        return problems


# =============================================================================
# Cases of release 1.7's rules
# =============================================================================


def record_frames(model):
    return [(d.frame, d.slot) for d in model.dwells if d.result is not None]


class LatePayload(Scenario):
    name = "late_payload"
    frame = 1000
    summary = [
        "A dwell whose payload ends after the next dwell's search result. Plan A: slot 0",
        "unmonitored (300 cycles), slot 1 beam 17 (offset +100 samples, 200 cycles), slot 2",
        "beam 90 (offset -100 samples, 300 cycles), slot 3 unmonitored (200 cycles, frame_end),",
        "LOOP at its reset value. Slot 1's header comes 6 samples after its prediction, so its",
        "payload ends 62 samples after slot 2's last correlation sample. Frames 0 to 2 run",
        "plan A with frame syncs on time. Plan B has beams 18 (+29 samples) and 91 (-18) in",
        "slots 1 and 2 and runs from frame 3, with the syncs of frames 4 to 6 each 16 cycles",
        "before the predicted frame start. Slot 1 was fetched before each of these syncs and",
        "keeps its start, slot 2 moves 16 cycles earlier, and slot 1's payload again ends",
        "after slot 2's search. Slot 2's header is at its prediction. Both records of every",
        "frame must come in dwell order, slot 1's with its whole payload energy.",
    ]

    def build(self):
        script = self.script
        for beam, offset in ((17, 100), (90, -100), (18, 29), (91, -18)):
            self.new_beam(beam, offset=offset)
            self.load_beam(beam)
        plan_a = [PLAN(300), PLAN(200, True, 2, 17), PLAN(300, True, 2, 90), PLAN(200, frame_end=True)]
        plan_b = [PLAN(300), PLAN(200, True, 2, 18), PLAN(300, True, 2, 91), PLAN(200, frame_end=True)]
        idle = [PLAN(500), PLAN(500, frame_end=True)]
        self.load_plan(plan_a)
        script.write(CTRL, SWAP, note="plan A goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 9, {4: -16, 5: -16, 6: -16})
        self.trials_from = origin[4]
        self.load_plan(plan_b)

        # The swaps come after slot 3's take, clear of the wrap.
        script.write(CTRL, SWAP, at=origin[2] + 420, note="swap to plan B")
        self.load_plan(idle, at=origin[3] + 420)
        script.write(CTRL, SWAP, at=origin[6] + 420, note="swap to the idle plan")
        script.drain(400, at=origin[8] + 100)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[8] + 300

        for frame in range(7):
            self.rules[(0, frame, 1)] = Header(6)
            self.rules[(0, frame, 2)] = Header(0)

    # Least samples from slot 2's last correlation sample to slot 1's
    # payload end, in the frames of plan A and in those with early syncs
    overlap = {0: 50, 1: 50, 2: 50, 4: -40, 5: -40, 6: -40}

    def extra_checks(self, model):
        problems = []
        if record_frames(model) != [(frame, slot) for frame in range(7) for slot in (1, 2)]:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            if dwell.result is None or not dwell.detected:
                problems.append(f"frame {dwell.frame} slot {dwell.slot} not detected")
                continue
            if dwell.slot != 1:
                continue
            following = model.dwells[dwell.index + 1]
            search_last = following.prediction_bench + 2 * LENGTH + 63
            if dwell.frame in self.overlap and dwell.payload_end_bench - search_last < self.overlap[dwell.frame]:
                problems.append(f"frame {dwell.frame}: slot 1's payload ends too early")
        return problems


class SyncCredit(Scenario):
    name = "sync_credit"
    summary = [
        "Frame syncs on time are credited to the frame that starts at them. Plan one has a",
        "single monitored slot (beam 33, class 2, 300 cycles, frame_end) with a frame sync",
        "every 300 cycles at the predicted frame start, so each sync comes after the next",
        "frame's slot 0 has been fetched. Frame 0's slot is skipped by the start rule, and",
        "frames 1 to 5 give records with frame counts 1 to 5. Plan two (slot 0 monitored, 90",
        "cycles, slot 1 monitored, 1,500 cycles, frame_end, both beam 33) then runs frames 6",
        "to 9 with syncs on time. Its slot 1 is taken 6 cycles before its frame starts, so",
        "the next frame's slot 0 is fetched before the sync. Both dwells of a frame must carry",
        "that frame's count. Headers are at the prediction.",
    ]

    def build(self):
        script = self.script
        self.new_beam(33, offset=0)
        self.load_beam(33)
        plan_one = [PLAN(300, True, 2, 33, frame_end=True)]
        plan_two = [PLAN(90, True, 2, 33), PLAN(1500, True, 2, 33, frame_end=True)]
        idle = [PLAN(400), PLAN(400, frame_end=True)]
        self.load_plan(plan_one)
        script.write(CTRL, SWAP, note="plan one goes live at once")
        first = script.bound + 50
        self.syncs = origin = [first + 300 * k for k in range(7)] + [first + 1800 + 1590 * k for k in range(1, 5)]
        self.load_plan(plan_two)

        # Plan one fetches slot 0 of the frame after next 205 cycles into a
        # frame, plan two the next frame's 5 cycles before its start.
        script.write(CTRL, SWAP, at=origin[4] + 60, note="swap to plan two")
        script.read(STATUS, at=origin[7] + 300, note="plan two running, frame count 7")
        self.load_plan(idle)
        script.write(CTRL, SWAP, at=origin[8] + 100, note="swap to the idle plan")
        script.drain(400, at=origin[10] + 400)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[10] + 600

        for frame in range(1, 10):
            for slot in (0, 1):
                self.rules[(0, frame, slot)] = Header(0)

    def extra_checks(self, model):
        intended = [(frame, 0) for frame in range(1, 6)] + [(frame, slot) for frame in range(6, 10) for slot in (0, 1)]
        if record_frames(model) != intended:
            return [f"records {record_frames(model)}"]
        return []


# Header error e of the dwells of plan two, per frame: slots of 21 to 25
# cycles, then the pair at the minimum spacing (24 and 21 cycles). Across the
# frames each slot of 21 to 24 cycles has n* in all four lanes.
SPAN_ERRORS = [
    (64, 61, 62, 63, -64, 64, -64),
    (61, 62, -1, 64, 0, -64, 64),
    (-30, 63, 0, -63, 64, 61, 0),
    (63, -64, 57, 58, 33, 0, 62),
]
SPAN_LENGTHS = (21, 22, 23, 24, 25)
SPAN_PAIR = (24, 21)


class ShortPayload(Scenario):
    name = "short_payload"
    summary = [
        "Short payloads. One plan of {frame} cycles holds monitored slots of class 2 between",
        "unmonitored slots of 400 cycles, every beam with offset 0: slot 1 of 30 cycles with",
        "its header at the prediction, slot 3 of 45 cycles with its header 20 samples early,",
        "slot 5 of 60 cycles with its header 50 samples early, and slots 7 and 8 of 68 and 300",
        "cycles back to back. Slot 7 has no header and tvalid low over its search, so every",
        "position has M = 0, n* is the first position (H* 64 samples before P) and its payload",
        "ends where slot 8's search begins. Slot 8's header is at the prediction. Slot 1's",
        "payload ends before its last correlation sample. Every dwell must give",
        "one record with the payload from n* + 1 to H* + 4 len - 1. Two frames.",
        "",
        "Payload spans of 4 to 20 samples follow on plan two ({span_frame} cycles, four frames)",
        "after an idle plan, with LOOP at kp_shift and ki_shift 15, miss_limit 1 and tolerance",
        "255. Slot 1 (100 cycles) has no header, so its miss re-bases the loop and P = 4 S in",
        "every frame. Slots 3, 5, 7, 9 and 11 are of 21, 22, 23, 24 and 25 cycles, each between",
        "unmonitored slots of 300 cycles, and slots 13 (24 cycles) and 15 (21 cycles) follow",
        "each other at the minimum spacing of 68 cycles, with slot 14 (44 cycles) unmonitored",
        "between them. Every beam has offset 0. The headers lie at e from -64 to +64,",
        "so n* falls in every lane for each slot of 21 to 24 cycles and the payload ends 1 to 4",
        "beats after the peak's beat. Where e is large the record is due 16 cycles after the",
        "last payload beat, later than 17 after the last correlation beat. The errors e of",
        "slots 3 to 15 are {errors0} in the first frame, {errors1} in the",
        "second, {errors2} in the third and {errors3} in the fourth.",
    ]

    def build(self):
        script = self.script
        for beam in range(40, 53):
            self.new_beam(beam, offset=0)
            self.load_beam(beam)
        plan = [PLAN(400), PLAN(30, True, 2, 40), PLAN(400), PLAN(45, True, 2, 41), PLAN(400),
                PLAN(60, True, 2, 42), PLAN(400), PLAN(68, True, 2, 43), PLAN(300, True, 2, 44),
                PLAN(400, frame_end=True)]
        self.frame = frame_length(plan)
        idle = [PLAN(500), PLAN(500, frame_end=True)]
        idle_frame = frame_length(idle)
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="short payload plan goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 3)
        self.load_plan(idle)
        script.write(CTRL, SWAP, at=origin[1] + 1000, note="swap to the idle plan")

        # Plan two: a re-basing miss, the five short slots and the pair
        span_plan = [PLAN(300), PLAN(100, True, 2, 45)]
        for beam, length in enumerate(SPAN_LENGTHS, 46):
            span_plan += [PLAN(300), PLAN(length, True, 2, beam)]
        first, second = SPAN_PAIR
        span_plan += [PLAN(300), PLAN(first, True, 2, 51), PLAN(minimum_slot() - first),
                      PLAN(second, True, 2, 52), PLAN(300, frame_end=True)]
        span_frame = frame_length(span_plan)
        span_slots = (3, 5, 7, 9, 11, 13, 15)
        self.facts.update(frame=f"{self.frame:,}", span_frame=f"{span_frame:,}")
        for count, errors in enumerate(SPAN_ERRORS):
            self.facts[f"errors{count}"] = " ".join(f"{error:+d}" for error in errors)
        script.write(dm.ADDR_LOOP, 0x00FF01FF, at=origin[2] + 100,
                     note="loop shifts 15, miss_limit 1, tolerance 255")
        self.load_plan(span_plan)
        idle_origin = origin[2]
        while idle_origin + 420 < script.bound:
            idle_origin += idle_frame
        # The idle frame's last slot is taken 596 cycles before the frame
        # ends, so the swap waits for the wrap after.
        script.write(CTRL, SWAP, at=idle_origin + 420, note="swap to plan two")
        two = [idle_origin + 2 * idle_frame + span_frame * k for k in range(5)]
        self.load_plan(idle, at=two[1] + 100)
        script.write(CTRL, SWAP, at=two[3] + 200, note="swap to the idle plan")
        script.drain(400, at=two[4] + 600)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = two[4] + 800

        for frame in range(2):
            self.rules.update({
                (0, frame, 1): Header(0), (0, frame, 3): Header(-20), (0, frame, 5): Header(-50),
                (0, frame, 7): Header(present=False, detect=False, gaps=[(-72, 276)]), (0, frame, 8): Header(0),
            })
        self.span_frames = {}
        for count, errors in enumerate(SPAN_ERRORS):
            frame = 2 + (two[0] - origin[2]) // idle_frame + count
            self.span_frames[frame] = errors
            self.rules[(0, frame, 1)] = Header(present=False, detect=False)
            for slot, error in zip(span_slots, errors):
                self.rules[(0, frame, slot)] = Header(error)
        self.span_slots = span_slots

    def extra_checks(self, model):
        problems = []
        intended = [(frame, slot) for frame in range(2) for slot in (1, 3, 5, 7, 8)]
        intended += [(frame, slot) for frame in sorted(self.span_frames) for slot in (1,) + self.span_slots]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        lanes = {}
        late = set()
        for dwell in model.dwells:
            if dwell.frame < 2 and dwell.slot == 7 and dwell.peak_bench != dwell.prediction_bench + 2 * LENGTH - 65:
                problems.append(f"frame {dwell.frame} slot 7: n* is not the first position")
            if dwell.frame < 2 and dwell.slot == 7 and dwell.magnitude != 0:
                problems.append(f"frame {dwell.frame} slot 7: M {dwell.magnitude}")
            if dwell.frame not in self.span_frames or dwell.slot not in self.span_slots:
                continue
            span = 4 * dwell.length - 2 * LENGTH
            if dwell.prediction_bench != 4 * dwell.start:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: P is not 4 S")
            if dwell.payload_end_bench // 4 - dwell.peak_bench // 4 != span // 4:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: payload end not {span // 4} beats after n*")
            lanes.setdefault(dwell.length, set()).add(dwell.peak_bench % 4)
            payload_due = dwell.payload_end_bench // 4 + dm.BLOCK.record + dm.BLOCK.short_span
            search_due = (dwell.prediction_bench + 2 * LENGTH + 63) // 4 + dm.BLOCK.result
            if span < dm.SHORT_SPAN and payload_due > search_due:
                late.add(dwell.length)
        for length in SPAN_LENGTHS[:-1]:
            if lanes.get(length) != {0, 1, 2, 3}:
                problems.append(f"slots of {length} cycles have n* in lanes {sorted(lanes.get(length, ()))} only")
        if late != {22, 23, 24}:
            problems.append(f"records due on the payload for slots of {sorted(late)} cycles only")
        return problems


EARLY_STEPS = (2, 4, 8, 16)


class EarlySync(Scenario):
    name = "early_sync"
    frame = 868
    summary = [
        "Minimum dwell spacing with early frame syncs. Plan: slot 0 unmonitored (100 cycles),",
        "slot 1 beam 50 (68 cycles), slot 2 beam 51 (300 cycles), slot 3 unmonitored (400",
        "cycles, frame_end), both beams with offset 0, LOOP with kp_shift and ki_shift 15 and",
        "tolerance 40. An idle plan runs frame 0 and the plan runs from frame 1. The syncs of",
        "frames 2 and 3 come 2 cycles before the predicted frame start, those of frames 4 and",
        "5 4 cycles, 6 and 7 8 cycles, and 8 and 9 16 cycles before it. Slot 1 is fetched",
        "before each sync and keeps its start, so slot 2 follows it by 68 cycles less the",
        "shift and its window opens up to 16 cycles before its prediction. Headers are at the",
        "prediction. Both records of every frame must be written, and DROPS stays 0.",
    ]

    def build(self):
        script = self.script
        for beam in (50, 51):
            self.new_beam(beam, offset=0)
            self.load_beam(beam)
        plan = [PLAN(100), PLAN(68, True, 2, 50), PLAN(300, True, 2, 51), PLAN(400, frame_end=True)]
        idle = [PLAN(434), PLAN(434, frame_end=True)]
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, tolerance 40")
        self.load_plan(idle)
        script.write(CTRL, SWAP, note="idle plan goes live at once")
        self.load_plan(plan)
        shifts = {2 * step + 2 + k: -early for step, early in enumerate(EARLY_STEPS) for k in (0, 1)}
        self.syncs = origin = self.frame_syncs(script.bound + 50, 12, shifts)
        self.trials_from = origin[1]

        # The idle plan's wrap is 339 cycles into frame 0.
        script.write(CTRL, SWAP, at=origin[0] + 30, note="swap to the plan")
        self.load_plan(idle, at=origin[1] + 500)
        script.write(CTRL, SWAP, at=origin[9] + 200, note="swap to the idle plan")
        script.drain(400, at=origin[11] + 100)
        script.drops(note="no window given up")
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[11] + 300

        for frame in range(1, 10):
            self.rules[(0, frame, 1)] = Header(0)
            self.rules[(0, frame, 2)] = Header(0)

    def extra_checks(self, model):
        problems = []
        intended = [(frame, slot) for frame in range(1, 10) for slot in (1, 2)]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        late = [d.late for d in model.dwells if d.slot == 2]
        if max(late) < 10 or not any(d.gap < dm.MIN_GAP_SAMPLES for d in model.dwells if d.gap is not None):
            problems.append(f"slot 2 windows late by {late}")
        return problems


class ShortHeader(Scenario):
    name = "short_header"
    summary = [
        "Header energy of short slots found late. Plan of {frame} cycles: slot 0 unmonitored",
        "(300 cycles), slot 1 beam 23 (16 cycles), slot 2 unmonitored (500 cycles), slot 3",
        "beam 24 (17 cycles), slot 4 unmonitored (500 cycles, frame_end), both beams with",
        "offset 0 and class 2, LOOP with kp_shift and ki_shift 15, so the loop holds, and",
        "tolerance 255. Every sample carries noise of up to 30 in I and Q, and the headers",
        "(amplitude 90, noise added) come 64 samples after the prediction in frame 0, 57",
        "(slot 1) and 61 (slot 3) in frame 1. The header lies past the payload end, and word 2",
        "must be the exact sum over H* to n*.",
    ]
    noise = 30

    def build(self):
        script = self.script
        for beam in (23, 24):
            self.new_beam(beam, offset=0)
            self.load_beam(beam)
        plan = [PLAN(300), PLAN(16, True, 2, 23), PLAN(500), PLAN(17, True, 2, 24), PLAN(500, frame_end=True)]
        self.frame = frame_length(plan)
        self.facts.update(frame=f"{self.frame:,}")
        idle = [PLAN(500), PLAN(500, frame_end=True)]
        script.write(dm.ADDR_LOOP, 0x00FF04FF, note="loop shifts 15, tolerance 255")
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="short header plan goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 3)
        self.load_plan(idle)
        script.write(CTRL, SWAP, at=origin[1] + 400, note="swap to the idle plan")
        script.drain(400, at=origin[2] + 400)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[2] + 600

        self.rules.update({(0, 0, 1): Header(64, amplitude=90), (0, 0, 3): Header(64, amplitude=90),
                           (0, 1, 1): Header(57, amplitude=90), (0, 1, 3): Header(61, amplitude=90)})

    def noisy(self):
        return dm.sample_to_lane(self.rng.randint(-self.noise, self.noise), self.rng.randint(-self.noise, self.noise))

    def beats(self):
        beats = super().beats()
        for cycle in range(self.cycles):
            beats.data[cycle] = sum(self.noisy() << (16 * lane) for lane in range(4))
        return beats

    def hook(self, beats):
        place = super().hook(beats)

        def place_noisy(model, dwell):
            place(model, dwell)
            rule, start = self.placed[dwell.index]
            if start is None:
                return
            for sample in range(start - 1, start + 2 * LENGTH):
                real, imag = beats.sample(sample)
                extra = dm.lane_to_sample(self.noisy())
                beats.set_sample(sample, max(-127, min(127, real + extra[0])), max(-127, min(127, imag + extra[1])))
        return place_noisy

    def extra_checks(self, model):
        problems = []
        intended = [(frame, slot) for frame in range(2) for slot in (1, 3)]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            if dwell.header_energy == 0 or dwell.payload_end_bench >= dwell.peak_bench:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: header not past the payload end")
        return problems


class ShortSpan(ShortHeader):
    name = "short_span"
    summary = [
        "Payload spans under 20 samples. Plan of {frame} cycles: slots 1, 3, 5 and 7 of 21, 22,",
        "23 and 24 cycles (beams 60 to 63, offset 0, class 2) between unmonitored slots of 400",
        "cycles, slot 8 frame_end, LOOP with kp_shift and ki_shift 15, so the loop holds, and",
        "tolerance 255. The spans 4 len - 2L are 4 to 16 samples, so every payload end is",
        "taken from the lane totals, in the cycle of the peak for the 21-cycle slot. Every",
        "sample carries noise of up to 30 in I and Q, so each payload energy depends on its",
        "exact end. Headers (amplitude 90, noise added) are at the prediction and 1, 2 and 3",
        "samples after it in turn, so the ends fall in every lane. Three frames, so that each",
        "slot length meets each of the meter's three payload slots.",
    ]
    lengths = (21, 22, 23, 24)
    frames = 3

    def build(self):
        script = self.script
        beams = range(60, 60 + len(self.lengths))
        for beam in beams:
            self.new_beam(beam, offset=0)
            self.load_beam(beam)
        plan = [PLAN(300)]
        for length, beam in zip(self.lengths, beams):
            plan += [PLAN(length, True, 2, beam), PLAN(400)]
        plan[-1] = PLAN(400, frame_end=True)
        self.frame = frame_length(plan)
        self.facts.update(frame=f"{self.frame:,}")
        idle = [PLAN(500), PLAN(500, frame_end=True)]
        script.write(dm.ADDR_LOOP, 0x00FF04FF, note="loop shifts 15, tolerance 255")
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="short span plan goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, self.frames + 1)
        self.load_plan(idle)
        script.write(CTRL, SWAP, at=origin[self.frames - 1] + 400, note="swap to the idle plan")
        script.drain(400, at=origin[self.frames] + 400)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[self.frames] + 600

        for frame in range(self.frames):
            for index in range(len(self.lengths)):
                offset = (frame + index) % 4
                self.rules[(0, frame, 2 * index + 1)] = Header(offset, amplitude=90)

    def extra_checks(self, model):
        problems = []
        slots = [2 * index + 1 for index in range(len(self.lengths))]
        intended = [(frame, slot) for frame in range(self.frames) for slot in slots]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            span = 4 * dwell.length - 2 * LENGTH
            if not 0 < span < dm.SHORT_SPAN:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: span {span}")
            if dwell.payload_energy == 0:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: no payload energy")
        return problems


class HeldEnd(Scenario):
    name = "held_end"
    summary = [
        "A dwell predicted while g_fe is held for a later end. Plan of {frame} cycles: slot 0",
        "unmonitored (300 cycles), slot 1 beam 70 (offset +100 samples, 200 cycles), slot 2",
        "beam 71 (offset -100 samples, 30 cycles), slot 3 unmonitored (400 cycles), slot 4",
        "beam 72 (+100, 200 cycles), slot 5 beam 73 (-100, 16 cycles), slot 6 unmonitored",
        "(400 cycles, frame_end). Slot 1's payload ends 80 samples after slot 2's and slot",
        "4's 120 samples after slot 5's search, so g_fe must keep slot 1's and slot 4's end",
        "target when the next dwell is predicted. Headers are at the prediction. Two frames,",
        "every record with its whole payload energy.",
    ]

    def build(self):
        script = self.script
        for beam, offset in ((70, 100), (71, -100), (72, 100), (73, -100)):
            self.new_beam(beam, offset=offset)
            self.load_beam(beam)
        plan = [PLAN(300), PLAN(200, True, 2, 70), PLAN(30, True, 2, 71), PLAN(400),
                PLAN(200, True, 2, 72), PLAN(16, True, 2, 73), PLAN(400, frame_end=True)]
        self.frame = frame_length(plan)
        self.facts.update(frame=f"{self.frame:,}")
        idle = [PLAN(500), PLAN(500, frame_end=True)]
        self.load_plan(plan)
        script.write(CTRL, SWAP, note="held end plan goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 3)
        self.load_plan(idle)
        script.write(CTRL, SWAP, at=origin[1] + 400, note="swap to the idle plan")
        script.drain(400, at=origin[2] + 400)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[2] + 600

        for frame in range(2):
            for slot in (1, 2, 4, 5):
                self.rules[(0, frame, slot)] = Header(0)

    def extra_checks(self, model):
        problems = []
        intended = [(frame, slot) for frame in range(2) for slot in (1, 2, 4, 5)]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            if dwell.slot not in (1, 4):
                continue
            following = model.dwells[dwell.index + 1]
            search_last = following.prediction_bench + 2 * LENGTH + 63
            following_end = max(following.payload_end_bench, search_last)
            if dwell.payload_end_bench <= following_end:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: payload ends before the next dwell's end")
        return problems


RULE_SCENARIOS = [LatePayload, SyncCredit, ShortPayload, EarlySync, ShortHeader, ShortSpan, HeldEnd]


# =============================================================================
# Cases of release 1.8's rules
# =============================================================================

# Header error of slot 1 in each frame of the payload case, plans A then B.
# The payload end lies in lane (e + 3) mod 4, so the first four frames put
# it in every lane.
PAYLOAD_ERRORS = (64, 63, 62, 61, 64)


class FourPayloads(Scenario):
    name = "four_payloads"
    summary = [
        "A payload that spans the searches of the three dwells after it. Plan A ({frame} cycles):",
        "slot 0 unmonitored (300 cycles), slot 1 beam 61 (offset +256 samples, 200 cycles),",
        "slots 2, 3 and 4 beams 62, 63 and 64 (offset -256 samples, 68 cycles each), slot 5",
        "unmonitored (600 cycles, frame_end). Plan B has slot 1 at 196 cycles, so that slot 2",
        "follows it at the minimum spacing, and slot 5 at 604. LOOP has kp_shift and ki_shift 15,",
        "miss_limit 1 and tolerance 80. Slot 1's header comes e = {errors} samples after its",
        "prediction in frames 0 to 4 (plan A in frames 0 to 2, plan B in frames 3 and 4), so its",
        "payload ends {overlaps} samples after slot 4's first search position, in every lane.",
        "Slot 2 has no header, and its miss re-bases the loop, so that phi stays 0 and every",
        "offset stays within the operating range. Slots 3 and 4 have their headers at the",
        "prediction. Four records a frame must come in dwell order, slot 1's with its whole",
        "payload energy.",
    ]

    def build(self):
        script = self.script
        for beam, offset in ((61, 256), (62, -256), (63, -256), (64, -256)):
            self.new_beam(beam, offset=offset)
            self.load_beam(beam)
        spacing = minimum_slot()
        plan_a = [PLAN(300), PLAN(200, True, 2, 61)] + [PLAN(spacing, True, 2, beam) for beam in (62, 63, 64)]
        plan_a.append(PLAN(600, frame_end=True))
        plan_b = list(plan_a)
        plan_b[1] = PLAN(196, True, 2, 61)
        plan_b[5] = PLAN(604, frame_end=True)
        self.frame = frame_length(plan_a)
        if frame_length(plan_b) != self.frame:
            raise CaseError(f"{self.name}: plans A and B differ in length")
        idle = [PLAN(self.frame // 2), PLAN(self.frame - self.frame // 2, frame_end=True)]
        script.write(dm.ADDR_LOOP, 0x005001FF, note="loop shifts 15, miss_limit 1, tolerance 80")
        self.load_plan(plan_a)
        script.write(CTRL, SWAP, note="plan A goes live at once")
        frames = len(PAYLOAD_ERRORS)
        self.syncs = origin = self.frame_syncs(script.bound + 50, frames + 2)
        self.load_plan(plan_b)

        # Slot 5 is taken 608 cycles into a frame, and a swap takes effect
        # with the next frame's fetch at that take.
        script.write(CTRL, SWAP, at=origin[2] + 100, note="swap to plan B")
        self.load_plan(idle, at=origin[3] + 100)
        script.write(CTRL, SWAP, at=origin[frames - 1] + 100, note="swap to the idle plan")
        script.drain(400, at=origin[frames + 1] + 100)
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[frames + 1] + 300

        for frame, error in enumerate(PAYLOAD_ERRORS):
            self.rules[(0, frame, 1)] = Header(error)
            self.rules[(0, frame, 2)] = absent()
            self.rules[(0, frame, 3)] = Header(0)
            self.rules[(0, frame, 4)] = Header(0)
        self.facts.update(frame=f"{self.frame:,}", errors=", ".join(f"+{e}" for e in PAYLOAD_ERRORS))
        self.facts["overlaps"] = ", ".join(str(e - 48) for e in PAYLOAD_ERRORS)

    def extra_checks(self, model):
        problems = []
        frames = range(len(PAYLOAD_ERRORS))
        if record_frames(model) != [(frame, slot) for frame in frames for slot in (1, 2, 3, 4)]:
            problems.append(f"records {record_frames(model)}")
        lanes = set()
        for dwell in model.dwells:
            if dwell.phi != 0 or not 0 <= dwell.rho < 16:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: phi {dwell.phi}, rho {dwell.rho}")
            if dwell.slot != 1:
                continue
            fourth = model.dwells[dwell.index + 3]
            first_position = fourth.prediction_bench + 2 * LENGTH - 65
            if fourth.slot != 4 or dwell.payload_end_bench < first_position:
                problems.append(f"frame {dwell.frame}: slot 1's payload ends before slot 4's search")
            lanes.add(dwell.payload_end_bench % 4)
        if lanes != {0, 1, 2, 3}:
            problems.append(f"slot 1's payload ends in lanes {sorted(lanes)} only")
        return problems


class ThreeContexts(Scenario):
    name = "three_contexts"
    summary = [
        "Three contexts waiting in the tracker. Plan A ({frame} cycles): slot 0 unmonitored (300",
        "cycles), slots 1, 2 and 3 beams 51, 52 and 53 (68 cycles each), slot 4 beam 54 (300",
        "cycles), slot 5 unmonitored (400 cycles, frame_end), every beam with offset +250",
        "samples. Plan B is the same on beams 55 to 58 with offset +256 samples, the edge of the",
        "operating range. LOOP has kp_shift and ki_shift 15 and tolerance 40, and every header",
        "is at its prediction, so phi stays 0. Slot 4 is taken before slot 2 is predicted, so",
        "the contexts of slots 2, 3 and 4 wait together. Plan A runs frames 0 to 2 and plan B",
        "frames 3 and 4. Every frame must give four records, and DROPS stays 0.",
    ]

    def build(self):
        script = self.script
        beams = {"A": (51, 52, 53, 54), "B": (55, 56, 57, 58)}
        offsets = {"A": 250, "B": 256}
        plans = {}
        for name, numbers in beams.items():
            for beam in numbers:
                self.new_beam(beam, offset=offsets[name])
                self.load_beam(beam)
            plans[name] = ([PLAN(300)] + [PLAN(minimum_slot(), True, 2, beam) for beam in numbers[:3]]
                           + [PLAN(300, True, 2, numbers[3]), PLAN(400, frame_end=True)])
        self.frame = frame_length(plans["A"])
        self.facts.update(frame=f"{self.frame:,}")
        idle = [PLAN(self.frame // 2), PLAN(self.frame - self.frame // 2, frame_end=True)]
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, tolerance 40")
        self.load_plan(plans["A"])
        script.write(CTRL, SWAP, note="plan A goes live at once")
        self.syncs = origin = self.frame_syncs(script.bound + 50, 7)
        self.load_plan(plans["B"])

        # Slot 5 is taken 708 cycles into a frame, and a swap takes effect
        # with the next frame's fetch at that take.
        script.write(CTRL, SWAP, at=origin[2] + 100, note="swap to plan B")
        self.load_plan(idle, at=origin[3] + 100)
        script.write(CTRL, SWAP, at=origin[4] + 100, note="swap to the idle plan")
        script.drain(400, at=origin[6] + 100)
        script.drops(note="no context lost")
        script.read(STATUS, mask=NO_FRAMES, note="idle plan active")
        script.end()
        self.cycles = origin[6] + 300

        for frame in range(5):
            for slot in (1, 2, 3, 4):
                self.rules[(0, frame, slot)] = Header(0)

    def extra_checks(self, model):
        problems = []
        if record_frames(model) != [(frame, slot) for frame in range(5) for slot in (1, 2, 3, 4)]:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            if dwell.slot != 2:
                continue
            waiting = [other.slot for other in model.dwells[dwell.index:dwell.index + 3]
                       if other.take_cycle < dwell.predict_cycle]
            if waiting != [2, 3, 4]:
                problems.append(f"frame {dwell.frame}: slots {waiting} wait when slot 2 is predicted")
        return problems


# Sync offsets from the predicted frame start, in cycles, by frame count in
# each part of the short frame case. Part 2 runs its 100-cycle plan from
# frame 1 and part 3 its 40-cycle plan from frame 6.
SHORT_SHIFTS_80 = {6: -12, 7: 16}
SHORT_SHIFTS_100 = {2: 8, 6: -16, 7: 4, 8: 5, 9: 16}
SHORT_SHIFTS_160 = {2: -16, 3: 16}
SHORT_SHIFTS_40 = {12: -16, 13: -15, 15: 16, 17: 8, 19: -8}
SHORT_FIRST_40 = 6
SHORT_FRAMES_40 = 18

# Parts 4 and 5 run unmonitored plans of one slot from a stopped sequencer,
# with sync offsets by frame number. A sync 3 len - 95 or more cycles late
# is credited four frames back, and so is the sync after it.
SHORT_SHIFTS_FOUR = {
    33: {3: -16, 5: 4, 8: 3, 10: 16, 12: -16, 14: 16, 16: 10},
    37: {3: -16, 5: 16, 8: 15, 10: 16, 12: -16, 14: 16, 16: 16},
}
SHORT_FRAMES_FOUR = 18

# Cycles from the last sync of an unmonitored plan to the reset that ends its
# part, past its last STATUS read
SHORT_TAIL = 450

# Cycles from the start of the last recorded slot of a part to the reset that
# ends it, by frame length: after that record has left in every latency set
# and before the next one is written
SHORT_QUIET = {80: 148, 100: 175}

# Frame count bits 15:3 of STATUS
FRAME_OCTETS = 0xFFF8 << 16


def shift_text(shifts):
    parts = [f"frame {frame} {shift:+d}" for frame, shift in sorted(shifts.items())]
    return "except " + ", ".join(parts)


class ShortFrames(Scenario):
    name = "short_frames"
    pinned_latency = {"fetch": dm.BLOCK_FETCH}
    summary = [
        "Frame syncs in frames shorter than the lead of 96 cycles, where the frame that a sync",
        "belongs to can lie up to four frames before the frame of the slot fetched last. Each",
        "sync is credited to the fetched frame whose predicted start lies within 16 cycles of",
        "it. Beam 33 has offset 0 and every header is at its prediction. Five parts, each",
        "started from rst_smp_n alone or from the case's start:",
        "",
        "Part 1, plan of one monitored slot of 80 cycles (beam 33, class 2, frame_end), with a",
        "sync every 80 cycles at the predicted frame start, {shifts80}. Each sync is",
        "credited two frames back. Records of frames 2 to 10 with frame counts 2 to 10. The",
        "part ends with rst_smp_n alone {reset80} cycles after the start of frame 10's slot, which",
        "cuts the dwells of frames 11 to 13.",
        "",
        "Part 2, an idle frame of 800 cycles, then a plan of one monitored slot of 100 cycles",
        "from frame 1, with syncs on time, {shifts100}. A sync is credited one frame",
        "back, or two where the slot of the frame after next has been fetched by its cycle,",
        "as for a sync 5 or more cycles late and the sync after it. Records of frames 1 to 11.",
        "rst_smp_n alone ends the part as in part 1.",
        "",
        "Part 3, a plan of 160 cycles (slot 0 monitored, 120 cycles, slot 1 unmonitored, 40",
        "cycles, frame_end), whose syncs ({shifts160}) are credited to the frame of",
        "the slot fetched last, then from frame 6 an unmonitored plan of one 40-cycle slot",
        "with syncs on time, {shifts40}. These are credited three frames back, and the sync",
        "16 cycles early two frames back. Frames of 40 cycles hold no monitored slot, and a",
        "swap out of them would take effect at a frame that the register port's latency",
        "decides, so the credits there show only in the frame count. STATUS is read with the",
        "frame count's bits 15:3 at {reads40} cycles after the 40-cycle plan's start.",
        "rst_smp_n alone ends the part {tail} cycles after its last sync.",
        "",
        "Parts 4 and 5, an unmonitored plan of one slot of 33 cycles, then of 37 cycles, from",
        "the first sync, with syncs on time, {shifts33} in part 4 and {shifts37}",
        "in part 5. A sync 3 len - 95 cycles late or later (4 in frames of 33 cycles, 16 in",
        "frames of 37) is credited four frames back, and so is the sync after it. Every other",
        "sync is credited three frames back. STATUS is read as in part 3, at {reads33} cycles",
        "after the first sync of part 4 and at {reads37} after that of part 5. rst_smp_n",
        "alone ends part 4 as part 3.",
    ]

    def __init__(self, levels=None):
        super().__init__()
        self.reads = levels

    def build(self):
        script = self.script
        self.new_beam(33, offset=0)
        self.load_beam(33)
        plan_80 = [PLAN(80, True, 2, 33, frame_end=True)]
        plan_100 = [PLAN(100, True, 2, 33, frame_end=True)]
        plan_160 = [PLAN(120, True, 2, 33), PLAN(40, frame_end=True)]
        plan_40 = [PLAN(40, frame_end=True)]
        idle = [PLAN(400), PLAN(400, frame_end=True)]

        # part 1, 80-cycle frames from the start
        self.load_plan(plan_80)
        script.write(CTRL, SWAP, note="80-cycle plan goes live at once")
        self.frame = frame_length(plan_80)
        origin = self.frame_syncs(script.bound + 50, 12, SHORT_SHIFTS_80)
        self.syncs = list(origin)
        self.stop(origin[10] + SHORT_QUIET[80], "after frame 10's record")

        # part 2, an idle frame, then 100-cycle frames
        self.load_plan(idle, at=self.restart)
        script.write(CTRL, SWAP, note="idle plan goes live at once")
        self.load_plan(plan_100)
        first = script.bound + 50
        script.write(CTRL, SWAP, at=first + 100, note="swap to the 100-cycle plan")
        self.frame = frame_length(plan_100)
        shifts = {frame - 1: shift for frame, shift in SHORT_SHIFTS_100.items()}
        origin = [first] + self.frame_syncs(first + frame_length(idle), 12, shifts)
        self.syncs += origin
        self.stop(origin[11] + SHORT_QUIET[100], "after frame 11's record")

        # part 3, 160-cycle frames, then 40-cycle frames
        self.load_plan(plan_160, at=self.restart)
        script.write(CTRL, SWAP, note="160-cycle plan goes live at once")
        self.load_plan(plan_40)
        first = script.bound + 50
        self.frame = frame_length(plan_160)
        origin = self.frame_syncs(first, SHORT_FIRST_40, SHORT_SHIFTS_160)
        script.write(CTRL, SWAP, at=origin[-2] + 40, note="swap to the 40-cycle plan")
        self.syncs += origin
        self.frame = frame_length(plan_40)
        shifts = {frame - SHORT_FIRST_40: shift for frame, shift in SHORT_SHIFTS_40.items()}
        self.counted = []
        self.unmonitored(origin[-1] + frame_length(plan_160), SHORT_FRAMES_40, shifts)

        # parts 4 and 5, frames of 33 and 37 cycles from a stopped sequencer
        for length, shifts in SHORT_SHIFTS_FOUR.items():
            self.stop(self.syncs[-1] + SHORT_TAIL, f"after the {self.frame}-cycle frames")
            self.load_plan([PLAN(length, frame_end=True)], at=self.restart)
            script.write(CTRL, SWAP, note=f"{length}-cycle plan goes live at once")
            self.frame = length
            self.unmonitored(script.bound + 50, SHORT_FRAMES_FOUR, shifts)

        # Syncs near takes are part of the case.
        self.trials_from = self.syncs[0]
        script.end(at=self.syncs[-1] + SHORT_TAIL)
        self.cycles = self.syncs[-1] + SHORT_TAIL + 200

        reads = [" and ".join(str(cycle - start) for cycle in cycles)
                 for (start, _, _), cycles in zip(self.counted, self.reads or [[]] * len(self.counted))]
        self.facts.update(
            shifts80=shift_text(SHORT_SHIFTS_80), shifts100=shift_text(SHORT_SHIFTS_100),
            shifts160=shift_text(SHORT_SHIFTS_160), shifts40=shift_text(SHORT_SHIFTS_40),
            shifts33=shift_text(SHORT_SHIFTS_FOUR[33]), shifts37=shift_text(SHORT_SHIFTS_FOUR[37]),
            reset80=SHORT_QUIET[80], tail=SHORT_TAIL, reads40=reads[0], reads33=reads[1], reads37=reads[2])

    def unmonitored(self, first, frames, shifts):
        # The frame count of the plan shows only in STATUS, read where the
        # first pass found it.
        syncs = self.frame_syncs(first, frames, shifts)
        self.syncs += syncs
        last_read = syncs[-1] + SHORT_TAIL - SLOW.smp_done - 50
        self.counted.append((first, syncs[len(syncs) // 2], last_read))
        if self.reads is not None:
            for cycle in self.reads[len(self.counted) - 1]:
                self.script.read(STATUS, mask=FRAME_OCTETS, at=cycle,
                                 note=f"frame count of the {self.frame}-cycle plan")

    def stop(self, cycle, note):
        # The restore of the plan state follows the release, so the next
        # part writes the shadow plan well after it.
        self.script.reset(dm.RESET_SMP, at=cycle, cut=True, note=f"clk_smp reset {note}")
        self.restart = cycle + 150

    def levels(self, model):
        # Each read starts two cycles after the frame count reaches 8m + 1,
        # so that its bits 15:3 hold through the read. The first read
        # follows the middle of the plan's syncs, the second is the last
        # that ends before the part does.
        if self.reads is not None:
            return None
        reads = []
        for start, middle, last_read in self.counted:
            takes = [cycle for cycle, _, _, _ in model.takes if start < cycle]
            counts = [(cycle, model.status.at(cycle) >> 16) for cycle in takes]
            starts = [cycle + 2 for cycle, count in counts if count % 8 == 1 and cycle + 2 <= last_read]
            reads.append([next(cycle for cycle in starts if cycle > middle), starts[-1]])
        return reads

    def extra_checks(self, model):
        problems = []
        intended = ([(0, frame) for frame in range(2, 11)] + [(1, frame) for frame in range(1, 12)]
                    + [(2, frame) for frame in range(1, 6)])
        got = [(d.epoch, d.frame) for d in model.dwells if d.result is not None]
        if got != intended:
            problems.append(f"records {got}")
        for dwell in model.dwells:
            if dwell.result is not None and (not dwell.detected or dwell.error != 0):
                problems.append(f"epoch {dwell.epoch} frame {dwell.frame}: detected {dwell.detected}, "
                                f"error {dwell.error}")
        credits = {(back, shift > 0) for _, back, shift in model.credits if shift}
        for back in range(4):
            for late in (False, True):
                if (back, late) not in credits:
                    problems.append(f"no {'late' if late else 'early'} sync credited {back} frames back")
        if any(back is None for _, back, _ in model.credits):
            problems.append("a sync re-aligns a frame")

        # Two late syncs four frames back come before each read of the 33
        # and 37-cycle plans. A sequencer that keeps three frames moves the
        # count by four at each, and two move a count of 8m + 1 out of its
        # bits 15:3 for the whole read.
        for length, (start, _, _), cycles in zip(SHORT_SHIFTS_FOUR, self.counted[1:], (self.reads or [])[1:]):
            four = [cycle for cycle, back, shift in model.credits if back == 4 and shift > 0 and cycle > start]
            previous = start
            for read in cycles:
                if len([cycle for cycle in four if previous < cycle < read]) < 2:
                    problems.append(f"{length}-cycle frames: fewer than two late syncs four frames back "
                                    f"before the read at {read}")
                previous = read
        return problems


RULES_18_SCENARIOS = [FourPayloads, ThreeContexts, ShortFrames]


# =============================================================================
# Cases of release 1.9's rules
# =============================================================================

# Frames of early syncs in the context and sync pair cases, and frames run
# with no sync before rst_smp_n ends a part
EARLY_FRAMES = 40
FREE_FRAMES = 6

# A record is pending in the log from 3 to 53 cycles after its payload end
# over the latency sets, so a part ends this many cycles plus half a frame
# after a payload end, in the gap before the next record.
RECORD_QUIET = 28

# Seed of the random sync offsets, one that brings two syncs between the
# fetches of two slots in each plan of the random parts
SYNC_SEED = 26


def early_shifts(first, frames, shift):
    return {index: shift for index in range(first, frames)}


class SyncParts(Scenario):
    """Parts of one plan each, started from a stopped sequencer and ended
    with rst_smp_n alone after the last record is out."""

    pinned_latency = {"fetch": dm.BLOCK_FETCH}

    def __init__(self):
        super().__init__()
        self.restart = None
        self.parts = []
        self.sync_rng = random.Random(SYNC_SEED)

    def part(self, words, shifts, frames, note, before=None, swap_frame=None):
        # A plan before, of the same frame length, gives way to the part's
        # plan at frame swap_frame.
        script = self.script
        self.load_plan(before or words, at=self.restart)
        script.write(CTRL, SWAP, note=f"{note} goes live at once")
        if before:
            self.load_plan(words)
        self.frame = frame_length(words)
        syncs = self.frame_syncs(script.bound + 50, frames, shifts)
        self.syncs += syncs
        if before:
            wrap = syncs[swap_frame - 2] + slot_start(before, len(before) - 1) - dm.LEAD_CYCLES + 1
            script.write(CTRL, SWAP, at=wrap + SWAP_AFTER_WRAP, note=f"{note}: swap at frame {swap_frame}")
        self.parts.append((note, len(self.parts)))

        # The part ends in the gap after the record of the fifth frame with
        # no sync.
        monitored = next(slot for slot, word in enumerate(words) if word >> 30 & 1)
        fields = dm.plan_fields(words[monitored])
        offset = self.beams[fields["beam"]].offset
        start = syncs[-1] + (FREE_FRAMES - 1) * self.frame + slot_start(words, monitored)
        payload_end = start + fields["length"] + offset // 4
        script.drops(at=syncs[-1] + (FREE_FRAMES - 2) * self.frame, note=f"{note}: no window given up")
        stop = payload_end + RECORD_QUIET + self.frame // 2
        script.reset(dm.RESET_SMP, at=stop, cut=True, note=f"clk_smp reset after {note}")
        self.restart = stop + 150

    def finish(self):
        # Syncs near takes are part of the case.
        self.trials_from = self.syncs[0]
        self.script.end(at=self.restart)
        self.cycles = self.restart + 200

    def extra_checks(self, model):
        problems = []
        for note, epoch in self.parts:
            frames = [d.frame for d in model.dwells if d.epoch == epoch and d.result is not None]
            if not frames or frames != list(range(frames[0], frames[0] + len(frames))):
                problems.append(f"{note}: records of frames {frames}")
        for dwell in model.dwells:
            if dwell.given_up:
                problems.append(f"epoch {dwell.epoch} frame {dwell.frame}: window given up")
            elif dwell.result is not None and (not dwell.detected or dwell.error != 0):
                problems.append(f"epoch {dwell.epoch} frame {dwell.frame}: detected {dwell.detected}, "
                                f"error {dwell.error}")
        return problems

    def held(self, model, epoch):
        return [d.frame for d in model.dwells if d.epoch == epoch and d.held]


class FourContexts(SyncParts):
    name = "four_contexts"
    summary = [
        "Four contexts waiting in the tracker. Beam 34 has offset +256 samples, LOOP has",
        "kp_shift and ki_shift 15, miss_limit 4 and tolerance 40, and every header is at its",
        "prediction, so phi stays 0. In each of two parts the syncs come at the predicted",
        "frame starts for {on_time} frames, then each sync 16 cycles before the start predicted",
        "after the sync before, for {early_frames} frames.",
        "",
        "Part 1, plan of 68 cycles: slot 0 unmonitored (16 cycles), slot 1 beam 34 (class 2, 52",
        "cycles, frame_end). With the early syncs the monitored dwells come 52 cycles apart,",
        "and four contexts wait when a dwell is predicted.",
        "",
        "Part 2, plan of one slot of 68 cycles (beam 34, class 2, frame_end). With the early",
        "syncs two syncs come between every other pair of fetches, and that slot is handed",
        "16 cycles after its S_i and taken 112 cycles before the start handed. The dwells",
        "come 52 cycles apart, and four contexts wait again.",
        "",
        "After its last sync each part runs {free} frames with no sync, in which DROPS is read,",
        "and rst_smp_n alone ends the part once the record of the fifth has left. One record",
        "a frame, and DROPS stays 0.",
    ]
    on_time = 20

    def build(self):
        script = self.script
        self.new_beam(34, offset=256)
        self.load_beam(34)
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, miss_limit 4, tolerance 40")
        frames = self.on_time + EARLY_FRAMES
        shifts = early_shifts(self.on_time, frames, -dm.SYNC_WINDOW)
        self.part([PLAN(16), PLAN(52, True, 2, 34, frame_end=True)], shifts, frames, "plan of two slots")
        self.part([PLAN(68, True, 2, 34, frame_end=True)], shifts, frames, "plan of one slot")
        self.finish()
        self.facts.update(on_time=self.on_time, early_frames=EARLY_FRAMES, free=FREE_FRAMES)

    def extra_checks(self, model):
        problems = super().extra_checks(model)
        counts = model.context_counts()
        for note, epoch in self.parts:
            four = [dwell.frame for dwell, count in counts
                    if dwell.epoch == epoch and count == dm.TRACKER_CONTEXTS]
            if len(four) < EARLY_FRAMES // 2:
                problems.append(f"{note}: four contexts wait only at the dwells of frames {four}")
        if len(self.held(model, 1)) < EARLY_FRAMES // 4:
            problems.append(f"plan of one slot: slots held back in frames {self.held(model, 1)} only")
        return problems


class SyncPairs(SyncParts):
    name = "sync_pairs"
    summary = [
        "Two frame syncs between the fetches of two monitored slots. Beam 34 has offset 0,",
        "LOOP has kp_shift and ki_shift 15, miss_limit 4 and tolerance 40, and every header is",
        "at its prediction. Each part runs a plan of one monitored slot (beam 34, class 2,",
        "frame_end), whose next frame's slot is fetched a frame before its take. An early",
        "sync is early against the start predicted after the sync before.",
        "",
        "Part 1, slots of 68 cycles, {on_time} frames with syncs on time, then {early_frames} with",
        "every sync 16 cycles early. Two syncs then come between every other pair of",
        "fetches and move the second slot 32 cycles closer, and it is handed 16 cycles",
        "closer than the plan.",
        "",
        "Part 2, slots of 76 cycles, {early_frames} frames with every sync 10 cycles early.",
        "",
        "Parts 3 to 5, slots of {lengths} cycles, {early_frames} frames each with every sync at a",
        "random offset from -16 to 16 cycles (seed {seed}). The offsets of the second and later",
        "syncs, in cycles, are:",
        "{random}",
        "",
        "After its last sync each part runs {free} frames with no sync, in which DROPS is read,",
        "and rst_smp_n alone ends the part once the record of the fifth has left. One record",
        "a frame in every part, and DROPS stays 0.",
    ]
    on_time = 20
    random_lengths = (80, 90, 68)

    def build(self):
        script = self.script
        self.new_beam(34, offset=0)
        self.load_beam(34)
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, miss_limit 4, tolerance 40")

        frames = self.on_time + EARLY_FRAMES
        shifts = early_shifts(self.on_time, frames, -dm.SYNC_WINDOW)
        self.part([PLAN(68, True, 2, 34, frame_end=True)], shifts, frames, "68-cycle plan, syncs 16 early")
        shifts = early_shifts(1, EARLY_FRAMES, -10)
        self.part([PLAN(76, True, 2, 34, frame_end=True)], shifts, EARLY_FRAMES, "76-cycle plan, syncs 10 early")

        texts = []
        for length in self.random_lengths:
            shifts = {index: self.sync_rng.randint(-dm.SYNC_WINDOW, dm.SYNC_WINDOW)
                      for index in range(1, EARLY_FRAMES)}
            self.part([PLAN(length, True, 2, 34, frame_end=True)], shifts, EARLY_FRAMES,
                      f"{length}-cycle plan, random syncs")
            offsets = " ".join(f"{shifts[index]:+d}" for index in sorted(shifts))
            texts += textwrap.wrap(f"{length} cycles: {offsets}", 88, subsequent_indent="  ")
        self.finish()
        self.facts.update(on_time=self.on_time, early_frames=EARLY_FRAMES, free=FREE_FRAMES, seed=SYNC_SEED,
                          lengths=", ".join(str(length) for length in self.random_lengths[:-1])
                          + f" and {self.random_lengths[-1]}",
                          random="\n".join(texts))

    def extra_checks(self, model):
        problems = super().extra_checks(model)
        if len(self.held(model, 0)) < EARLY_FRAMES // 4:
            problems.append(f"68-cycle plan: slots held back in frames {self.held(model, 0)} only")
        return problems


RULES_19_SCENARIOS = [FourContexts, SyncPairs]


# =============================================================================
# Cases of the sequencer rules that release 1.9 breaks
# =============================================================================

# A swap request this many cycles after a frame wrap takes effect at the
# next wrap in every latency set, in frames of at least 77 cycles
SWAP_AFTER_WRAP = 5

# Frames run before the swap of part 6 of short_slot_sync
SWAP_LEAD = 6


def read_takes(model, epoch):
    """Frames of a part's dwells taken in the cycle in which their word is
    read, as a slot whose take has passed is taken."""
    return [d.frame for d in model.dwells
            if d.epoch == epoch and d.take_cycle == d.fetch_cycle + dm.READ_CYCLES]


class ShortSlotSync(SyncParts):
    name = "short_slot_sync"
    summary = [
        "A monitored slot after an unmonitored slot of 16 to 18 cycles, with an early frame",
        "sync between the fetches of the two. Beam 34 has offset 0, LOOP has kp_shift and",
        "ki_shift 15, miss_limit 4 and tolerance 40, and every header is at its prediction.",
        "The sync moves the monitored slot's take to 1 to 3 cycles before its word is read,",
        "and the slot is taken at the read and handed with its record. An early sync is",
        "early against the start predicted after the sync before.",
        "",
        "Part 1, slot 0 unmonitored (16 cycles), slot 1 beam 34 (class 2, 68 cycles,",
        "frame_end), {on_time} frames with syncs on time, then {early_frames} with every sync 16",
        "cycles early.",
        "",
        "Part 2, the plan of part 1, {early_frames} frames with every sync 14 cycles early.",
        "",
        "Part 3, slot 0 of 17 cycles, {early_frames} frames with every sync 16 cycles early.",
        "",
        "Part 4, the plan of part 1, {early_frames} frames with every sync 8 to 16 cycles early at",
        "random (seed {seed}). The offsets of the second and later syncs, in cycles, are:",
        "{random}",
        "",
        "Part 5, slot 0 beam 34 (68 cycles), slots 1 and 2 unmonitored (16 cycles each, slot 2",
        "frame_end), {early_frames} frames with every sync 16 cycles early. The short slot ends",
        "the frame, and the sync comes between its fetch and that of the next frame's slot 0.",
        "",
        "Part 6, the plan of part 5 with slot 0 unmonitored for {lead} frames with syncs on time,",
        "then a swap to the plan of part 5, which takes effect at the fetch after the short",
        "slot of frame {last}. From that frame's sync on, {early_frames} syncs come 16 cycles early.",
        "",
        "After its last sync each part runs {free} frames with no sync, in which DROPS is read,",
        "and rst_smp_n alone ends the part once the record of the fifth has left. One record",
        "a frame in every part from frame 2 on, in part 6 from the swap on, and DROPS stays 0.",
    ]
    on_time = 20
    early_frames = 20

    def build(self):
        script = self.script
        self.new_beam(34, offset=0)
        self.load_beam(34)
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, miss_limit 4, tolerance 40")

        early = self.early_frames
        short = [PLAN(16), PLAN(68, True, 2, 34, frame_end=True)]
        frames = self.on_time + early
        self.part(short, early_shifts(self.on_time, frames, -dm.SYNC_WINDOW), frames,
                  "16-cycle slot, syncs 16 early")
        self.part(short, early_shifts(1, early, -14), early, "16-cycle slot, syncs 14 early")
        self.part([PLAN(17), PLAN(68, True, 2, 34, frame_end=True)], early_shifts(1, early, -dm.SYNC_WINDOW),
                  early, "17-cycle slot, syncs 16 early")
        shifts = {index: self.sync_rng.randint(-dm.SYNC_WINDOW, -8) for index in range(1, early)}
        self.part(short, shifts, early, "16-cycle slot, random early syncs")
        offsets = " ".join(f"{shifts[index]:+d}" for index in sorted(shifts))

        ending = [PLAN(68, True, 2, 34), PLAN(16), PLAN(16, frame_end=True)]
        self.part(ending, early_shifts(1, early, -dm.SYNC_WINDOW), early, "short slot ending the frame")
        frames = SWAP_LEAD - 1 + early
        self.part(ending, early_shifts(SWAP_LEAD - 1, frames, -dm.SYNC_WINDOW), frames,
                  "short slot before a swap", before=[PLAN(68), PLAN(16), PLAN(16, frame_end=True)],
                  swap_frame=SWAP_LEAD)
        self.finish()
        self.facts.update(on_time=self.on_time, early_frames=early, free=FREE_FRAMES, seed=SYNC_SEED,
                          random="\n".join(textwrap.wrap(offsets, 88)), lead=SWAP_LEAD, last=SWAP_LEAD - 1)

    def extra_checks(self, model):
        problems = super().extra_checks(model)
        for note, epoch in self.parts:
            taken = read_takes(model, epoch)
            if len(taken) < self.early_frames // 4:
                problems.append(f"{note}: slots taken at the read in frames {taken} only")
        return problems


class SyncSwaps(Scenario):
    name = "sync_swaps"
    pinned_latency = {"fetch": dm.BLOCK_FETCH}
    summary = [
        "Swaps between two plans with early frame syncs. Beam 35 has offset 0, LOOP has",
        "kp_shift and ki_shift 15, miss_limit 4 and tolerance 40, and every header is at its",
        "prediction. Plan A is one unmonitored slot of {short} cycles (frame_end). Plan B has",
        "slot 0 unmonitored (100 cycles) and slots 1 and 2 on beam 35 (class 2, 68 cycles",
        "each, slot 2 frame_end). Both plans are loaded once, and each swap request brings",
        "back the plan in the shadow. A request comes {after} cycles after a frame wrap, so the",
        "swap takes effect at the next one.",
        "",
        "Each round runs {idle} frames of plan A and one of plan B. The swap to plan B is",
        "requested after the wrap into the last A frame, and the swap back to plan A in the",
        "B frame. The syncs of the first two A frames, of the last A frame and of the B frame",
        "are early by the round's offsets, and the others come on time. The last two of them",
        "come between the fetches of slots 1 and 2 and move slot 2 closer. Slot 1 follows",
        "slot 2 of the round before by {distance} cycles in the plans, over the 196 cycles to which",
        "the spacing check counts, and the first two move it closer.",
        "",
        "Round 1 has every sync on time, rounds 2 to {sixteen} every early sync 16 cycles early,",
        "rounds {twelve_first} to {twelve_last} 12 cycles early, and rounds {random_first} to {rounds} 8 to 16 cycles "
        "early at random",
        "(seed {seed}). The offsets of the random rounds, in cycles, in the order of the frames, are:",
        "{random}",
        "",
        "Both records of every B frame are written, slot 1 is handed its S_i, slot 2 is",
        "handed 16 cycles closer than the plan in rounds 2 to {twelve_last}, and DROPS stays 0.",
    ]
    short = 77
    idle = 6
    sixteen_rounds = 12
    twelve_rounds = 4
    random_rounds = 8

    def round_shifts(self):
        rounds = [(0,) * 4] + [(-dm.SYNC_WINDOW,) * 4] * (self.sixteen_rounds - 1)
        rounds += [(-12,) * 4] * self.twelve_rounds
        rng = random.Random(SYNC_SEED)
        rounds += [tuple(rng.randint(-dm.SYNC_WINDOW, -8) for _ in range(4)) for _ in range(self.random_rounds)]
        return rounds

    def build(self):
        script = self.script
        self.new_beam(35, offset=0)
        self.load_beam(35)
        script.write(dm.ADDR_LOOP, 0x002804FF, note="loop shifts 15, miss_limit 4, tolerance 40")
        plan_a = [PLAN(self.short, frame_end=True)]
        plan_b = [PLAN(100), PLAN(68, True, 2, 35), PLAN(68, True, 2, 35, frame_end=True)]
        self.load_plan(plan_a)
        script.write(CTRL, SWAP, note="plan A goes live at once")
        self.load_plan(plan_b)

        # Frames in order, with the offset of each sync
        rounds = self.round_shifts()
        frames = [(plan_a, 0)] * 3
        for shifts in rounds:
            frames += [(plan_a, shifts[0]), (plan_a, shifts[1])] + [(plan_a, 0)] * (self.idle - 3)
            frames += [(plan_a, shifts[2]), (plan_b, shifts[3])]
        frames += [(plan_a, 0)] * FREE_FRAMES
        predicted = [script.bound + 50]
        self.syncs = [predicted[0]]
        for index in range(1, len(frames)):
            predicted.append(self.syncs[-1] + frame_length(frames[index - 1][0]))
            self.syncs.append(predicted[-1] + frames[index][1])
        self.trials_from = self.syncs[0]

        # Three A frames with syncs on time before the last one have
        # settled the origins, so the wrap into the last A frame comes 95
        # cycles before the start of the frame before it, and the next wrap
        # fetches plan B.
        self.b_frames = [index for index, (words, _) in enumerate(frames) if words is plan_b]
        for frame in self.b_frames:
            wrap = predicted[frame - 2] - dm.LEAD_CYCLES + 1
            script.write(CTRL, SWAP, at=wrap + SWAP_AFTER_WRAP, note=f"swap to plan B for frame {frame}")
            script.write(CTRL, SWAP, at=script.bound, note=f"swap to plan A after frame {frame}")
        script.drain(400, at=self.syncs[-1] + 100)
        script.drops(note="no window given up")
        script.read(STATUS, mask=NO_FRAMES, note="plan A active")
        script.end()
        self.cycles = self.syncs[-1] + 600

        held = self.sixteen_rounds + self.twelve_rounds
        texts = [f"round {held + 1 + number}: " + " ".join(f"{shift:+d}" for shift in shifts)
                 for number, shifts in enumerate(rounds[held:])]
        self.facts.update(short=self.short, after=SWAP_AFTER_WRAP, idle=self.idle, rounds=len(rounds),
                          distance=68 + self.idle * self.short + 100, sixteen=self.sixteen_rounds,
                          twelve_first=self.sixteen_rounds + 1, twelve_last=held, random_first=held + 1,
                          seed=SYNC_SEED, random="\n".join(texts))

    def extra_checks(self, model):
        problems = []
        intended = [(frame, slot) for frame in self.b_frames for slot in (1, 2)]
        if record_frames(model) != intended:
            problems.append(f"records {record_frames(model)}")
        for dwell in model.dwells:
            if dwell.given_up:
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: window given up")
            elif dwell.result is not None and (not dwell.detected or dwell.error != 0):
                problems.append(f"frame {dwell.frame} slot {dwell.slot}: detected {dwell.detected}, "
                                f"error {dwell.error}")
        if any(d.held for d in model.dwells if d.slot == 1):
            problems.append("slot 1 held back")
        rounds = self.sixteen_rounds + self.twelve_rounds
        held = [d.frame for d in model.dwells if d.slot == 2 and d.held]
        if held[:rounds - 1] != self.b_frames[1:rounds]:
            problems.append(f"slot 2 held back in frames {held}")
        return problems


SEQUENCER_SCENARIOS = [SyncSwaps, ShortSlotSync]


SCENARIOS = [Workload, Tracking, PlanSwap, RegisterPort, PatternRace, DwellLogRun, Threshold,
             ResetSmp, ResetFab, ResetCfg, ResetMinimum, Masks, StaleHigh] + RULE_SCENARIOS + RULES_18_SCENARIOS \
            + RULES_19_SCENARIOS + SEQUENCER_SCENARIOS


# =============================================================================
# Runs of the 1,024-slot derivative
# =============================================================================

DERIVATIVE = "plan1024"
FILLER_SLOT = 16
DWELL_SLOT = 96
LOOP_DEEP = dm.LOOP_RESET | dm.DEPTH_BIT


def on_derivative(base, note=(), **attributes):
    """The run of a 512-slot level, generated again for the derivative."""
    summary = [
        "The run of the same name on the 1,024-slot derivative. Every plan of the run ends",
        "its frames with a frame_end bit before slot 511, so the plan depth changes nothing,",
        "and the samples and operations are those of the 512-slot run. ID, LOOP bit 27 and",
        "word 0 of each record (slot number in bits 14:5, frame count modulo 32 in bits 4:0)",
        "read as the derivative gives them.",
    ]
    attributes.update(name=f"{DERIVATIVE}/{base.name}", level=dm.PLAN1024,
                      summary=summary + list(note) + [""] + base.summary)
    return type(f"{base.__name__}Plan1024", (base,), attributes)


def plan_address(slot):
    if slot < dm.SLOT_COUNT:
        return dm.PLAN_BASE + slot
    return dm.PLAN_HIGH_BASE + slot - dm.SLOT_COUNT


def deep_plan(monitored, last, frame_end, lengths=None):
    """Slots 0 to last: slot 0 of 128 cycles, monitored slots of 96 on the
    given beams with class 2, and filler slots of 16."""
    lengths = lengths or {}
    words = []
    for slot in range(last + 1):
        beam = monitored.get(slot)
        default = 128 if slot == 0 else (DWELL_SLOT if beam is not None else FILLER_SLOT)
        words.append(PLAN(lengths.get(slot, default), beam is not None, 2 if beam is not None else 0,
                          beam or 0, frame_end=frame_end and slot == last))
    return words


def slot_start(words, slot):
    return sum(word & 0xFFFF for word in words[:slot])


def depth_frame_length(words, depth):
    for slot, word in enumerate(words[:depth]):
        if word >> 31 or slot == depth - 1:
            return slot_start(words, slot + 1)
    raise CaseError(f"plan of {len(words)} words ends before its frame at depth {depth}")


def check_depth_loads(scenario, model, margin=50):
    # A load that changes the plan depth must be taken well away from the
    # take that ends a frame, where the depth of the next frame is latched.
    problems = []
    latches = [cycle for cycle, _ in model.depths]
    for op, result in zip(scenario.script.ops, model.op_results):
        if op.opcode != dm.OP_WRITE or op.arg & 0xFFF not in (dm.ADDR_THRESH, dm.ADDR_LOOP):
            continue
        if result.start is None:
            continue
        window = (result.start - margin, result.start + THRESH_LOOP_CYCLES + margin)
        for cycle in latches:
            if window[0] <= cycle <= window[1]:
                problems.append(f"'{op.note}' meets the depth latch of the frame wrap at {cycle}")
    return problems


def frame_slots(model, epoch, frame):
    return sorted(d.slot for d in model.dwells if (d.epoch, d.frame) == (epoch, frame) and not d.lost)


class DerivativeBase(Scenario):
    """Runs longer than the watchdog's 200,000 cycles give their END a cycle,
    since the watchdog counts from the cycle of the last operation."""

    level = dm.PLAN1024
    frame_plans = ()

    def beats(self):
        # Random samples only around the monitored slots of each frame, and
        # zeros with tvalid high elsewhere, which keeps the long frames of
        # these runs small in the case files.
        beats = super().beats()
        busy = [False] * self.cycles
        for start, (words, depth) in zip(self.syncs, self.frame_plans):
            end = depth_frame_length(words, depth)
            for slot, word in enumerate(words):
                first = slot_start(words, slot)
                if first >= end:
                    break
                if word >> 30 & 1:
                    for cycle in range(start + first - 64, min(start + first + (word & 0xFFFF) + 64, self.cycles)):
                        busy[cycle] = True
        for cycle in range(self.cycles):
            if not busy[cycle]:
                beats.data[cycle] = 0
        return beats

    def load_slots(self, words, slots, at=None, note="plan"):
        start = None
        for slot in slots:
            cycle = self.script.write(plan_address(slot), words[slot], at if start is None else None,
                                      note=f"{note} slot {slot}")
            start = cycle if start is None else start
        return start

    def load_beams(self, offsets):
        for beam, offset in enumerate(offsets):
            self.new_beam(beam, offset=offset)
            self.load_beam(beam)


class PlanDepth(DerivativeBase):
    name = f"{DERIVATIVE}/depth"
    summary = [
        "Plan depth of the 1,024-slot derivative (LOOP bit 27). Plan D in u_plan_b runs",
        "slots 0 to 1023 with no frame_end bit: slot 0 of 128 cycles, monitored slots of",
        "96 cycles at 300, 510, 511, 512, 513 and 1023 on beams 0 to 3, and filler slots of",
        "16 cycles ({deep} cycles a frame at depth 1,024, {shallow} at depth 512). The plan",
        "of u_plan_a is four unmonitored slots of 256 cycles. Frame syncs come at the plan's",
        "frame starts, whatever depth each frame has.",
        "Setup: ID, LOOP written with bit 27 set and read back, plan D written through PLAN",
        "and PLAN_HIGH and read back at slots 511, 512 and 1023, 0xA00 reads 0.",
        "Frame 0 runs at depth 1,024 and ends at slot 1023. LOOP is written with bit 27",
        "clear in its slot 700, so frame 0 keeps its depth and frame 1 ends at slot 511.",
        "Bit 27 is set in frame 1's slot 150, so frame 1 keeps depth 512 and frame 2 runs",
        "1,024 slots again. Two frames of u_plan_a follow, in which bit 27 is cleared and",
        "u_plan_b's low half is rewritten as plan E (monitored slots 200, 300 and 511 on",
        "other beams, slot 510 a filler), while its high half keeps plan D. Frames 5 and 6",
        "run plan E at depth 512, ending at slot 511 with its frame_end bit clear, and never",
        "reach the earlier words of slots 512 and up. Bit 27 set in frame 6 lets frame 7 run",
        "into them: slots 512, 513 and 1023 give plan D's records. rst_smp_n alone in frame",
        "7's slot 800: the restore carries bit 27, so the sequencer restarts at the next",
        "frame sync at depth 1,024. rst_cfg_n alone in slot 700 of that frame: LOOP reads",
        "its reset value, while clk_smp keeps the depth, so the next frame runs 1,024 slots",
        "as well. A THRESH write in it carries LOOP's reset value, and the frame after ends",
        "at slot 511. A swap to u_plan_a ends the run.",
    ]

    def build(self):
        script = self.script
        self.load_beams((4, -6, 8, 2))
        plan_d = deep_plan({300: 0, 510: 1, 511: 2, 512: 3, 513: 0, 1023: 1}, 1023, frame_end=False)
        plan_e = list(plan_d)
        for slot, word in ((200, PLAN(DWELL_SLOT, True, 2, 3)), (300, PLAN(DWELL_SLOT, True, 2, 1)),
                           (510, PLAN(FILLER_SLOT)), (511, PLAN(DWELL_SLOT, True, 2, 0))):
            plan_e[slot] = word
        short = [PLAN(256)] * 3 + [PLAN(256, frame_end=True)]
        deep, shallow = depth_frame_length(plan_d, 1024), depth_frame_length(plan_d, 512)
        shallow_e = depth_frame_length(plan_e, 512)
        self.facts.update(deep=f"{deep:,}", shallow=f"{shallow:,}")

        # setup, then plan D goes live at once
        script.read(dm.ADDR_ID, note="ID of the derivative")
        script.write(dm.ADDR_LOOP, LOOP_DEEP, note="LOOP with the plan-depth bit set")
        script.read(dm.ADDR_LOOP, note="LOOP bit 27 reads back")
        script.read(0xA00, note="unlisted 0xa00")
        self.load_slots(plan_d, range(1024), note="plan D")
        for slot in (511, 512, 1023):
            script.read(plan_address(slot), note=f"plan D slot {slot} read back")
        script.write(CTRL, SWAP, note="plan D goes live at once in u_plan_b")
        first = script.bound + 50

        # active plan and depth of each frame, in order
        deep_e = depth_frame_length(plan_e, 1024)
        lengths = ([deep, shallow, deep] + [len(short) * 256] * 2 + [shallow_e, shallow_e, deep_e]
                   + [deep_e, deep_e, shallow_e, len(short) * 256, len(short) * 256])
        origin = [first]
        for length in lengths:
            origin.append(origin[-1] + length)
        self.syncs = origin
        self.frame_plans = ([(plan_d, 1024), (plan_d, 512), (plan_d, 1024), (short, 4), (short, 4)]
                            + [(plan_e, 512)] * 2 + [(plan_e, 1024)] * 3 + [(plan_e, 512), (short, 4), (short, 4)])
        self.load_plan(short)

        # frame 0: depth 1,024, cleared in slot 700
        script.write(dm.ADDR_LOOP, dm.LOOP_RESET, at=origin[0] + slot_start(plan_d, 700),
                     note="bit 27 cleared in frame 0")
        script.read(STATUS, mask=NO_FRAMES, note="plan D running in u_plan_b")

        # frame 1: depth 512, set in slot 150
        script.write(dm.ADDR_LOOP, LOOP_DEEP, at=origin[1] + slot_start(plan_d, 150),
                     note="bit 27 set in frame 1")
        script.read(STATUS, note="frame count 1 while frame 1 ends at slot 511")

        # frame 2: depth 1,024, swap to u_plan_a
        script.write(CTRL, SWAP, at=origin[2] + slot_start(plan_d, 700), note="swap to u_plan_a")

        # frames 3 and 4: u_plan_a, while plan E replaces u_plan_b's low half
        script.write(dm.ADDR_LOOP, dm.LOOP_RESET, at=origin[3] + 300, note="bit 27 cleared in u_plan_a's frame")
        self.load_slots(plan_e, (200, 300, 510, 511), note="plan E")
        script.read(plan_address(512), note="u_plan_b slot 512 keeps plan D")
        script.write(CTRL, SWAP, at=origin[4] + 300, note="swap to plan E in u_plan_b")

        # frames 5 to 7: plan E at depth 512, then into plan D's high half
        script.read(STATUS, mask=NO_FRAMES, at=origin[5] + 300, note="plan E running in u_plan_b")
        script.write(dm.ADDR_LOOP, LOOP_DEEP, at=origin[6] + slot_start(plan_e, 420),
                     note="bit 27 set in frame 6")
        script.reset(dm.RESET_SMP, offset_ps=3000, at=origin[7] + slot_start(plan_e, 800),
                     note="clk_smp reset in frame 7")
        script.read(dm.TIMING_BASE + 2, note="first access after the clk_smp reset")
        script.read(dm.ADDR_LOOP, note="LOOP kept in clk_cfg")
        script.read(STATUS, mask=FULL & ~dm.STATUS_RUNNING, note="plan state restored after the clk_smp reset")

        # restart at depth 1,024, then rst_cfg_n and a THRESH write
        script.reset(dm.RESET_CFG, offset_ps=7000, at=origin[8] + slot_start(plan_e, 700),
                     note="clk_cfg reset in the first frame after the restart")
        script.read(dm.ADDR_LOOP, note="LOOP reset value after the clk_cfg reset")
        script.write(dm.ADDR_THRESH, dm.THRESH_RESET, at=origin[9] + slot_start(plan_e, 700),
                     note="THRESH alone carries LOOP's reset value")
        script.read(STATUS, note="frame count 1 after the restart")
        script.write(CTRL, SWAP, at=origin[10] + slot_start(plan_e, 420), note="swap to u_plan_a to end")
        script.drain(400, at=origin[11] + 300)
        script.read(STATUS, mask=NO_FRAMES, note="u_plan_a active")
        script.read(dm.ADDR_LOOP, note="LOOP at the end")
        script.end(at=script.bound)
        self.cycles = origin[12] + 300

    def extra_checks(self, model):
        problems = check_depth_loads(self, model)
        intended = {
            (0, 0): [300, 510, 511, 512, 513, 1023], (0, 1): [300, 510, 511], (0, 2): [300, 510, 511, 512, 513, 1023],
            (0, 5): [200, 300, 511], (0, 6): [200, 300, 511], (0, 7): [200, 300, 511, 512, 513],
            (1, 0): [200, 300, 511, 512, 513, 1023], (1, 1): [200, 300, 511, 512, 513, 1023],
            (1, 2): [200, 300, 511],
        }
        for (epoch, frame), slots in intended.items():
            seen = frame_slots(model, epoch, frame)
            if seen != slots:
                problems.append(f"epoch {epoch} frame {frame} gives slots {seen}, intended {slots}")
        for dwell in model.dwells:
            if not dwell.lost and (dwell.result is None or not dwell.result["detected"]):
                problems.append(f"dwell of epoch {dwell.epoch} frame {dwell.frame} slot {dwell.slot} not detected")
        expect(model, problems, (0, 7, 512), beam=3)
        expect(model, problems, (0, 5, 511), beam=0)
        depths = [depth for _, depth in model.depths][:12]
        if depths != [1024, 512, 1024, 1024, 512, 512, 512, 1024, 1024, 1024, 512, 512]:
            problems.append(f"frame depths {depths}")
        return problems


class PlanBoundary(DerivativeBase):
    name = f"{DERIVATIVE}/boundary"
    trials = 20
    summary = [
        "Register-port accesses of both plan windows against the sequencer's fetches across",
        "the boundary of the two macros of a bank, and a swap at the frame wrap while the",
        "shadow's high macro is written. LOOP bit 27 is set, and both banks hold plan T:",
        "slot 0 of 128 cycles, filler slots of 16 cycles up to slot 509, slot 510 of 48,",
        "monitored slots 511 (96 cycles, in u_low) and 512 (224 cycles, in u_high), and",
        "slot 513 of 48 cycles with frame_end set, {frame} cycles a frame. The fetches of",
        "slots 511 and 512 are thus 48 cycles apart, about the length of a register-port",
        "access, and the fetch of slot 1 follows the wrap by 49 cycles.",
        "In each of {trials} trials of one frame the host makes two accesses to the shadow",
        "that start {lead} cycles before the fetch of slot 511 in trial 0, so that they meet",
        "the fetches of slots 511 and 512 of the active bank, one in each macro. Even trials",
        "write slot 511 through PLAN and read slot 512 through PLAN_HIGH, odd trials read",
        "slot 511 and write slot 512. A swap request follows mid-frame. Then the host writes",
        "slot 512 through PLAN_HIGH, {wrap_lead} cycles before the frame wrap in trial 0, and",
        "reads slot 511 through PLAN. The write waits for the swap while it is pending and",
        "lands in the new shadow, the bank that has just stopped, and the read sees that",
        "bank. The frame syncs come one cycle early, so the sequencer moves one clk_smp cycle",
        "earlier against the accesses in every trial. Every write gives its slot a beam that",
        "neither bank holds there, so the records of slots 511 and 512 in the next frames",
        "show where each word landed and what each fetch read. The shadow's words are read",
        "back at the end.",
    ]

    def build(self):
        script = self.script
        self.load_beams((4, -6, 8, 2))
        plan_t = deep_plan({511: 0, 512: 1}, 513, frame_end=True, lengths={510: 48, 512: 224, 513: 48})
        self.frame = depth_frame_length(plan_t, 1024)
        fetch_511 = slot_start(plan_t, 510) - dm.LEAD_CYCLES
        wrap = slot_start(plan_t, 513) - dm.LEAD_CYCLES
        lead, wrap_lead = 27, 27
        self.facts.update(frame=f"{self.frame:,}", trials=self.trials, lead=lead, wrap_lead=wrap_lead)

        # plan T in both banks, u_plan_b first
        script.write(dm.ADDR_LOOP, LOOP_DEEP, note="LOOP with the plan-depth bit set")
        self.load_slots(plan_t, range(len(plan_t)), note="plan T in u_plan_b")
        script.write(CTRL, SWAP, note="plan T goes live at once in u_plan_b")
        first = script.bound + 50
        self.load_slots(plan_t, range(len(plan_t)), note="plan T in u_plan_a")
        ready = next(k for k in range(100) if first + k * self.frame + fetch_511 - lead >= script.bound + 100)
        count = ready + self.trials + 3
        shifts = {index: -1 for index in range(ready + 1, ready + self.trials + 1)}
        self.syncs = origin = self.frame_syncs(first, count, shifts)
        self.frame_plans = [(plan_t, 1024)] * count

        # The words each bank holds, to pick a beam for each write that
        # neither bank holds in that slot
        banks = [list(plan_t), list(plan_t)]
        active = 1

        def new_word(slot, bank):
            held = {banks[0][slot] >> 20 & 0xFF, banks[1][slot] >> 20 & 0xFF}
            beam = next(b for b in range(4) if b not in held)
            banks[bank][slot] = (banks[bank][slot] & ~(0xFF << 20)) | beam << 20
            return banks[bank][slot]

        for trial in range(self.trials):
            grid = origin[ready] + trial * self.frame
            shadow = 1 - active
            note = f"trial {trial}:"
            if trial % 2 == 0:
                script.write(plan_address(511), new_word(511, shadow), at=grid + fetch_511 - lead,
                             note=f"{note} PLAN slot 511 written against the fetch of slot 511")
                script.read(plan_address(512), note=f"{note} PLAN_HIGH slot 512 read against the fetch of slot 512")
            else:
                script.read(plan_address(511), at=grid + fetch_511 - lead,
                            note=f"{note} PLAN slot 511 read against the fetch of slot 511")
                script.write(plan_address(512), new_word(512, shadow),
                             note=f"{note} PLAN_HIGH slot 512 written against the fetch of slot 512")
            script.write(CTRL, SWAP, at=grid + fetch_511 - lead + 200, note=f"{note} swap request")
            active, shadow = shadow, active
            script.write(plan_address(512), new_word(512, shadow), at=grid + wrap - wrap_lead,
                         note=f"{note} PLAN_HIGH slot 512 written against the swap at the wrap")
            script.read(plan_address(511), note=f"{note} PLAN slot 511 of the new shadow")

        # end
        last = origin[ready + self.trials]
        script.read(STATUS, mask=NO_FRAMES, at=last + 300, note="active bank after the trials")
        for slot in (510, 511, 512, 513):
            script.read(plan_address(slot), note=f"shadow slot {slot} at the end")
        script.drain(400, at=origin[count - 1] + 100)
        script.end(at=script.bound)
        self.cycles = origin[count - 1] + 300
        self.trial_frames = range(ready, ready + self.trials + 2)

    def extra_checks(self, model):
        problems = []
        for frame in self.trial_frames:
            seen = frame_slots(model, 0, frame)
            if seen != [511, 512]:
                problems.append(f"frame {frame} gives slots {seen}, intended 511 and 512")
        for dwell in model.dwells:
            if dwell.result is None or not dwell.result["detected"]:
                problems.append(f"dwell of frame {dwell.frame} slot {dwell.slot} not detected")
        beams = {(d.frame, d.slot): d.beam for d in model.dwells}
        changed = sum(beams.get((frame, slot)) != beams.get((frame - 1, slot))
                      for frame in self.trial_frames for slot in (511, 512))
        if changed < len(self.trial_frames):
            problems.append(f"only {changed} records of slots 511 and 512 change their beam")
        return problems


class StaleHighPlan1024(StaleHigh):
    name = f"{DERIVATIVE}/stale_high"
    level = dm.PLAN1024
    summary = [
        "The run stale_high on the 1,024-slot derivative, with its samples and operations.",
        "PLAN_HIGH holds the earlier plan in u_plan_b's high macros, and with LOOP bit 27 clear",
        "slot 511 ends each frame of plan P. ID and word 0 of each record (slot number in bits",
        "14:5, frame count modulo 32 in bits 4:0) read as the derivative gives them.",
        "",
    ] + StaleHigh.summary


DERIVATIVE_SCENARIOS = [
    on_derivative(Workload), on_derivative(Tracking), on_derivative(PlanSwap),
    on_derivative(RegisterPort, unlisted=(0x006, 0x1FF, 0xA00, 0xFFF),
                  note=["The unlisted address 0x800 of the 512-slot run is PLAN_HIGH here, so 0xA00 is",
                        "read in its place."]),
    on_derivative(PatternRace), on_derivative(DwellLogRun), on_derivative(Threshold),
    on_derivative(ResetSmp), on_derivative(ResetFab), on_derivative(ResetCfg), on_derivative(ResetMinimum),
    on_derivative(Masks), PlanDepth, PlanBoundary, StaleHighPlan1024,
] + [on_derivative(scenario) for scenario in RULE_SCENARIOS + RULES_18_SCENARIOS + RULES_19_SCENARIOS
      + SEQUENCER_SCENARIOS]


def main():
    global LENGTH
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--length", type=int, default=LENGTH, help="correlator length L")
    arguments = parser.parse_args()
    LENGTH = arguments.length

    digest = hashlib.sha256()
    chosen = [s for s in SCENARIOS + DERIVATIVE_SCENARIOS if not arguments.names or s.name in arguments.names]
    for scenario_class in chosen:
        try:
            scenario, model, beats = generate(scenario_class())
        except CaseError as problem:
            print(f"error: {problem}", file=sys.stderr)
            return 1
        files = write_case(scenario, model, beats, arguments.out / scenario.name)
        size = sum(len(text) for text in files.values())
        for name in sorted(files):
            digest.update(f"{scenario.name}/{name}\n".encode())
            digest.update(files[name].encode())
        print(f"{scenario.name:18s} {len(beats):6d} cycles {len(model.expected_records()):4d} records "
              f"{len(scenario.script.ops):4d} operations {size:8d} bytes")
    print(f"checksum {digest.hexdigest()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
