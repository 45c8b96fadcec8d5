#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    spare-cell islands of a placed or routed layout
# ----------------------------------------------------------------------------
"""Check the spare cells of a DEF against the flow settings and list them.

Every island holds one spare of each function and its tie cell; every spare
input is tied by that cell (reset and set high, the rest low), every output
is open, every spare is fixed and clear of halos and blocked pockets, and
every other placed cell lies within the reach of a spare of each function.
"""

import argparse
import re
import sys

import numpy

from check_floorplan import Report, read_def, read_lefs, read_settings, tcl_list

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}

# Spare area over the standard cells without taps and fill, in %
SHARE_RANGE = (1.0, 2.5)


def read_cells(paths, masters):
    """Size and signal pins (name, direction) of the named masters."""
    cells, current, pin = {}, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    current = words[1] if words[1] in masters else None
                    if current:
                        cells[current] = {"size": None, "pins": {}}
                elif current is None:
                    continue
                elif words[:1] == ["SIZE"] and cells[current]["size"] is None:
                    cells[current]["size"] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin and pin not in SUPPLY_PINS:
                    cells[current]["pins"][pin] = words[1]
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                    pin = None
    return cells



# ============================================================================
# Keep-outs and reach
# ============================================================================

def keepout_boxes(settings, sizes, layout):
    """Macro halos and blocked areas in DEF units, the clock channel left
    out since the trunk and its islands stand there."""
    components = layout["components"]
    scale = layout["units"]
    keepouts = []
    halo = float(settings["macro_halo"]) * scale
    for name, entry in components.items():
        if entry["master"].startswith("sky130_sram_") and entry["place"]:
            width, height = sizes[entry["master"]]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = entry["place"]
            keepouts.append((f"the halo of {name}", x - halo, y - halo, x + width * scale + halo, y + height * scale + halo))
    pairs = tcl_list(settings["log_pair"])
    logs = []
    for name, entry in components.items():
        if entry["master"].startswith("sky130_sram_") and re.match(rf"({'|'.join(pairs)})[./]u_macro$", name):
            width, height = sizes[entry["master"]]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            logs.append((entry["place"][0], entry["place"][0] + width * scale))
    logs.sort()
    channel = (logs[0][1], logs[1][0]) if len(logs) == 2 else None
    for soft, (x0, y0, x1, y1) in layout["blockages"]:
        if channel and channel[0] <= x0 and x1 <= channel[1]:
            continue
        keepouts.append(("a blocked area", x0, y0, x1, y1))
    return keepouts


def cell_centre(entry, sizes, scale):
    width, height = sizes.get(entry["master"], (0, 0))
    return (entry["place"][0] / scale + width / 2, entry["place"][1] / scale + height / 2)


