#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    floorplan and scan rules of a layout
# ----------------------------------------------------------------------------
"""Check a DEF of the dwell tracker against the floorplan in the flow settings.

Stage floorplan checks the starting utilization, keep-outs, pin sides, macro
rows and routing layers. Stage place checks the same less the utilization,
and the scan chains.
"""

import argparse
import math
import re
import sys


# ============================================================================
# Readers
# ============================================================================

def tcl_words(text):
    """Split Tcl text into commands of words, braces kept as one word."""
    commands, words, word, depth, index, braced = [], [], "", 0, 0, False
    while index < len(text):
        char = text[index]
        if depth == 0 and not words and not word and char == "#":
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
            braced = True
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise ValueError("unbalanced braces")
        elif depth == 0 and char in " \t":
            if word or braced:
                words.append(word)
                word, braced = "", False
        elif depth == 0 and char in "\n;":
            if word or braced:
                words.append(word)
                word, braced = "", False
            if words:
                commands.append(words)
                words = []
        else:
            word += char
        index += 1
    if word or braced:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    return [word for command in tcl_words(text) for word in command]


def read_settings(path, outline):
    """The top-level 'set NAME VALUE' of the settings file, with the entries
    of the chosen outline in 'set outlines(NAME) {...}'."""
    settings, outlines = {}, {}
    with open(path) as handle:
        for command in tcl_words(handle.read()):
            if len(command) == 3 and command[0] == "set":
                match = re.fullmatch(r"outlines\((\w+)\)", command[1])
                if match:
                    words = tcl_list(command[2])
                    if len(words) % 2:
                        raise ValueError(f"{path}: outline {match.group(1)} has an odd number of words")
                    outlines[match.group(1)] = dict(zip(words[0::2], words[1::2]))
                else:
                    settings[command[1]] = command[2]
    if outline not in outlines:
        raise ValueError(f"{path} has no outline {outline}, only {', '.join(sorted(outlines))}")
    settings.update({"north_lead": "0"})
    settings.update(outlines[outline])
    settings["outline"] = outline
    needed = ["utilization", "tolerance", "core_margin", "macro_halo", "macro_gap", "log_lift", "log_channel",
              "flush_ends", "log_pair", "scan_pin_span", "macro_orients", "block_pockets", "north_row", "south_row", "pin_groups", "scan_chains",
              "scan_by_gate", "min_layer", "max_layer", "site"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ValueError(f"{path} does not set {', '.join(missing)}")
    return settings


def read_lefs(paths):
    """Sizes of macros and sites, in microns."""
    macros, sites, current, kind = {}, {}, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    current, kind = words[1], words[0]
                elif words[:1] == ["SIZE"] and current and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    (macros if kind == "MACRO" else sites)[current] = size
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
                    current = None
    return macros, sites


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES"}


def read_def(path):
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    layout = {"die": None, "units": None, "tracks": set(), "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": set()}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "DESIGN":
            break
        if word in SECTIONS:
            section = word
            statement()
            while tokens[position] != "END":
                read_entry(layout, section, statement())
            position += 2
            continue
        words = statement()
        if words[0] == "UNITS":
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in words if re.fullmatch(r"-?\d+(\.\d+)?", value)]
            layout["die"] = numbers[:4]
        elif words[0] == "TRACKS":
            layout["tracks"].update(words[words.index("LAYER") + 1:])
    if layout["die"] is None or layout["units"] is None:
        raise ValueError(f"{path} has no DIEAREA or UNITS")
    scale = layout["units"]
    layout["die"] = [value / scale for value in layout["die"]]
    return layout


def options(words):
    """The '+ KEY values' groups of a DEF entry, in order."""
    groups, current = [], None
    for word in words:
        if word == "+":
            current = []
            groups.append(current)
        elif current is not None:
            current.append(word)
    return groups


