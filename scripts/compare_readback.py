#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_readback.py    block views against the flat layout's port timing
# ----------------------------------------------------------------------------
"""Check the hand-off LEF, Liberty and chip top against each other, and the
port timing through them against the flat layout's."""

import argparse
import re
import sys

SUPPLY_USES = {"POWER": "primary_power", "GROUND": "primary_ground"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}


# ============================================================================
# LEF
# ============================================================================

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(path, macro):
    """Pins, obstructions by layer, origin and size of one macro."""
    pins = {}
    obstructions = {}
    found = {"class": None, "origin": None, "size": None}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == macro and pin is None:
                return pins, obstructions, found
            if pin is None and section is None:
                if keyword == "CLASS":
                    found["class"] = words[1]
                elif keyword == "ORIGIN":
                    found["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{where}: SIZE cannot be read")
                    found["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    if words[1] in pins:
                        raise ValueError(f"{where}: pin {words[1]} is given twice")
                    pin = pins.setdefault(words[1], Pin(words[1]))
                    layer = None
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                continue
            if pin is not None:
                if keyword == "END" and len(words) > 1 and words[1] == pin.name:
                    pin = None
                elif keyword == "DIRECTION":
                    pin.direction = words[1]
                elif keyword == "USE":
                    pin.use = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise ValueError(f"{where}: RECT of pin {pin.name} outside a LAYER")
                    pin.shapes.append((layer, rectangle(words, where)))
                continue
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif keyword == "RECT":
                if layer is None:
                    raise ValueError(f"{where}: obstruction RECT outside a LAYER")
                obstructions[layer].append(rectangle(words, where))
            elif keyword == "POLYGON":
                raise ValueError(f"{where}: obstruction polygons are not read here")
    raise ValueError(f"{path}: no complete MACRO {macro}")


def rectangle(words, where):
    try:
        values = [float(word) for word in words[1:5]]
    except ValueError:
        raise ValueError(f"{where}: RECT cannot be read") from None
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise ValueError(f"{where}: RECT cannot be read")
    return tuple(values)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(pins, obstructions, found, layers, supply_layer):
    faults = []
    if found["class"] != "BLOCK":
        faults.append(f"the macro is of CLASS {found['class']}, not BLOCK")
    if found["origin"] is None:
        faults.append("the macro has no ORIGIN")
    if found["size"] is None:
        faults.append("the macro has no SIZE")
        return faults
    width, height = found["size"]
    for layer in layers:
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}")
    supplies = {"POWER": 0, "GROUND": 0}
    for pin in pins.values():
        if pin.direction is None:
            faults.append(f"pin {pin.name} has no DIRECTION")
        if not pin.shapes:
            faults.append(f"pin {pin.name} has no shape")
        if pin.use in supplies:
            on_layer = [shape for layer, shape in pin.shapes if layer == supply_layer]
            if on_layer:
                supplies[pin.use] += 1
            else:
                faults.append(f"supply pin {pin.name} has no shape on {supply_layer}")
            continue
        reachable = False
        covered = False
        for layer, shape in pin.shapes:
            edge = shape[0] <= 0 or shape[1] <= 0 or shape[2] >= width or shape[3] >= height
            if any(overlap(shape, other) for other in obstructions.get(layer, [])):
                faults.append(f"pin {pin.name} lies under an obstruction on {layer}")
                covered = True
            elif edge:
                reachable = True
        if pin.shapes and not reachable and not covered:
            faults.append(f"pin {pin.name} has no free shape on the outline")
    for use, count in supplies.items():
        if not count:
            faults.append(f"no pin of USE {use}")
    return faults


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\})')


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.children = []

    def find(self, kind, argument=None):
        return [child for child in self.children if child.kind == kind and argument in (None, child.argument)]


