#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py    power by unit, group and clock network
# ----------------------------------------------------------------------------
"""Power of a final layout in the idle and full-load windows of the
sustained workload, by unit, group and part of the clock network, with the
activity behind it; the load-enable shares of register groups from an RTL
run with load probes; and the comparison of two layouts.

The windows and their activity are those of the idle-ratio check: the
workload runs on the final netlist, and the activity of each window is the
difference of two runs' files, annotated pin by pin.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_ratio  # noqa: E402
import netlist  # noqa: E402

# Units by instance of the top, in the order of the data flow
UNITS = [
    ("u_front_end", "front end"),
    ("u_correlator", "correlator"),
    ("u_meter", "power meter"),
    ("u_tracker", "tracker"),
    ("u_comparator", "comparator"),
    ("u_gate_control", "sequencer"),
    ("u_arbiter", "SRAM arbiter"),
    ("u_log_control", "log control"),
    ("u_cfg_bridge", "cfg bridge"),
    ("u_register_port", "register port"),
    ("u_record_stream", "record stream"),
    ("u_reset", "reset"),
]
TOP_LEVEL = "top level"
SRAM_WRAPPERS = "SRAM wrappers"
SPARES = "spare cells"
PORTS = "at the ports"
WRAPPERS = ("u_plan_a", "u_plan_b", "u_pattern", "u_stat_power", "u_stat_timing", "u_log_a", "u_log_b")

# Names that the clock tree stage gives its trunk cells, and those of the
# tree builder's leaf cells
TRUNK = re.compile(r"^(clk_smp|clk_fab|clk_cfg|g_[a-z]+|u_[a-z_]+?_g_[a-z]+)_(root|free|head|hub|tap)")
LEAF = re.compile(r"^(clkbuf|clkload)_")
CLOCK_PARTS = ["trunk", "leaf buffers", "fine gates", "regional gates", "other"]

WINDOWS = ["idle", "full", "clock"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]

# Agreement asked of sums that are made in two ways
TOLERANCE = 0.002


class Failure(Exception):
    pass


def milliwatts(watts):
    return 1000.0 * watts


def scripts_digest():
    here = os.path.dirname(os.path.abspath(__file__))
    text = hashlib.sha256()
    for name in ("power_report.py", "power_report.tcl", "idle_ratio.py", "netlist.py", "checks_common.tcl"):
        with open(os.path.join(here, name), "rb") as handle:
            text.update(handle.read())
    return text.hexdigest()[:16]


def file_digest(path):
    text = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            text.update(block)
    return text.hexdigest()[:16]


def ratio(part, whole):
    return part / whole if whole else 0.0


# ============================================================================
# Report text
# ============================================================================

class Report:
    """Numbered sections of tables; a section left without a row fails."""

    def __init__(self, title):
        self.lines = [title, "=" * len(title)]
        self.sections = []

    def section(self, title, note=""):
        self.sections.append([title, 0])
        heading = f"{len(self.sections)} {title}"
        self.lines += ["", heading, "-" * len(heading), ""]
        if note:
            self.lines += wrap(note) + [""]

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows, widths):
        def render(cells):
            parts = []
            for cell, width in zip(cells, widths):
                text = str(cell)
                parts.append(text.ljust(-width) if width < 0 else text.rjust(width))
            return "  ".join(parts).rstrip()
        self.lines.append(render(header))
        self.lines.append("  ".join("-" * abs(width) for width in widths))
        for row in rows:
            self.lines.append(render(row))
            if self.sections:
                self.sections[-1][1] += 1

    def empty(self):
        return [title for title, rows in self.sections if not rows]

    def text(self):
        return "\n".join(self.lines) + "\n"


def wrap(text, width=78):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}".strip()
    return lines + ([current] if current else [])


def mw(watts):
    return f"{milliwatts(watts):.3f}"


# ============================================================================
# Classes of the netlist
# ============================================================================

def named_unit(inst):
    head = inst.split(".")[0]
    for name, label in UNITS:
        if head == name:
            return label
    if head in WRAPPERS:
        return SRAM_WRAPPERS
    if inst.startswith("spare_"):
        return SPARES
    return None


class Classes:
    """Kind (flop, sram, clock or comb), unit, clock region and clock part
    of every instance of a final netlist."""

    def __init__(self, design, clocks):
        self.design = design
        self.kind = {}
        self.part = {}
        self.domain = {}
        self.rule = Counter()
        self._clock_cells(clocks)
        self._registers()
        units = {}
        regions = {}
        for inst, kind in self.kind.items():
            cell = design.cell(inst)
            if kind == "flop":
                units[inst] = named_unit(inst) or TOP_LEVEL
                regions[inst] = self._region(inst, cell.clock_pins)
            elif kind == "sram":
                units[inst] = SRAM_WRAPPERS
                regions[inst] = self._region(inst, ["clk0"])
            elif kind == "clock" and cell.is_gate:
                units[inst] = named_unit(inst) or TOP_LEVEL
                regions[inst] = self._region(inst, cell.clock_pins)
            elif inst.startswith("spare_"):
                units[inst] = regions[inst] = SPARES
        self.unit = self._spread(units, self.rule)
        self.region = self._spread(regions, Counter())

    def _clock_cells(self, clocks):
        design = self.design
        for port in clocks:
            queue = deque([design.netlist.net(port)])
            seen = set()
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in design.loads.get(net, []):
                    cell = design.cell(inst)
                    if cell.follower() is None and not (cell.is_gate and pin in cell.clock_pins):
                        continue
                    self.kind[inst] = "clock"
                    self.domain[inst] = port
                    queue.extend(design.pin_net(inst, out) for out in cell.outputs if design.pin_net(inst, out))
        for inst in self.kind:
            cell = design.cell(inst)
            if cell.is_gate:
                self.part[inst] = "fine gates" if re.search(r"(^|\.)fg_\w+\.", inst) else "regional gates"
            elif TRUNK.match(inst):
                self.part[inst] = "trunk"
            elif LEAF.match(inst):
                self.part[inst] = "leaf buffers"
            else:
                self.part[inst] = "other"

    def _registers(self):
        design = self.design
        for inst, (cell_name, pins) in design.netlist.instances.items():
            if inst in self.kind:
                continue
            cell = design.cells[cell_name]
            if cell.is_macro:
                self.kind[inst] = "sram"
            elif cell.is_flop:
                self.kind[inst] = "flop"
                for pin in cell.clock_pins:
                    if pin in pins and not inst.startswith("spare_"):
                        self.domain[inst] = design.clock_source(inst, pin)[0]
            else:
                self.kind[inst] = "comb"

    def _region(self, inst, clock_pins):
        """The regional gate ahead of a clock pin, or the free clock."""
        if inst.startswith("spare_"):
            return SPARES
        for pin in clock_pins:
            if pin in self.design.netlist.instances[inst][1]:
                port, gates = self.design.clock_source(inst, pin)
                if port is None:
                    return "no clock"
                return re.sub(r"\.u_icg$", "", gates[-1]) if gates else f"{port} free"
        return "no clock"

    def _inputs(self, inst):
        cell_name, pins = self.design.netlist.instances[inst]
        cell = self.design.cells[cell_name]
        for pin, net in pins.items():
            if cell.pins.get(pin.split("[")[0]) == "input":
                driver = self.design.driver.get(net)
                if driver is not None and driver[0] is not None:
                    yield driver[0]

    def _spread(self, seeds, rule):
        """Labels of the seeds (registers, SRAMs and clock gates) spread to
        the combinational cells. Breadth first backward from the seeds, a
        cell first met at depth d has its nearest seeds d cells ahead, and
        takes the votes of the cells through which it was met."""
        labels = dict(seeds)
        votes = {inst: Counter({label: 1}) for inst, label in seeds.items()}
        frontier = list(seeds)
        while frontier:
            reached = {}
            for inst in frontier:
                for source in self._inputs(inst):
                    if self.kind.get(source) == "comb" and source not in votes:
                        reached.setdefault(source, Counter()).update(votes[inst])
            votes.update(reached)
            for inst, counter in reached.items():
                labels[inst] = choose(counter)
                rule["forward"] += 1
            frontier = list(reached)

        for inst, kind in self.kind.items():
            if kind == "comb" and inst not in labels and self.design.cell(inst).outputs:
                labels[inst] = self._behind(inst, seeds) or PORTS
                rule["backward"] += 1
        for inst, kind in self.kind.items():
            if kind == "comb" and inst not in labels:
                owners = [driver[0] for net in self.design.netlist.instances[inst][1].values()
                          for driver in [self.design.driver.get(net)] if driver and driver[0]]
                labels[inst] = (labels.get(owners[0]) if owners else None) or PORTS
                rule["driver"] += 1
        return labels

    def _behind(self, start, seeds):
        seen = {start}
        frontier = [start]
        while frontier:
            found = Counter()
            following = []
            for inst in frontier:
                for source in self._inputs(inst):
                    if source in seen:
                        continue
                    seen.add(source)
                    if source in seeds:
                        found[seeds[source]] += 1
                    elif self.kind.get(source) == "comb":
                        following.append(source)
            if found:
                return choose(found)
            frontier = following
        return None


def choose(counter):
    best = max(counter.values())
    return min(label for label, count in counter.items() if count == best)


# ============================================================================
# Power table of the layout tool
# ============================================================================

def read_table(path):
    groups = {window: {} for window in WINDOWS}
    power = {window: {} for window in WINDOWS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "GROUP" and len(words) == 7:
                    groups[words[1]][words[2]] = [float(value) for value in words[3:]]
                elif words[0] == "INST" and len(words) == 6:
                    values = [float(value) for value in words[3:]]
                    # Of the clock-pin window only the internal power counts.
                    power[words[1]][words[2]] = values[0] if words[1] == "clock" else sum(values)
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                raise Failure(f"{path}:{number} cannot be read: {line.strip()[:80]}")
    for window in WINDOWS:
        missing = [group for group in GROUPS + ["Total"] if group not in groups[window]]
        if missing:
            raise Failure(f"the {window} window of {path} has no {', '.join(missing)} row")
        if not power[window]:
            raise Failure(f"the {window} window of {path} has no instance")
    for window in ("idle", "full"):
        total = sum(power[window].values())
        expect = groups[window]["Total"][3]
        if abs(total - expect) > TOLERANCE * expect:
            raise Failure(f"the instances of the {window} window add up to {milliwatts(total):.4f} mW, "
                          f"the timer's total is {milliwatts(expect):.4f} mW")
    return groups, power


# ============================================================================
# Activity
# ============================================================================

def read_window(path, scope):
    duration, unit, counts = idle_ratio.read_saif(path, scope.split("/"))
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", unit or "")
    if not match:
        raise Failure(f"{path} has the unreadable time unit {unit!r}")
    scale = int(match.group(1)) * idle_ratio.UNITS_NS[match.group(2)]
    return duration * scale, scale, counts


PIN_LINE = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG) \d+\))+)\)$")
FIXED_LINE = re.compile(r'^(\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(DESIGN .*\)|\(DIVIDER .*\)|'
                        r'\(TIMESCALE .*\)|\(DURATION \d+\)|\(NET|\)|)$')


def clock_only(full, out, flops, scope_depth):
    """Writes the full window again with every pin of every flop but its
    clock pins held still: no toggle, the same time at each level."""
    held = 0
    instances = 0
    inst = None
    with open(full) as source, open(out + ".new", "w") as target:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                instances += 1
                inst = idle_ratio.unescape(text.split(None, 1)[1]) if instances > scope_depth else None
            elif PIN_LINE.match(text):
                pin = idle_ratio.unescape(PIN_LINE.match(text).group(1))
                if inst in flops and pin not in flops[inst]:
                    line = re.sub(r"\((TC|IG) \d+\)", r"(\1 0)", line)
                    held += 1
            elif not FIXED_LINE.match(text):
                raise Failure(f"{full}:{number} cannot be read: {text[:80]}")
            target.write(line)
    os.replace(out + ".new", out)
    if not held:
        raise Failure(f"no flop pin was found in {full}")
    return held


def simulate_windows(args, out):
    """The workload's markers and the activity of the idle and full-load
    windows, as the idle-ratio check makes them."""
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        for path in args.model + [args.netlist] + args.bench:
            if not os.path.exists(path):
                raise Failure(f"{path} does not exist")
            handle.write(path + "\n")

    def simulate(log, extra=""):
        command = args.simulate.format(files=shlex.quote(files), top=args.bench_top,
                                       arguments=f"{args.arguments} {extra}".strip())
        idle_ratio.run(command, log, args.timeout)
        return idle_ratio.read_markers(log)

    markers = simulate(os.path.join(out, "markers.log"))
    saifs = []
    for index, start in enumerate(markers):
        saif = os.path.join(out, f"from_{index}.saif")
        log = os.path.join(out, f"from_{index}.log")
        options = args.activity.format(saif=shlex.quote(saif), scope_dotted=args.scope.replace("/", "."),
                                       from_ns=start, from_ps=1000 * start)
        if simulate(log, options) != markers:
            raise Failure(f"the run of {log} moved the markers")
        saifs.append(saif)

    design = netlist.Netlist(args.netlist, args.top)
    windows = {"idle": os.path.join(out, "idle.saif"), "full": os.path.join(out, "full.saif")}
    idle_ratio.window(saifs[0], saifs[1], markers[1] - markers[0], args.scope, design, windows["idle"])
    idle_ratio.window(saifs[2], saifs[3], markers[3] - markers[2], args.scope, design, windows["full"])
    return markers, design, windows


def clock_periods(path):
    with open(path) as handle:
        return {clock["port"]: float(clock["period_ns"]) for clock in json.load(handle)["clocks"]}


# ============================================================================
# Measure
# ============================================================================

def clear(folder, names):
    os.makedirs(folder, exist_ok=True)
    for name in names:
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))


def measure(args):
    clear(args.out, ["report.txt", "summary.json", "power_table.txt"])
    periods = clock_periods(args.design)
    for path in (args.layout_db, args.spef, args.sdc):
        if not os.path.exists(path):
            raise Failure(f"{path} does not exist")

    markers, plain, windows = simulate_windows(args, args.out)
    design = netlist.Design(plain, netlist.read_liberty(args.liberty))
    classes = Classes(design, args.clock)

    flops = {inst: design.cell(inst).clock_pins for inst, kind in classes.kind.items() if kind == "flop"}
    windows["clock"] = os.path.join(args.out, "clock.saif")
    held = clock_only(windows["full"], windows["clock"], flops, len(args.scope.split("/")))

    # Power of every instance in each window
    table = os.path.join(args.out, "power_table.txt")
    os.environ.update(CHECK_NAME="power_layout", CHECK_DB=args.layout_db, CHECK_SPEF=args.spef, CHECK_SDC=args.sdc,
                      CHECK_LIBS=" ".join(args.liberty), CHECK_SCOPE=args.scope, CHECK_CLOCKS=" ".join(args.clock),
                      CHECK_POWER_TABLE=table, CHECK_WINDOWS=" ".join(f"{name} {windows[name]}" for name in WINDOWS))
    log = os.path.join(args.out, "layout.log")
    status = idle_ratio.run(args.layout.format(script=shlex.quote(args.script)), log, args.timeout)
    with open(log) as handle:
        layout_lines = [line.rstrip() for line in handle if not line.startswith(("[INFO", "read ", "generated-by"))]
    if status != 0 or "CHECK power_layout PASS 3" not in layout_lines:
        for line in layout_lines[-15:]:
            print(line)
        raise Failure(f"the layout tool did not measure the windows (exit {status}, {log})")
    groups, power = read_table(table)

    # Instances of the netlist against those of the layout
    missing = [inst for inst in classes.kind if inst not in power["full"]]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power, such as {', '.join(missing[:3])}")
    stray = [inst for inst in power["full"] if inst not in classes.kind and (power["full"][inst] or power["idle"][inst])]
    if stray:
        raise Failure(f"{len(stray)} instances with power are not in the netlist, such as {', '.join(stray[:3])}")

    duration_ns, scale, counts = read_window(windows["full"], args.scope)
    summary = {
        "label": args.label, "scripts": scripts_digest(), "markers": markers, "period_ns": periods["clk_smp"],
        "layout": {"db": args.layout_db, "digest": file_digest(args.layout_db),
                   "spef": args.spef, "spef_digest": file_digest(args.spef), "netlist": args.netlist},
    }
    report = Report(f"Power of {args.label}")
    write_windows(report, args, markers, periods, layout_lines, held)
    write_groups(report, summary, groups)
    write_units(report, summary, classes, power, groups)
    write_regions(report, summary, classes, power)
    write_clock(report, summary, classes, power, groups)
    write_toggles(report, summary, classes, counts, duration_ns, periods)
    write_srams(report, summary, design, classes, power, counts, duration_ns, scale, periods)
    write_rule(report, classes)

    empty = report.empty()
    if empty:
        raise Failure(f"the report has no rows in {', '.join(empty)}")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    return report, summary


def write_windows(report, args, markers, periods, layout_lines, held):
    report.section("Layout and windows",
                   "The sustained workload runs on the final netlist from a random start state. Power is that of "
                   "the typical corner (tt_025C_1v80) with the extracted parasitics of the layout. The SRAMs rest "
                   "on the kit's typical-only view, so their figures are estimates.")
    smp = periods["clk_smp"]
    rows = [
        ("layout", args.layout_db, file_digest(args.layout_db)),
        ("parasitics", args.spef, file_digest(args.spef)),
        ("netlist", args.netlist, file_digest(args.netlist)),
        ("constraints", args.sdc, file_digest(args.sdc)),
    ]
    report.table(("File", "Path", "SHA-256"), rows, (-12, -60, -16))
    report.line()
    rows = [
        ("idle", markers[0], markers[1], markers[1] - markers[0], f"{(markers[1] - markers[0]) / smp:.0f}"),
        ("full load", markers[2], markers[3], markers[3] - markers[2], f"{(markers[3] - markers[2]) / smp:.0f}"),
    ]
    report.table(("Window", "From (ns)", "To (ns)", "Length (ns)", "clk_smp cycles"), rows, (-10, 10, 10, 12, 15))
    report.line()
    for line in layout_lines:
        if re.match(r"^\s+(idle|full|clock)\s+\d+ pins from the file", line):
            report.line(line.strip())
    report.line(f"clock  full window with {held} flop pins other than clock pins held still")


def write_groups(report, summary, groups):
    report.section("Groups",
                   "The timer's groups: sequential cells, combinational cells and the clock network (its buffers "
                   "and gates with the wires that they drive). SRAM power is an estimate and is kept apart from the "
                   "standard cells.")
    rows = []
    totals = {"idle": 0.0, "full": 0.0}
    for group in CELL_GROUPS:
        idle, full = groups["idle"][group][3], groups["full"][group][3]
        totals["idle"] += idle
        totals["full"] += full
        rows.append((group, mw(idle), mw(full), f"{100 * ratio(full, sum(groups['full'][name][3] for name in CELL_GROUPS)):.1f}"))
    rows.append(("standard cells", mw(totals["idle"]), mw(totals["full"]), "100.0"))
    rows.append(("SRAM (estimate)", mw(groups["idle"]["Macro"][3]), mw(groups["full"]["Macro"][3]), ""))
    report.table(("Group", "Idle (mW)", "Full (mW)", "Share (%)"), rows, (-16, 10, 10, 9))
    report.line()
    report.line(f"Idle over full load, standard cells: {100 * ratio(totals['idle'], totals['full']):.1f} %")
    summary["groups"] = {window: {group: groups[window][group][3] for group in GROUPS} for window in ("idle", "full")}
    summary["standard_cells"] = totals


def unit_order(units):
    order = [label for _, label in UNITS] + [TOP_LEVEL, SRAM_WRAPPERS, SPARES, PORTS]
    return [unit for unit in order if unit in units]


def write_units(report, summary, classes, power, groups):
    report.section("Units",
                   "Registers and SRAM wrappers go by their instance path, and combinational cells by the rule of "
                   "the last section. Clock buffers and gates form the clock network row. The clock pins of a "
                   "unit's flops (their part of the flop power, as in the clock network section) are part of its "
                   "sequential power.")
    table = {}
    for inst, kind in classes.kind.items():
        if kind in ("clock", "sram"):
            continue
        unit = classes.unit[inst]
        entry = table.setdefault(unit, Counter())
        entry["flops" if kind == "flop" else "cells"] += 1
        entry[f"{kind} full"] += power["full"][inst]
        entry["idle"] += power["idle"][inst]
        if kind == "flop":
            entry["pins"] += power["clock"][inst]
    missing = [label for _, label in UNITS if not table.get(label, {}).get("flops")]
    if missing:
        raise Failure(f"no register of {', '.join(missing)} in the netlist")
    clock = Counter()
    for inst, kind in classes.kind.items():
        if kind == "clock":
            clock["cells"] += 1
            clock["full"] += power["full"][inst]
            clock["idle"] += power["idle"][inst]

    rows = []
    totals = Counter()
    for unit in unit_order(table):
        entry = table[unit]
        full = entry["flop full"] + entry["comb full"]
        totals.update({"flops": entry["flops"], "cells": entry["cells"], "seq": entry["flop full"],
                       "pins": entry["pins"], "comb": entry["comb full"], "full": full, "idle": entry["idle"]})
        rows.append((unit, entry["flops"], entry["cells"], mw(entry["flop full"]), mw(entry["pins"]),
                     mw(entry["comb full"]), mw(full), mw(entry["idle"])))
    rows.append(("clock network", "", clock["cells"], "", "", "", mw(clock["full"]), mw(clock["idle"])))
    rows.append(("standard cells", totals["flops"], totals["cells"] + clock["cells"], mw(totals["seq"]),
                 mw(totals["pins"]), mw(totals["comb"]), mw(totals["full"] + clock["full"]),
                 mw(totals["idle"] + clock["idle"])))
    report.table(("Unit", "Flops", "Cells", "Seq full", "Clock pins", "Comb full", "Full (mW)", "Idle (mW)"),
                 rows, (-16, 6, 6, 9, 10, 9, 9, 9))

    # The same cells as the timer's groups, or the split is wrong
    for window in ("idle", "full"):
        mine = totals[window] + clock[window]
        timer = sum(groups[window][group][3] for group in CELL_GROUPS)
        if abs(mine - timer) > TOLERANCE * timer:
            raise Failure(f"the units of the {window} window add up to {milliwatts(mine):.4f} mW, "
                          f"the timer's standard cells to {milliwatts(timer):.4f} mW")
    for window in ("idle", "full"):
        timer = groups[window]["Clock"][3]
        if abs(clock[window] - timer) > TOLERANCE * timer:
            raise Failure(f"the clock cells traced from the clock ports take {milliwatts(clock[window]):.4f} mW "
                          f"in the {window} window, the timer's clock network {milliwatts(timer):.4f} mW")
    summary["units"] = {unit: {"flops": table[unit]["flops"], "cells": table[unit]["cells"],
                               "full": table[unit]["flop full"] + table[unit]["comb full"],
                               "sequential": table[unit]["flop full"], "clock_pins": table[unit]["pins"],
                               "idle": table[unit]["idle"]} for unit in table}


def region_order(regions):
    first = ["clk_smp free", "g_fe", "g_corr", "g_meter", "g_track", "clk_fab free", "u_record_stream.g_fab",
             "clk_cfg free", "u_register_port.g_cfg"]
    last = [SPARES, "no clock", PORTS]
    middle = sorted(region for region in regions if region not in first + last)
    return [region for region in first + middle + last if region in regions]


def write_regions(report, summary, classes, power):
    report.section("Clock regions",
                   "The same cells by the clock that their registers take: the free-running clock of each domain, "
                   "or the regional gate that it passes last. Combinational cells go by the rule of the last "
                   "section, with regions in place of units, and SRAM wrappers by the clock of port 0.")
    table = {}
    for inst, kind in classes.kind.items():
        if kind in ("clock", "sram"):
            continue
        entry = table.setdefault(classes.region[inst], Counter())
        entry["flops" if kind == "flop" else "cells"] += 1
        entry["full"] += power["full"][inst]
        entry["idle"] += power["idle"][inst]
    rows = [(region, table[region]["flops"], table[region]["cells"], mw(table[region]["full"]),
             mw(table[region]["idle"])) for region in region_order(table)]
    report.table(("Region", "Flops", "Cells", "Full (mW)", "Idle (mW)"), rows, (-24, 6, 6, 9, 9))
    summary["regions"] = {region: {"flops": table[region]["flops"], "full": table[region]["full"],
                                   "idle": table[region]["idle"]} for region in table}


def write_clock(report, summary, classes, power, groups):
    report.section("Clock network",
                   "The trunk is what the clock tree stage places by plan: root, free-running and gate head "
                   "buffers, hubs, taps and their balance delays. Leaf buffers are those that the tree builder adds "
                   "below the taps. The flop clock pins are the internal power of every flop in a second report of "
                   "the full-load window in which every flop pin but its clock pin is held still (no toggle, the "
                   "same time at each level); the rest of a flop's internal power follows its data.")
    parts = {part: Counter() for part in CLOCK_PARTS}
    cells = {part: Counter() for part in CLOCK_PARTS}
    masters = {part: Counter() for part in CLOCK_PARTS}
    for inst, part in classes.part.items():
        parts[part]["full"] += power["full"][inst]
        parts[part]["idle"] += power["idle"][inst]
        master = classes.design.cell(inst).name.replace("sky130_fd_sc_hd__", "")
        cells[part][master] += 1
        masters[part][master] += power["full"][inst]
    if parts["other"]["full"] or cells["other"]:
        others = sorted(inst for inst, part in classes.part.items() if part == "other")
        report.line(f"Clock cells of no known kind: {', '.join(others[:5])}")
    pins = sum(power["clock"][inst] for inst, kind in classes.kind.items() if kind == "flop")
    pins_by_domain = Counter()
    for inst, kind in classes.kind.items():
        if kind == "flop" and inst in classes.domain:
            pins_by_domain[classes.domain[inst]] += power["clock"][inst]

    rows = []
    for part in CLOCK_PARTS:
        if part == "other" and not cells["other"]:
            continue
        mix = ", ".join(f"{count} {name} {milliwatts(masters[part][name]):.3f}"
                        for name, count in cells[part].most_common(3))
        rows.append((part, sum(cells[part].values()), mw(parts[part]["idle"]), mw(parts[part]["full"]), mix))
    network = sum(parts[part]["full"] for part in CLOCK_PARTS)
    rows.append(("clock cells", sum(sum(count.values()) for count in cells.values()),
                 mw(sum(parts[part]["idle"] for part in CLOCK_PARTS)), mw(network), ""))
    flops = sum(1 for kind in classes.kind.values() if kind == "flop")
    rows.append(("flop clock pins", flops, "", mw(pins), ", ".join(
        f"{domain} {milliwatts(value):.3f}" for domain, value in sorted(pins_by_domain.items()))))
    rows.append(("with clock pins", "", "", mw(network + pins), ""))
    report.table(("Part", "Cells", "Idle (mW)", "Full (mW)", "Cells and their full-load mW"), rows,
                 (-16, 6, 9, 9, -44))
    summary["clock"] = {part: parts[part]["full"] for part in CLOCK_PARTS}
    summary["clock"]["flop clock pins"] = pins


def write_toggles(report, summary, classes, counts, duration_ns, periods):
    report.section("Flops whose data changes",
                   "For the flops of each unit, the share of its clock's full-load cycles on which D differs from "
                   "Q at a clock edge: toggles of Q over the cycles of the window. A flop behind a shut gate does "
                   "not count the cycles on which it could not load.")
    by_unit = {}
    unconnected = 0
    for inst, kind in classes.kind.items():
        if kind != "flop" or inst.startswith("spare_"):
            continue
        cell_name, pins = classes.design.netlist.instances[inst]
        output = next((pin for pin in ("Q", "Q_N") if pin in pins), None)
        if output is None:
            unconnected += 1
            continue
        values = counts.get((inst, output))
        if values is None:
            raise Failure(f"{inst}/{output} has no activity in the full-load window")
        domain = classes.domain.get(inst)
        if domain not in periods:
            raise Failure(f"{inst} has a clock of no known period ({domain})")
        cycles = duration_ns / periods[domain]
        by_unit.setdefault(classes.unit[inst], []).append((values.get("TC", 0) / cycles, domain))
    rows = []
    shares = {}
    for unit in unit_order(by_unit):
        values = [share for share, _ in by_unit[unit]]
        domains = sorted({domain.replace("clk_", "") for _, domain in by_unit[unit]})
        quiet = sum(1 for share in values if share < 0.01)
        mean = sum(values) / len(values)
        shares[unit] = mean
        rows.append((unit, "/".join(domains), len(values), f"{100 * mean:.2f}", f"{100 * max(values):.1f}",
                     quiet, f"{100 * quiet / len(values):.0f}"))
    report.table(("Unit", "Clock", "Flops", "D!=Q (%)", "Most (%)", "Under 1 %", "Of flops (%)"), rows,
                 (-16, -11, 6, 8, 8, 9, 12))
    if unconnected:
        report.line()
        report.line(f"{unconnected} flops have no Q connected and are left out.")
    summary["data_changes"] = shares


def write_srams(report, summary, design, classes, power, counts, duration_ns, scale, periods):
    report.section("SRAMs",
                   "Accesses per cycle are the share of the window in which a port's chip select is low, which is "
                   "one access per cycle of the port's clock while it is low. Clock edges count rising edges at the "
                   "port's clock pin per cycle of its clock. Power is the macro's typical view (estimate).")
    rows = []
    figures = {}
    srams = sorted(inst for inst, kind in classes.kind.items() if kind == "sram")
    if not srams:
        raise Failure("the netlist has no SRAM")
    for inst in srams:
        entry = [inst.split(".")[0]]
        figure = {}
        for port in ("0", "1"):
            select = counts.get((inst, f"csb{port}"))
            clock = counts.get((inst, f"clk{port}"))
            if select is None or clock is None:
                raise Failure(f"{inst} has no activity at csb{port} or clk{port}")
            domain, _ = design.clock_source(inst, f"clk{port}")
            low = select.get("T0", 0) * scale / duration_ns
            if domain in periods:
                cycles = duration_ns / periods[domain]
                edges = clock.get("TC", 0) / 2 / cycles
                entry += [domain, f"{low:.4f}", f"{edges:.3f}"]
            else:
                edges = 0.0
                entry += ["tied", f"{low:.4f}", "-"]
            figure[f"port{port}"] = {"clock": domain, "accesses": low, "edges": edges}
        entry.append(mw(power["full"][inst]))
        rows.append(entry)
        figures[inst.split(".")[0]] = figure
    report.table(("SRAM", "Port 0", "Access", "Edges", "Port 1", "Access", "Edges", "Full (mW)"), rows,
                 (-14, -8, 7, 6, -8, 7, 6, 9))
    summary["srams"] = figures


def write_rule(report, classes):
    report.section("Attribution of combinational cells",
                   "A combinational cell goes with the registers that its output reaches first, counted in cells "
                   "through combinational logic: registers and clock gates by their instance path, SRAM pins to the "
                   "SRAM wrappers. Where registers of several units are equally near, the unit reached by more paths "
                   "of that length wins, then the first by name. A cell whose output reaches no register goes with "
                   "the registers nearest behind it, and an antenna diode with the cell that drives its net.")
    names = {"forward": "forward cone", "backward": "nearest registers behind", "driver": "driver of its net"}
    rows = [(names[rule], count) for rule, count in sorted(classes.rule.items())]
    report.table(("Rule", "Cells"), rows, (-26, 7))


# ============================================================================
# Load enables
# ============================================================================

LOAD_LINE = re.compile(r"^LOAD (\S+) (\S+) (\d+)\s*$")


def loads(args):
    clear(args.out, ["report.txt", "loads.json"])
    missing = [path for path in args.probe if not os.path.exists(path)]
    if missing:
        raise Failure(f"the load probes {', '.join(missing)} do not exist")
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(args.design)
    rtl = [os.path.join(root, path) for path in design["files"]]
    period = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}[args.clock]

    # Probes are read with implicit nets off, so that a probe that names a
    # signal the RTL lacks breaks the run instead of counting a new net.
    strict, relaxed = os.path.join(args.out, "nets_none.sv"), os.path.join(args.out, "nets_wire.sv")
    with open(strict, "w") as handle:
        handle.write("`default_nettype none\n")
    with open(relaxed, "w") as handle:
        handle.write("`default_nettype wire\n")
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in args.model + rtl + [args.counter, strict] + args.probe + [relaxed] + args.bench:
            if not os.path.exists(path):
                raise Failure(f"{path} does not exist")
            handle.write(path + "\n")

    def simulate(log, extra=""):
        command = args.simulate.format(files=shlex.quote(files), top=args.bench_top,
                                       arguments=f"{args.arguments} {extra}".strip())
        status = idle_ratio.run(command, log, args.timeout)
        if status != 0:
            with open(log) as handle:
                errors = [line.strip() for line in handle if "error" in line.lower()]
            raise Failure(f"the run of {log} failed (exit {status})" + (f": {errors[0]}" if errors else ""))
        return idle_ratio.read_markers(log)

    markers = simulate(os.path.join(args.out, "markers.log"))
    log = os.path.join(args.out, "loads.log")
    if simulate(log, f"+load_from_ns={markers[2]} +load_to_ns={markers[3]}") != markers:
        raise Failure(f"the run of {log} moved the markers")

    prefix = args.scope.replace("/", ".") + "."
    found = {}
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("LOAD"):
                continue
            match = LOAD_LINE.match(line)
            if not match:
                raise Failure(f"{log}:{number} cannot be read: {line.strip()[:80]}")
            path, group, count = match.group(1), match.group(2), int(match.group(3))
            if not path.startswith(prefix) or "." not in path[len(prefix):]:
                raise Failure(f"{log}:{number}: the probe {path} is not inside a unit of {prefix[:-1]}")
            # A group is named by its bare name, under the instance that
            # holds its counter, or by its whole key, which must start in the
            # unit that the counter sits in.
            inside = path[len(prefix):]
            if "." in group:
                if group.split(".")[0] != inside.split(".")[0]:
                    raise Failure(f"{log}:{number}: the group {group} is counted inside {inside}")
                key = group
            else:
                key = f"{inside.rsplit('.', 1)[0]}.{group}"
            if key in found:
                raise Failure(f"{log}:{number}: the group {key} is counted twice")
            found[key] = count
    if not found:
        raise Failure(f"{log} has no LOAD line")

    cycles = (markers[3] - markers[2]) / period
    report = Report(f"Load enables of {args.label}")
    report.section("Register groups",
                   f"Share of the {cycles:.0f} {args.clock} cycles of the full-load window ({markers[2]} to "
                   f"{markers[3]} ns) on which each group's load enable is asserted at an edge of its own clock, "
                   f"counted by the load probes on the RTL of {args.label}. A group on another clock counts the "
                   f"edges of that clock against the same {args.clock} cycles. A write of an unchanged value is a "
                   "load, and a group that never loads is marked.")
    def natural(key):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]
    rows = [(key, found[key], f"{100 * found[key] / cycles:.2f}", "" if found[key] else "never")
            for key in sorted(found, key=natural)]
    report.table(("Group", "Loads", "Share (%)", ""), rows, (-40, 7, 9, -5))
    report.line()
    report.line("Probes: " + ", ".join(args.probe))
    summary = {"label": args.label, "markers": markers, "cycles": cycles,
               "groups": {key: count / cycles for key, count in found.items()}}
    with open(os.path.join(args.out, "loads.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    return report, summary


# ============================================================================
# Comparison
# ============================================================================

SUMMARY_KEYS = ["label", "layout", "scripts", "markers", "groups", "standard_cells", "units", "regions", "clock",
                "data_changes", "srams"]


def compare(args):
    runs = []
    for path in (args.baseline, args.current):
        if not os.path.exists(path):
            raise Failure(f"{path} does not exist")
        with open(path) as handle:
            run = json.load(handle)
        missing = [key for key in SUMMARY_KEYS if key not in run]
        if missing:
            raise Failure(f"the summary {path} has no {', '.join(missing)} section")
        runs.append(run)
    base, current = runs
    if base["scripts"] != current["scripts"]:
        raise Failure("the two layouts were measured by different versions of the scripts")
    # Layouts at different clk_smp periods are compared by energy per cycle,
    # over windows of equal cycle counts.
    scale = {"base": 1.0, "current": 1.0}
    if args.per_cycle:
        for name, run in (("base", base), ("current", current)):
            if "period_ns" not in run:
                raise Failure(f"the summary of {run['label']} has no clk_smp period")
        scale = {"base": base["period_ns"], "current": current["period_ns"]}
    base_windows = [round((base["markers"][1] - base["markers"][0]) / scale["base"], 3),
                    round((base["markers"][3] - base["markers"][2]) / scale["base"], 3)]
    current_windows = [round((current["markers"][1] - current["markers"][0]) / scale["current"], 3),
                       round((current["markers"][3] - current["markers"][2]) / scale["current"], 3)]
    if base_windows != current_windows:
        unit = "clk_smp cycles" if args.per_cycle else "ns"
        raise Failure(f"the windows differ in length: {base_windows} and {current_windows} {unit}")

    report = Report(f"Power of {current['label']} against {base['label']}")
    report.section("Standard cells",
                   f"The baseline is {base['label']} ({base['layout']['db']}), the current layout "
                   f"{current['label']} ({current['layout']['db']}). Both are measured by the same script in the "
                   "same way: the sustained workload on the final netlist, tt_025C_1v80, extracted parasitics.")
    rows = []
    for group in CELL_GROUPS:
        old, new = base["groups"]["full"][group], current["groups"]["full"][group]
        rows.append((f"{group}, full", mw(old), mw(new), f"{100 * ratio(new, old):.1f}"))
    old_full, new_full = base["standard_cells"]["full"], current["standard_cells"]["full"]
    old_idle, new_idle = base["standard_cells"]["idle"], current["standard_cells"]["idle"]
    rows.append(("standard cells, full", mw(old_full), mw(new_full), f"{100 * ratio(new_full, old_full):.1f}"))
    rows.append(("standard cells, idle", mw(old_idle), mw(new_idle), f"{100 * ratio(new_idle, old_idle):.1f}"))
    rows.append(("SRAM (estimate), full", mw(base["groups"]["full"]["Macro"]), mw(current["groups"]["full"]["Macro"]),
                 f"{100 * ratio(current['groups']['full']['Macro'], base['groups']['full']['Macro']):.1f}"))
    report.table(("Power (mW)", "Baseline", "Current", "Ratio (%)"), rows, (-22, 10, 10, 9))

    report.section("Units, full load", "Standard-cell power of each unit without the clock network.")
    rows = []
    for unit in unit_order(set(base["units"]) | set(current["units"])):
        old = base["units"].get(unit, {}).get("full", 0.0)
        new = current["units"].get(unit, {}).get("full", 0.0)
        rows.append((unit, mw(old), mw(new), f"{milliwatts(new - old):+.3f}"))
    for part in CLOCK_PARTS:
        old, new = base["clock"].get(part, 0.0), current["clock"].get(part, 0.0)
        if old or new:
            rows.append((f"clock: {part}", mw(old), mw(new), f"{milliwatts(new - old):+.3f}"))
    report.table(("Unit (mW)", "Baseline", "Current", "Change"), rows, (-22, 10, 10, 9))

    share = 100 * ratio(new_full * scale["current"], old_full * scale["base"])
    idle_share = 100 * ratio(new_idle, new_full)
    faults = []
    what = "energy per clk_smp cycle" if args.per_cycle else "power"
    if share > args.ratio:
        faults.append(f"full-load standard-cell {what} is {share:.2f} % of {base['label']}'s, over {args.ratio:g} %")
    if not args.per_cycle and not args.idle_share_only and new_idle > old_idle:
        faults.append(f"idle standard-cell power {milliwatts(new_idle):.3f} mW is over {base['label']}'s "
                      f"{milliwatts(old_idle):.3f} mW")
    if idle_share > args.idle_share:
        faults.append(f"idle is {idle_share:.1f} % of full load, over {args.idle_share:.0f} %")
    report.section("Targets")
    if args.per_cycle:
        bound = milliwatts(old_full) * scale["base"] / scale["current"] * args.ratio / 100
        rows = [("full-load energy per cycle", f"at most {args.ratio:g} %", f"{share:.2f} %"),
                ("full load at this period", f"at most {bound:.2f} mW", f"{milliwatts(new_full):.3f} mW"),
                ("idle over full load", f"at most {args.idle_share:.0f} %", f"{idle_share:.1f} %")]
    elif args.idle_share_only:
        rows = [("full load against baseline", f"at most {args.ratio:.0f} %", f"{share:.1f} %"),
                ("idle over full load", f"at most {args.idle_share:.0f} %", f"{idle_share:.1f} %")]
    else:
        rows = [("full load against baseline", f"at most {args.ratio:.0f} %", f"{share:.1f} %"),
                ("idle against baseline", f"at most {milliwatts(old_idle):.3f} mW", f"{milliwatts(new_idle):.3f} mW"),
                ("idle over full load", f"at most {args.idle_share:.0f} %", f"{idle_share:.1f} %")]
    report.table(("Target", "Limit", "Measured"), rows, (-28, -18, 10))
    return report, faults, f"{share:.1f}/{idle_share:.1f}"


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("measure", help="power of one final layout")
    run.add_argument("--out", required=True)
    run.add_argument("--label", required=True)
    run.add_argument("--layout-db", required=True, help="final database or DEF")
    run.add_argument("--spef", required=True, help="typical parasitics")
    run.add_argument("--sdc", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--design", required=True, help="design file with the clock periods")
    run.add_argument("--liberty", action="append", required=True, help="typical cell and SRAM views")
    run.add_argument("--clock", action="append", required=True, help="clock ports")
    run.add_argument("--model", action="append", default=[])
    run.add_argument("--bench", nargs="+", required=True)
    run.add_argument("--bench-top", required=True)
    run.add_argument("--arguments", default="")
    run.add_argument("--scope", required=True)
    run.add_argument("--simulate", required=True)
    run.add_argument("--activity", required=True)
    run.add_argument("--layout", required=True, help="layout tool command with {script}")
    run.add_argument("--script", required=True)
    run.add_argument("--timeout", type=int, default=1800)

    probe = commands.add_parser("loads", help="load-enable shares of register groups on an RTL")
    probe.add_argument("--out", required=True)
    probe.add_argument("--label", required=True)
    probe.add_argument("--design", required=True, help="design file of the RTL, whose folder holds it")
    probe.add_argument("--clock", default="clk_smp")
    probe.add_argument("--counter", required=True)
    probe.add_argument("--probe", action="append", required=True)
    probe.add_argument("--model", action="append", default=[])
    probe.add_argument("--bench", nargs="+", required=True)
    probe.add_argument("--bench-top", required=True)
    probe.add_argument("--arguments", default="")
    probe.add_argument("--scope", required=True)
    probe.add_argument("--simulate", required=True)
    probe.add_argument("--timeout", type=int, default=1800)

    judge = commands.add_parser("compare", help="two layouts of one outline against the targets")
    judge.add_argument("--baseline", required=True, help="summary of the baseline")
    judge.add_argument("--current", required=True, help="summary of the current layout")
    judge.add_argument("--ratio", type=float, default=85.0, help="most full-load power in percent of the baseline")
    judge.add_argument("--per-cycle", action="store_true",
                       help="compare energy per clk_smp cycle, for layouts at different periods")
    judge.add_argument("--idle-share", type=float, default=15.0, help="most idle power in percent of full load")
    judge.add_argument("--idle-share-only", action="store_true",
                       help="judge idle power by its share of full load alone, not against the baseline's")
    judge.add_argument("--out", help="report file")

    args = parser.parse_args()
    name = {"measure": "power_report", "loads": "load_enables", "compare": "power_compare"}[args.command]
    try:
        if args.command == "measure":
            report, summary = measure(args)
            out = os.path.join(args.out, "report.txt")
            figure = f"{milliwatts(summary['standard_cells']['full']):.3f}mW"
            faults = []
        elif args.command == "loads":
            report, summary = loads(args)
            out = os.path.join(args.out, "report.txt")
            figure = f"{len(summary['groups'])}groups"
            faults = []
        else:
            report, faults, figure = compare(args)
            out = args.out
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {name} FAIL not-run")
        return 1

    text = report.text()
    for fault in faults:
        text += f"FAULT  {fault}\n"
    text += f"CHECK {name} {'FAIL' if faults else 'PASS'} {figure}\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
