#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spare_use.py    connections of used and unused spares after an ECO
# ----------------------------------------------------------------------------
"""Check the pins of every spare cell in a patched DEF.

A used spare must drive a load from each output and see exactly one driver
on each input. An unused spare keeps every input on its island's tie net and
every output open.
"""

import argparse
import re
import sys

from check_floorplan import Report, read_def, read_settings, tcl_list

SPARE = re.compile(r"spare_(\d+)_(\w+)")


def read_directions(paths):
    """Direction of each signal pin, by master and pin."""
    directions, master, pin = {}, None, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    master = words[1]
                    directions.setdefault(master, {})
                elif master is None:
                    continue
                elif words[:1] == ["PIN"] and len(words) == 2:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[master][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                elif words[:1] == ["END"] and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


def read_used(path):
    """Names on the 'Spares used:' line of the ECO stage's patch report."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("Spares used:"):
                return line.split(":", 1)[1].split()
    raise ValueError(f"{path} has no 'Spares used:' line")


def first(items, count=4):
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", default="compact")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", required=True, help="patch report of the ECO stage")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, arguments.outline)
        high_pins = set(tcl_list(settings["spare_high_pins"]))
        used = read_used(arguments.used)
        directions = read_directions(arguments.lef)
        layout = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"FAIL cannot read the inputs: {error}")

    report = Report()
    components = layout["components"]
    unknown = sorted({entry["master"] for entry in components.values()} - set(directions))
    if unknown:
        sys.exit(f"FAIL no LEF for {first(unknown)}")

    # Pins, drivers and loads
    pins_of = {}
    drivers, loads = {}, {}
    for net, pairs in layout["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                port = layout["pins"].get(pin, {}).get("direction")
                kind = {"INPUT": "driver", "OUTPUT": "load"}.get(port, "both")
            else:
                pins_of.setdefault(inst, {})[pin] = net
                direction = directions[components[inst]["master"]].get(pin) if inst in components else None
                kind = {"OUTPUT": "driver", "INPUT": "load"}.get(direction, "both")
            if kind in ("driver", "both"):
                drivers.setdefault(net, []).append(f"{inst}/{pin}")
            if kind in ("load", "both"):
                loads.setdefault(net, []).append(f"{inst}/{pin}")

    spares = {}
    for name in components:
        match = SPARE.fullmatch(name)
        if match and match.group(2) != "tie":
            spares[name] = match
    missing = [name for name in used if name not in spares]
    report.item(bool(used) and not missing, f"{len(used)} used spares listed, every one in the layout"
                + (f": not {first(missing)}" if missing else ""))

    # Used spares
    open_outputs, open_inputs, undriven = [], [], []
    for name in sorted(set(used) & set(spares)):
        pins = directions[components[name]["master"]]
        for pin, direction in sorted(pins.items()):
            net = pins_of.get(name, {}).get(pin)
            if direction == "OUTPUT":
                if net is None or not loads.get(net):
                    open_outputs.append(f"{name}/{pin}")
            elif net is None:
                open_inputs.append(f"{name}/{pin}")
            elif len(drivers.get(net, [])) != 1:
                undriven.append(f"{name}/{pin} ({len(drivers.get(net, []))} drivers on {net})")
    report.item(not open_outputs, "every output of a used spare drives a load"
                + (f": not {first(open_outputs)}" if open_outputs else ""))
    report.item(not open_inputs, "every input of a used spare is connected"
                + (f": not {first(open_inputs)}" if open_inputs else ""))
    report.item(not undriven, "every input of a used spare has a single driver"
                + (f": not {first(undriven)}" if undriven else ""))

    # Unused spares
    untied, loaded = [], []
    for name, match in sorted(spares.items()):
        if name in used:
            continue
        tie = pins_of.get(f"spare_{match.group(1)}_tie", {})
        for pin, direction in sorted(directions[components[name]["master"]].items()):
            net = pins_of.get(name, {}).get(pin)
            if direction == "OUTPUT":
                if net is not None and len(layout["nets"][net]) > 1:
                    loaded.append(f"{name}/{pin}")
            else:
                wanted = tie.get("HI" if pin in high_pins else "LO")
                if net is None or net != wanted:
                    untied.append(f"{name}/{pin}")
    unused = len(spares) - len(set(used) & set(spares))
    report.item(not untied, f"every input of the {unused} unused spares on its island's tie"
                + (f": not {first(untied)}" if untied else ""))
    report.item(not loaded, "every output of an unused spare open"
                + (f": not {first(loaded)}" if loaded else ""))

    print(f"{arguments.def_file}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