def reach_cells(settings, sizes, layout, spares, keepouts):
    """Cells held to the spare distance, and those in halos and pockets.

    Tie cells hold SRAM pins beside the macros and carry no logic to mend,
    so they are not counted. Cells in the halos and blocked pockets, which
    take no island, may only be the repeaters and clock buffers that the
    flow puts beside SRAM pins."""
    components = layout["components"]
    tie_master = settings["tie_cell"]

    def inside_keepout(entry):
        x, y = entry["place"]
        return any(x0 <= x < x1 and y0 <= y < y1 for what, x0, y0, x1, y1 in keepouts)

    logic = [name for name, entry in components.items()
             if name not in spares and entry["place"] and not entry["master"].startswith("sky130_sram_")
             and not PHYSICAL.search(entry["master"]) and entry["master"] != tie_master]
    fenced = [name for name in logic if inside_keepout(components[name])]
    fenced_set = set(fenced)
    return [name for name in logic if name not in fenced_set], fenced


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", default="compact")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--share", action="store_true",
                        help="judge the spares' share, which holds for the final layout after the tree and repair")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, arguments.outline)
        functions = tcl_list(settings["spare_cells"])
        mix = dict(zip(functions[0::2], functions[1::2]))
        repeater_function, repeater_master = tcl_list(settings["spare_repeater"])
        control_units = set(tcl_list(settings["spare_control_units"]))
        repeaters_max = int(settings["spare_repeaters_max"])
        high_pins = set(tcl_list(settings["spare_high_pins"]))
        reach = float(settings["spare_reach"])
        tie_master = settings["tie_cell"]
        sizes, _ = read_lefs(arguments.lef)
        cells = read_cells(arguments.lef, set(mix.values()) | {tie_master, repeater_master})
        layout = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"FAIL cannot read the inputs: {error}")
    missing = sorted((set(mix.values()) | {repeater_master}) - set(cells))
    if settings["spares"] != "1":
        sys.exit(f"FAIL the {arguments.outline} outline has no spare cells")
    if missing or tie_master not in cells:
        sys.exit(f"FAIL no LEF for {', '.join(missing or [tie_master])}")

    report = Report()

    def is_repeater(function):
        return re.fullmatch(rf"{repeater_function}\d*", function) is not None
    components = layout["components"]
    scale = layout["units"]

    # Islands
    islands = {}
    for name, entry in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            islands.setdefault(match.group(1), {})[match.group(2)] = name
    strays = [name for name in components if name.startswith("spare") and not re.fullmatch(r"spare_\d+_\w+", name)]
    report.item(not strays, f"every spare is named spare_ISLAND_FUNCTION{': not ' + ', '.join(strays[:3]) if strays else ''}")
    report.item(bool(islands), f"{len(islands)} islands of spare cells")
    wrong = []
    for island, members in sorted(islands.items()):
        expected = {**mix, "tie": tie_master}
        for function, master in expected.items():
            name = members.get(function)
            if name is None or components[name]["master"] != master:
                wrong.append(f"spare_{island}_{function}")
        repeaters = [name for function, name in members.items() if is_repeater(function)]
        wrong += [name for name in repeaters if components[name]["master"] != repeater_master]
        if len(repeaters) > repeaters_max:
            wrong.append(f"spare_{island} with {len(repeaters)} repeaters")
        wrong += [name for function, name in members.items() if function not in expected and not is_repeater(function)]
    report.item(not wrong, f"each island holds one {', '.join(mix)} and tie cell, and at most {repeaters_max} "
                f"{repeater_function}" + (f": not {', '.join(wrong[:4])}" if wrong else ""))

    # Ties and open outputs
    pins_of, members_of = {}, {}
    for net, pairs in layout["nets"].items():
        members_of[net] = pairs
        for inst, pin in pairs:
            pins_of.setdefault(inst, {})[pin] = net
    untied, driven, loaded = [], [], []
    rows = []
    for island, members in sorted(islands.items()):
        tie = members.get("tie")
        zero = pins_of.get(tie, {}).get("LO")
        one = pins_of.get(tie, {}).get("HI")
        for function, name in sorted(members.items()):
            if function == "tie":
                continue
            master = components[name]["master"]
            tied = []
            for pin, direction in sorted(cells.get(master, {"pins": {}})["pins"].items()):
                net = pins_of.get(name, {}).get(pin)
                if direction == "INPUT":
                    wanted = one if pin in high_pins else zero
                    if net is None or net != wanted:
                        untied.append(f"{name}/{pin}")
                    tied.append(f"{pin}={'1' if pin in high_pins else '0'}")
                elif net is not None and len(members_of[net]) > 1:
                    loaded.append(f"{name}/{pin}")
            place = components[name]["place"]
            rows.append((name, master, island, place, " ".join(tied)))
        for net in (zero, one):
            if net is None:
                untied.append(f"spare_{island}_tie has an open output")
                continue
            strangers = [f"{inst}/{pin}" for inst, pin in members_of[net]
                         if inst == "PIN" or not inst.startswith(f"spare_{island}_")]
            driven += strangers
    report.item(not untied, "every spare input tied by its island's tie cell, reset and set high"
                + (f": not {', '.join(untied[:4])}" if untied else ""))
    report.item(not driven, "the tie nets reach only their own island"
                + (f": also {', '.join(driven[:4])}" if driven else ""))
    report.item(not loaded, "every spare output is open" + (f": not {', '.join(loaded[:4])}" if loaded else ""))
    flops = [name for members in islands.values() for function, name in members.items()
             if re.search(r"__s?df", components[name]["master"])]
    chained = [name for name in flops if pins_of.get(name, {}).get("SCE") not in
               (pins_of.get(f"{name.rsplit('_', 1)[0]}_tie", {}).get("LO"), None)]
    report.item(bool(flops) and not chained, f"{len(flops)} spare flops, every one out of the scan chains"
                + (f": not {', '.join(chained[:3])}" if chained else ""))

    # Places
    spares = [name for members in islands.values() for name in members.values()]
    loose = [name for name in spares if components[name].get("status") != "FIXED"]
    report.item(not loose, f"every spare placed and fixed{': not ' + ', '.join(loose[:4]) if loose else ''}")
    keepouts = keepout_boxes(settings, sizes, layout)
    inside = []
    for name in spares:
        entry = components[name]
        if entry["place"] is None:
            continue
        width, height = sizes.get(entry["master"], (0, 0))
        x, y = entry["place"]
        for what, x0, y0, x1, y1 in keepouts:
            if x < x1 and x0 < x + width * scale and y < y1 and y0 < y + height * scale:
                inside.append(f"{name} in {what}")
    report.item(not inside, f"no spare in a macro halo or blocked pocket{': ' + ', '.join(inside[:3]) if inside else ''}")

    # Reach of each function
    def centre(entry):
        return cell_centre(entry, sizes, scale)

    logic, fenced = reach_cells(settings, sizes, layout, set(spares), keepouts)
    strange = [name for name in fenced if not re.search(r"__(clk)?buf_", components[name]["master"])]
    report.item(not strange, f"{len(fenced)} cells in halos and blocked pockets, every one a buffer"
                + (f": not {', '.join(strange[:3])}" if strange else ""))
    points = numpy.array([centre(components[name]) for name in logic])
    fenced_points = numpy.array([centre(components[name]) for name in fenced]).reshape(-1, 2)
    worst_all = 0.0
    worst_fenced = 0.0
    for function in mix:
        placed = [centre(components[members[function]]) for members in islands.values()
                  if function in members and components[members[function]]["place"]]
        if not placed:
            report.item(False, f"no placed spare {function}")
            continue
        targets = numpy.array(placed)
        nearest = numpy.full(len(points), numpy.inf)
        nearest_fenced = numpy.full(len(fenced_points), numpy.inf)
        for x, y in targets:
            nearest = numpy.minimum(nearest, abs(points[:, 0] - x) + abs(points[:, 1] - y))
            nearest_fenced = numpy.minimum(nearest_fenced, abs(fenced_points[:, 0] - x) + abs(fenced_points[:, 1] - y))
        worst = int(nearest.argmax())
        worst_all = max(worst_all, float(nearest[worst]))
        if len(fenced_points):
            worst_fenced = max(worst_fenced, float(nearest_fenced.max()))
        far = int((nearest > reach).sum())
        beyond = [f"{logic[index]} ({points[index][0]:.0f}, {points[index][1]:.0f})" for index in numpy.argsort(-nearest)[:far][:3]]
        report.item(far == 0, f"{function}: every cell within {nearest[worst]:.1f} um of a spare"
                    + (f", {far} beyond {reach:g} um such as {', '.join(beyond)}" if far else ""))
    print(f"note the {len(fenced)} buffers in halos and blocked pockets lie up to {worst_fenced:.1f} um from a spare function")

    # Repeaters within reach of every control register
    controls = [name for name in logic if name.split(".")[0].replace("\\", "") in control_units
                and re.search(r"__s?df", components[name]["master"])]
    repeaters = [centre(components[name]) for members in islands.values() for function, name in members.items()
                 if is_repeater(function) and components[name]["place"]]
    if not controls or not repeaters:
        report.item(False, f"{len(controls)} control registers and {len(repeaters)} repeater spares")
    else:
        targets = numpy.array(repeaters)
        control_points = numpy.array([centre(components[name]) for name in controls])
        nearest = numpy.full(len(control_points), numpy.inf)
        for x, y in targets:
            nearest = numpy.minimum(nearest, abs(control_points[:, 0] - x) + abs(control_points[:, 1] - y))
        far = int((nearest > reach).sum())
        beyond = [f"{controls[index]} ({control_points[index][0]:.0f}, {control_points[index][1]:.0f})"
                  for index in numpy.argsort(-nearest)[:far][:3]]
        report.item(far == 0, f"{repeater_function}: {len(repeaters)} repeaters, every one of the {len(controls)} control "
                    f"registers within {nearest.max():.1f} um of one" + (f", {far} beyond {reach:g} um such as {', '.join(beyond)}" if far else ""))

    # Area
    spare_area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in spares)
    cell_area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] for entry in components.values()
                    if not entry["master"].startswith("sky130_sram_") and not re.search(r"__(tapvpwrvgnd|fill|decap)", entry["master"]))
    share = 100 * spare_area / cell_area
    if arguments.share:
        report.item(SHARE_RANGE[0] <= share <= SHARE_RANGE[1],
                    f"spares take {share:.2f} % of the standard cells, within {SHARE_RANGE[0]:g} to {SHARE_RANGE[1]:g} %")
    print(f"note {len(spares)} spares of {spare_area:,.0f} um2, {share:.2f} % of the {cell_area:,.0f} um2 "
          f"of standard cells without taps and fill; farthest cell {worst_all:.1f} um from a spare function, reach {reach:g} um")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# Spare cells of {arguments.def_file.rsplit('/', 1)[-1]}, {len(islands)} islands, "
                         f"{len(spares)} cells, {spare_area:,.0f} um2 ({share:.2f} %)\n")
            handle.write(f"# {'instance':<16} {'cell':<28} {'island':>6} {'x um':>10} {'y um':>10}  tied inputs\n")
            for name, master, island, place, tied in rows:
                x, y = (place[0] / scale, place[1] / scale) if place else (float("nan"), float("nan"))
                handle.write(f"{name:<18} {master:<28} {island:>6} {x:>10.2f} {y:>10.2f}  {tied}\n")

    print(f"{arguments.def_file}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