def read_groups(path):
    """The group tree of a Liberty file; complex attributes are skipped."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        kind, argument, attribute, value, close = match.groups()
        if kind:
            group = Group(kind, argument.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif close:
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            stack[-1].attributes[attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def arcs_of(group):
    return {(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            for timing in group.find("timing")}


def bits(name, start, end):
    step = 1 if end >= start else -1
    return [f"{name}[{index}]" for index in range(start, end + step, step)]


def read_liberty(path, cell_name):
    """Pins of one cell as {name: {"direction", "arcs": {(related, type)}}},
    with bus bits named NAME[i], and its pg pins with their types."""
    root = read_groups(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    cells = libraries[0].find("cell", cell_name)
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")
    cell = cells[0]
    bus_types = {}
    for group in libraries[0].find("type") + cell.find("type"):
        start = int(group.attributes.get("bit_from", "0"))
        end = int(group.attributes.get("bit_to", "0"))
        if int(group.attributes.get("bit_width", "0")) != abs(start - end) + 1:
            raise ValueError(f"{path}: bus type {group.argument} has a width that its bits do not fill")
        bus_types[group.argument] = (start, end)

    pins = {}
    for group in cell.find("pin"):
        pins[group.argument] = {"direction": group.attributes.get("direction"), "arcs": arcs_of(group)}
    for bus in cell.find("bus"):
        kind = bus.attributes.get("bus_type")
        if kind not in bus_types:
            raise ValueError(f"{path}: bus {bus.argument} has no known bus_type")
        for name in bits(bus.argument, *bus_types[kind]):
            pins[name] = {"direction": bus.attributes.get("direction"), "arcs": set(arcs_of(bus))}
        for group in bus.find("pin"):
            match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", group.argument)
            if not match:
                names = [f"{bus.argument}[{group.argument}]"] if group.argument.isdigit() else [group.argument]
            elif match.group(3) is None:
                names = [group.argument]
            else:
                names = bits(match.group(1), int(match.group(2)), int(match.group(3)))
            for name in names:
                if name not in pins:
                    raise ValueError(f"{path}: pin {name} lies outside its bus {bus.argument}")
                pins[name]["direction"] = group.attributes.get("direction", pins[name]["direction"])
                pins[name]["arcs"] |= arcs_of(group)
    pg_pins = {group.argument: group.attributes.get("pg_type", "") for group in cell.find("pg_pin")}
    if not pins:
        raise ValueError(f"{path}: cell {cell_name} has no pins")
    return pins, pg_pins


# ============================================================================
# Timing tables
# ============================================================================

def read_table(path):
    """{(port, delay, kind): row} from a port timing table."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise ValueError(f"{path}:{number}: expected 9 fields, found {len(fields)}")
            port, direction, delay, kind, slack, figure, clock, clock_port, endpoint = fields
            rows[(port, delay, kind)] = {
                "direction": direction, "slack": float(slack), "figure": figure,
                "clock": clock, "clock_port": clock_port, "endpoint": endpoint,
            }
    return rows