def read_entry(layout, section, words):
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        entry = {"master": master, "place": None, "orient": None, "halo": None}
        for group in options(words):
            if group[0] in ("PLACED", "FIXED", "COVER"):
                entry["place"] = (float(group[2]), float(group[3]))
                entry["orient"] = group[5]
                entry["status"] = group[0]
            elif group[0] == "HALO":
                entry["halo"] = [float(value) for value in group[1:] if value != "SOFT"]
        layout["components"][name] = entry
    elif section == "PINS":
        entry = {"net": None, "use": "SIGNAL", "layers": set(), "place": None, "direction": None}
        for group in options(words):
            if group[0] == "NET":
                entry["net"] = group[1]
            elif group[0] == "USE":
                entry["use"] = group[1]
            elif group[0] == "DIRECTION":
                entry["direction"] = group[1]
            elif group[0] == "LAYER":
                entry["layers"].add(group[1])
            elif group[0] in ("PLACED", "FIXED", "COVER") and entry["place"] is None:
                entry["place"] = (float(group[2]), float(group[3]))
        layout["pins"][words[1]] = entry
    elif section == "NETS":
        body = words[2:words.index("+")] if "+" in words else words[2:]
        pairs = [(body[index + 1], body[index + 2]) for index in range(len(body) - 3)
                 if body[index] == "(" and body[index + 3] == ")"]
        layout["nets"][words[1]] = pairs
        if any(word in ("met4", "met5") or word.startswith(("M3M4", "M4M5")) for word in words):
            layout.setdefault("held_nets", set()).add(words[1])
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            soft = "SOFT" in words
            numbers = [float(value) for value in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", value)]
            layout["blockages"].append((soft, numbers[:4]))
    elif section == "SPECIALNETS":
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and re.fullmatch(r"[a-z]+\d*", words[index + 1]):
                layout["special_layers"].add(words[index + 1])
            elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
                layout["special_layers"].add(words[index + 1])


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        self.failed += not passed


ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def is_scan_flop(master):
    return re.search(r"__se?df", master) is not None


def is_plain_flop(master):
    return re.search(r"__e?df", master) is not None


def is_buffer(master):
    return re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)", master) is not None