def read_top_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            pins[fields[0]] = {"direction": fields[1], "use": fields[2], "net": fields[3]}
    return pins


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the check in its result line")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top-pins", required=True, help="pins and nets of the instance in the top")
    parser.add_argument("--flat", required=True, help="port timing of the flat layout")
    parser.add_argument("--top", required=True, help="port timing through the views")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ns")
    parser.add_argument("--layers", default="li1,met1,met2,met3,met4,met5", help="layers that need obstructions")
    parser.add_argument("--supply-layer", default="met5")
    parser.add_argument("--report", help="file for the table of every port compared")
    args = parser.parse_args()

    faults = []
    notes = []
    try:
        lef_pins, obstructions, found = read_lef(args.lef, args.macro)
        lib_pins, pg_pins = read_liberty(args.liberty, args.macro)
        top_pins = read_top_pins(args.top_pins)
        flat = read_table(args.flat)
        top = read_table(args.top)
    except (OSError, ValueError) as error:
        print(f"CHECK {args.name} FAIL {error}")
        return 1

    # Abstract
    faults += check_lef(lef_pins, obstructions, found, args.layers.split(","), args.supply_layer)

    # Pins against the Liberty and the top
    for name, pin in sorted(lef_pins.items()):
        if pin.use in SUPPLY_USES:
            if pg_pins.get(name) != SUPPLY_USES[pin.use]:
                faults.append(f"supply pin {name} has no Liberty pg_pin of type {SUPPLY_USES[pin.use]}")
        elif name not in lib_pins:
            faults.append(f"LEF pin {name} is not in the Liberty")
        elif (lib_pins[name]["direction"] or "").upper() != (pin.direction or "").upper():
            faults.append(f"pin {name} is {pin.direction} in the LEF and {lib_pins[name]['direction']} in the Liberty")
        if name not in top_pins:
            faults.append(f"LEF pin {name} is not on the instance in the top")
        elif top_pins[name]["net"] == "-":
            faults.append(f"pin {name} has no net in the top")
    for name in sorted(set(lib_pins) - set(lef_pins)):
        faults.append(f"Liberty pin {name} is not in the LEF")
    for name in sorted(set(pg_pins) - set(lef_pins)):
        faults.append(f"Liberty pg_pin {name} is not in the LEF")
    for name in sorted(set(top_pins) - set(lef_pins)):
        faults.append(f"instance pin {name} is not in the LEF")

    # Arcs of every clocked port
    for (port, delay, kind), row in sorted(flat.items()):
        if kind != "check" or row["clock_port"] == "-":
            continue
        arcs = lib_pins.get(port, {}).get("arcs", set())
        related = {arc for arc in arcs if arc[0] in row["clock_port"].split(",")}
        if row["direction"] == "input":
            wanted = SETUP_TYPES if delay == "max" else HOLD_TYPES
            label = "setup" if delay == "max" else "hold"
        else:
            wanted, label = EDGE_TYPES, "clock-to-output"
        if not any(arc[1] in wanted for arc in related):
            faults.append(f"{port} has no {label} arc to {row['clock_port']} in the Liberty")

    # Slack through the views against the flat slack. Both sessions read the
    # same SDC, so a difference is the error of the view's setup, hold or
    # clock-to-output figure at that port.
    compared = {"max": 0, "min": 0}
    largest = {"max": (0.0, None), "min": (0.0, None)}
    lines = []
    for (port, delay, kind), row in sorted(flat.items()):
        if kind != "check":
            notes.append(f"{port} {delay}: the flat worst path ends on {row['endpoint']}, a pin without a check")
            continue
        other = top.get((port, delay, "check"))
        if other is None:
            faults.append(f"{port} {delay}: timed flat (slack {row['slack']:.4f}), not through the views")
            continue
        difference = other["slack"] - row["slack"]
        compared[delay] += 1
        if abs(difference) > abs(largest[delay][0]) or largest[delay][1] is None:
            largest[delay] = (difference, port)
        if abs(difference) > args.tolerance:
            faults.append(f"{port} {delay}: slack {other['slack']:.4f} through the views, {row['slack']:.4f} flat")
        lines.append("\t".join([port, row["direction"], delay, row["clock"], f"{row['slack']:.4f}",
                                f"{other['slack']:.4f}", f"{difference:+.4f}", row["figure"], other["figure"]]))
    for (port, delay, kind), row in sorted(top.items()):
        if kind == "check" and (port, delay, "check") not in flat:
            notes.append(f"{port} {delay}: timed through the views (slack {row['slack']:.4f}), not flat")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("port\tdirection\tdelay\tclock\tflat slack\tview slack\tdifference\tflat figure\tview figure\n")
            handle.write("\n".join(lines) + "\n")

    print(f"{len(lef_pins)} LEF pins, {len(lib_pins)} Liberty pins and {len(pg_pins)} pg pins, "
          f"{sum(len(rects) for rects in obstructions.values())} obstruction rectangles")
    for delay, label in (("max", "setup and clock-to-output"), ("min", "hold and early clock-to-output")):
        difference, port = largest[delay]
        if port is not None:
            print(f"{label}: {compared[delay]} ports compared, largest difference {difference:+.4f} ns "
                  f"at {port}, tolerance {args.tolerance:.4f} ns")
    if not compared["max"]:
        faults.append("no port path was compared")
    for note in notes:
        print(f"note: {note}")
    faults = list(dict.fromkeys(faults))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"CHECK {args.name} FAIL {len(faults)} faults")
        return 1
    print(f"CHECK {args.name} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