def macro_boxes(layout, macros, scale):
    boxes = {}
    for name, entry in layout["components"].items():
        if entry["master"] in macros and entry["place"]:
            width, height = macros[entry["master"]]
            if ORIENTS.get(entry["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x, y = entry["place"][0] / scale, entry["place"][1] / scale
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def find(boxes, wrapper):
    path = r"[./\\]+".join(re.escape(part) for part in re.split(r"[./]", wrapper))
    hits = [name for name in boxes if re.fullmatch(rf"{path}[./\\]+u_macro", name)]
    return hits[0] if len(hits) == 1 else None


def check_macros(report, layout, settings, boxes, core):
    halo, gap = float(settings["macro_halo"]), float(settings["macro_gap"])
    north, south = tcl_list(settings["north_row"]), tcl_list(settings["south_row"])
    names = {wrapper: find(boxes, wrapper) for wrapper in north + south}
    missing = [wrapper for wrapper, name in names.items() if name is None]
    report.item(not missing, f"every SRAM of the plan is placed{': missing ' + ', '.join(missing) if missing else ''}")
    if missing:
        return names
    report.item(len(boxes) == len(names), f"{len(boxes)} SRAMs placed, {len(names)} planned")

    for wrapper, name in names.items():
        x0, y0, x1, y1 = boxes[name]
        inside = x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3
        report.item(inside, f"{wrapper} lies inside the core")
        orient = ORIENTS.get(layout["components"][name]["orient"], "?")
        orients = tcl_list(settings["macro_orients"])
        wanted = dict(zip(orients[0::2], orients[1::2])).get(wrapper, "R0" if wrapper in north else "MX")
        report.item(orient == wanted, f"{wrapper} is in {orient}, planned {wanted}")
        halos = layout["components"][name]["halo"]
        report.item(halos is not None and min(halos) / layout["units"] >= halo - 1e-3,
                    f"{wrapper} has a halo of {halo:g} um")
    placed = list(names.items())
    overlaps = [f"{first} and {second}" for index, (first, one) in enumerate(placed) for second, other in placed[index + 1:]
                if not (boxes[one][2] <= boxes[other][0] or boxes[other][2] <= boxes[one][0]
                        or boxes[one][3] <= boxes[other][1] or boxes[other][3] <= boxes[one][1])]
    report.item(not overlaps, f"no SRAMs overlap{': ' + ', '.join(overlaps) if overlaps else ''}")

    for wrapper in north:
        report.item(abs(boxes[names[wrapper]][3] - core[3]) < 0.01, f"{wrapper} is flush with the north edge")
    for west, east in zip(north, north[1:]):
        space = boxes[names[east]][0] - boxes[names[west]][2]
        report.item(abs(space - gap) < 0.5, f"{west} lies {space:.2f} um west of {east}, planned {gap:g}")
    # A lead at the west end puts the row flush with the east edge
    lead = float(settings["north_lead"])
    if lead > 0:
        space = boxes[names[north[0]]][0] - core[0]
        report.item(lead - 1e-3 <= space < lead + 1.0, f"{north[0]} lies {space:.2f} um from the west edge, planned {lead:g}")
        report.item(abs(boxes[names[north[-1]]][2] - core[2]) < 0.01, f"{north[-1]} is flush with the east edge")

    pair = tcl_list(settings["log_pair"])
    paired = len(pair) == 2 and all(name in south for name in pair) and south.index(pair[1]) == south.index(pair[0]) + 1
    report.item(paired, "the dwell logs stand side by side in the south row")
    if not paired:
        return names
    log_a, log_b = boxes[names[pair[0]]], boxes[names[pair[1]]]
    lift = float(settings["log_lift"])
    for wrapper, box in zip(pair, (log_a, log_b)):
        report.item(abs(box[1] - core[1] - lift) < 0.5, f"{wrapper} stands {box[1] - core[1]:.2f} um above the south edge, planned {lift:g}")
    channel = log_b[0] - log_a[2]
    middle = (core[0] + core[2]) / 2
    report.item(abs(channel - float(settings["log_channel"])) < 0.5, f"the channel between the dwell logs is {channel:.2f} um")
    report.item(abs((log_b[0] + log_a[2]) / 2 - middle) < 1.0, "the channel between the dwell logs is at the middle")
    others = [wrapper for wrapper in south if wrapper not in pair]
    flush = settings["flush_ends"] == "1"
    for wrapper in others:
        report.item(abs(boxes[names[wrapper]][1] - core[1]) < 0.01, f"{wrapper} is flush with the south edge")
    for west, east in zip(south, south[1:]):
        space = boxes[names[east]][0] - boxes[names[west]][2]
        if west in pair and east in pair:
            continue
        end = (west == south[0] or east == south[-1]) and flush
        if end:
            report.item(space >= halo - 1e-3, f"{west} lies {space:.2f} um west of {east}, at least a halo of {halo:g}")
        else:
            report.item(abs(space - gap) < 0.5, f"{west} lies {space:.2f} um west of {east}, planned {gap:g}")
    if flush:
        report.item(abs(boxes[names[south[0]]][0] - core[0]) < 0.01, f"{south[0]} is flush with the west edge")
        report.item(abs(boxes[names[south[-1]]][2] - core[2]) < 0.01, f"{south[-1]} is flush with the east edge")

    # Soft blockages over the rows beside the north row, where the outline
    # blocks them
    if settings["block_pockets"] == "1":
        hard = [[value / layout["units"] for value in box] for is_soft, box in layout["blockages"] if is_soft]
        band_top = min(boxes[names[wrapper]][1] for wrapper in north) - halo
        north_x0 = min(boxes[names[wrapper]][0] for wrapper in north) - halo
        north_x1 = max(boxes[names[wrapper]][2] for wrapper in north) + halo
        for side, (x0, x1) in (("west", (core[0], north_x0)), ("east", (north_x1, core[2]))):
            if x1 - x0 < 1.0:
                continue
            covered = any(box[0] <= x0 + 0.01 and box[2] >= x1 - 0.01 and box[1] <= band_top + 0.01 and box[3] >= core[3] - 0.01
                          for box in hard)
            report.item(covered, f"a soft blockage covers the rows {side} of the north row")

    # Soft blockages over every channel between neighbours in a row
    soft = [[value / layout["units"] for value in box] for is_soft, box in layout["blockages"] if is_soft]
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            a, b = boxes[names[west]], boxes[names[east]]
            covered = any(box[0] <= a[2] + 0.01 and box[2] >= b[0] - 0.01 and box[1] < max(a[3], b[3]) and box[3] > min(a[1], b[1])
                          for box in soft)
            report.item(covered, f"a soft blockage covers the channel between {west} and {east}")
    return names


def check_pins(report, layout, settings, boxes, names, core):
    die = layout["die"]
    scale = layout["units"]
    groups = tcl_list(settings["pin_groups"])
    groups = [(groups[index], groups[index + 1], tcl_list(groups[index + 2])) for index in range(0, len(groups), 3)]
    members = {name: [] for name, _, _ in groups}
    sides = {}
    for port, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.item(pin["layers"] == {"met5"}, f"supply pin {port} is on met5 alone")
            continue
        if pin["place"] is None:
            report.item(False, f"pin {port} is placed")
            continue
        x, y = pin["place"][0] / scale, pin["place"][1] / scale
        side = "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else \
               "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside"
        group = next(((name, wanted) for name, wanted, patterns in groups
                      if any(fnmatch(port, pattern) for pattern in patterns)), None)
        if group is None:
            report.item(False, f"pin {port} belongs to a pin group")
            continue
        members[group[0]].append((port, x, y))
        sides[port] = (side, group[1])
    wrong = [f"{port} on the {side} side, planned {wanted}" for port, (side, wanted) in sides.items() if side != wanted]
    report.item(not wrong, f"pins on their planned sides{': ' + '; '.join(wrong[:5]) if wrong else ''}")
    empty = [name for name, pins in members.items() if not pins]
    report.item(not empty, f"every pin group has pins{': none in ' + ', '.join(empty) if empty else ''}")
    if not all(names.values()):
        return

    south = tcl_list(settings["south_row"])
    north = tcl_list(settings["north_row"])
    pair = tcl_list(settings["log_pair"])
    halo = float(settings["macro_halo"])
    log_a, log_b = boxes[names[pair[0]]], boxes[names[pair[1]]]
    timing = boxes[names[south[-1]]]
    middle = (log_a[2] + log_b[0]) / 2
    reach = float(settings["scan_pin_span"]) + 0.5
    band = (max(log_a[3], log_b[3]) + halo, min(boxes[names[wrapper]][1] for wrapper in north) - halo)
    for port, x, y in members.get("clocks", []):
        report.item(log_a[2] <= x <= log_b[0], f"clock pin {port} faces the channel between the dwell logs")
    for group in ("scan_in", "scan_out"):
        far = [port for port, x, y in members.get(group, []) if abs(x - middle) > reach]
        report.item(not far, f"{group} pins lie beside the clocks{': not ' + ', '.join(far[:4]) if far else ''}")
    outside = [port for port, x, y in members.get("samples", []) if not band[0] <= y <= band[1]]
    report.item(not outside, f"sample pins lie within the logic band{': not ' + ', '.join(outside[:4]) if outside else ''}")
    records = [y for port, x, y in members.get("records", [])]
    register = [y for port, x, y in members.get("register", [])]
    if records:
        report.item(min(records) >= timing[3], f"record pins lie above {south[-1]}")
    if records and register:
        report.item(min(register) > max(records), "register port pins lie above the record pins")


def fnmatch(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def check_layers(report, layout, settings):
    levels = [f"met{index}" for index in range(1, 6)]
    report.item(settings["min_layer"] == "met1" and settings["max_layer"] == "met5",
                f"routing layers {settings['min_layer']} to {settings['max_layer']}, planned met1 to met5")
    missing = [layer for layer in levels if layer not in layout["tracks"]]
    report.item(not missing, f"tracks on met1 to met5{': none on ' + ', '.join(missing) if missing else ''}")
    used = set(layout["special_layers"]) | {layer for pin in layout["pins"].values() for layer in pin["layers"]}
    beyond = sorted(used - set(levels))
    report.item(not beyond, f"pins and supply wires on met1 to met5 alone{': also ' + ', '.join(beyond) if beyond else ''}")


def check_utilization(report, layout, settings, macros, core):
    scale = layout["units"]
    area = 0.0
    unknown = set()
    for entry in layout["components"].values():
        if entry["master"] not in macros:
            unknown.add(entry["master"])
            continue
        width, height = macros[entry["master"]]
        area += width * height
    report.item(not unknown, f"every master has a size{': not ' + ', '.join(sorted(unknown)[:4]) if unknown else ''}")
    share = area / ((core[2] - core[0]) * (core[3] - core[1]))
    target, tolerance = float(settings["utilization"]), float(settings["tolerance"])
    report.item(abs(share - target) <= tolerance + 1e-9,
                f"utilization {100 * share:.2f} %, planned {100 * target:g} +- {100 * tolerance:g} %")


# Width over height of the die that an outline must keep (specification,
# section 13.1); release 1.0's outline is frozen by its die area instead.
ASPECT_BOUNDS = {"compact": (1.3, 1.7)}


def check_aspect(report, layout, settings):
    bounds = ASPECT_BOUNDS.get(settings["outline"])
    if bounds is None:
        return
    die = layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item(bounds[0] <= ratio <= bounds[1],
                f"die width over height {ratio:.3f}, planned {bounds[0]:g} to {bounds[1]:g}")


def check_scan(report, layout, settings):
    components = layout["components"]
    loads, drivers, pins_of = {}, {}, {}
    for net, pairs in layout["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                (drivers if layout["pins"].get(pin, {}).get("direction") == "INPUT" else loads).setdefault(net, []).append(("PIN", pin))
                continue
            pins_of.setdefault(inst, {})[pin] = net
            (drivers if pin in OUTPUTS else loads).setdefault(net, []).append((inst, pin))

    # Spare flops stay out of the chains; the spare check covers them.
    flops = [name for name, entry in components.items() if is_scan_flop(entry["master"]) and not name.startswith("spare_")]
    plain = [name for name, entry in components.items() if is_plain_flop(entry["master"])]
    report.item(not plain, f"every flop has scan{': not ' + ', '.join(plain[:3]) if plain else ''}")

    def clock_of(inst):
        net = pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            if net is None or not drivers.get(net):
                return None
            source, pin = drivers[net][0]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if re.search(r"dlclkp", master):
                net = pins_of[source].get("CLK")
            elif is_buffer(master):
                net = pins_of[source].get("A")
            else:
                return None
        return None

    def next_in_chain(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD" and is_scan_flop(components[inst]["master"]):
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(components[inst]["master"]):
                    output = pins_of[inst].get("X") or pins_of[inst].get("Y")
                    if output:
                        stack.append(output)
        return found

    chains = tcl_list(settings["scan_chains"])
    planned = {int(chains[index]): chains[index + 1] for index in range(0, len(chains), 2)}
    inputs = sorted(port for port in layout["pins"] if re.fullmatch(r"scan_in\[\d+\]", port))
    report.item(len(inputs) == len(planned), f"{len(inputs)} scan inputs, {len(planned)} chains planned")
    chained, lengths = set(), {}
    for index in sorted(planned):
        port = f"scan_in[{index}]"
        if port not in layout["pins"]:
            continue
        net = layout["pins"][port]["net"]
        members, ending = [], None
        while net is not None:
            found = next_in_chain(net)
            if len(found) != 1:
                ending = f"{'forks' if found else 'is open'} after {members[-1] if members else port}"
                break
            inst, pin = found[0]
            if inst == "PIN":
                ending = pin
                break
            if inst in members:
                ending = "loops"
                break
            members.append(inst)
            net = pins_of[inst].get("Q")
        if ending != f"scan_out[{index}]":
            report.item(False, f"chain {index} runs from {port} to scan_out[{index}]: it {ending or 'is open'}")
            continue
        clocks = sorted({clock_of(inst) or "no clock" for inst in members})
        chained.update(members)
        lengths[index] = len(members)
        report.item(clocks == [planned[index]],
                    f"chain {index} has {len(members)} flops on {planned[index]}"
                    + (f", but crosses {' and '.join(clocks)}" if clocks != [planned[index]] else ""))
    if settings["scan_by_gate"] == "0":
        # Chains of one clock balanced over all its flops: the longest stays
        # within 1 % (and two flops) of an even share
        for clock in sorted(set(planned.values())):
            sizes = [lengths[index] for index in planned if planned[index] == clock and index in lengths]
            if len(sizes) < 2:
                continue
            even = sum(sizes) / len(sizes)
            report.item(max(sizes) <= even * 1.01 + 2,
                        f"the {len(sizes)} chains on {clock} hold {min(sizes)} to {max(sizes)} flops, an even share is {even:.0f}")
    left = len(flops) - len(chained & set(flops))
    report.item(left == 0, f"every scan flop is in a chain{f': {left} of {len(flops)} are not' if left else ''}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["floorplan", "place"], required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", default="base")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, arguments.outline)
        macros, sites = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL cannot read the inputs: {error}")
    if settings["site"] not in sites:
        sys.exit(f"FAIL no site {settings['site']} in the LEF files")

    # The core keeps margins of whole sites and rows to the die on every side.
    site_width, row_height = sites[settings["site"]]
    margin = float(settings["core_margin"])
    x0 = site_width * math.ceil(round(margin / site_width, 6))
    y0 = row_height * math.ceil(round(margin / row_height, 6))
    die = layout["die"]
    core = (die[0] + x0, die[1] + y0, die[2] - x0, die[3] - y0)

    report = Report()
    srams = {name: size for name, size in macros.items() if name.startswith("sky130_sram_")}
    boxes = macro_boxes(layout, srams, layout["units"])
    names = check_macros(report, layout, settings, boxes, core)
    check_pins(report, layout, settings, boxes, names, core)
    check_layers(report, layout, settings)
    if arguments.stage == "floorplan":
        check_utilization(report, layout, settings, macros, core)
        check_aspect(report, layout, settings)
    else:
        check_scan(report, layout, settings)

    print(f"{arguments.def_file}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
