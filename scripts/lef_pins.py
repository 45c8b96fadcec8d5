#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py    outline and pins of two block abstracts compared
# ----------------------------------------------------------------------------
"""Compare the outline and pins of a block's LEF abstract with a reference.

The macro's class, origin, size and symmetry, and every pin's direction,
use and port shapes must be equal. Antenna figures and obstructions belong
to the layout behind the pins, so their differences are listed only. With
--order, an abstract of another outline must have the reference's pins by
name, direction and use, each on the same edge and in the same order along
it."""

import argparse
import sys

OUTLINE_KEYS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def read_lef(path):
    """Outline statements, pins (direction, use, shapes, antenna lines) and
    obstruction shapes of the file's one macro."""
    macro, outline, pins, obstructions = None, {}, {}, []
    pin, in_port, in_obs, layer = None, False, False, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "PORT":
                    in_port = True
                elif key == "END" and in_port:
                    in_port = False
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key in ("RECT", "POLYGON", "VIA"):
                    pins[pin]["shapes"].append((layer, key, tuple(words[1:])))
                elif key in ("DIRECTION", "USE", "SHAPE"):
                    pins[pin][key] = " ".join(words[1:])
                elif key.startswith("ANTENNA"):
                    pins[pin]["antenna"].append(" ".join(words))
                else:
                    raise ValueError(f"{path}:{number}: unknown pin statement '{line.strip()}'")
            elif in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    obstructions.append((layer, tuple(words[1:])))
                else:
                    raise ValueError(f"{path}:{number}: unknown obstruction statement '{line.strip()}'")
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": [], "antenna": []}
            elif key == "OBS":
                in_obs = True
            elif key in OUTLINE_KEYS or key == "FOREIGN":
                outline[key] = " ".join(words[1:])
            elif key == "END" and words[1:] == [macro]:
                break
            else:
                raise ValueError(f"{path}:{number}: unknown macro statement '{line.strip()}'")
    if macro is None:
        raise ValueError(f"{path}: no macro")
    return macro, outline, pins, obstructions


def edges(outline, pins):
    """The signal pins of each edge, in order from south to north or from
    west to east, and the edge of each pin."""
    width, height = (float(value) for value in outline["SIZE"].split()[0::2])
    placed, edge_of = {}, {}
    for pin, entry in pins.items():
        if entry.get("USE") in ("POWER", "GROUND"):
            continue
        rects = [[float(value) for value in shape[2]] for shape in entry["shapes"] if shape[1] == "RECT"]
        if not rects:
            raise ValueError(f"pin {pin} has no rectangle")
        x0, y0 = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        x1, y1 = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        edge = "west" if x0 < 0.01 else "east" if x1 > width - 0.01 else \
               "south" if y0 < 0.01 else "north" if y1 > height - 0.01 else "inside"
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        placed.setdefault(edge, []).append((along, pin))
        edge_of[pin] = edge
    return {edge: [pin for _, pin in sorted(entries)] for edge, entries in placed.items()}, edge_of


def compare_order(reference, abstract):
    """Differences of pin names, directions, uses, edges and order."""
    name, outline, pins, _ = abstract
    old_name, old_outline, old_pins, _ = reference
    failures = []
    if name != old_name:
        failures.append(f"macro {name}, reference {old_name}")
    for pin in sorted(set(old_pins) - set(pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(old_pins)):
        failures.append(f"pin {pin} not in the reference")
    for pin in sorted(set(pins) & set(old_pins)):
        for key in ("DIRECTION", "USE"):
            if pins[pin].get(key) != old_pins[pin].get(key):
                failures.append(f"pin {pin} {key} {pins[pin].get(key)}, reference {old_pins[pin].get(key)}")
    order, edge_of = edges(outline, pins)
    old_order, old_edge_of = edges(old_outline, old_pins)
    for pin in sorted(set(edge_of) & set(old_edge_of)):
        if edge_of[pin] != old_edge_of[pin]:
            failures.append(f"pin {pin} on the {edge_of[pin]} edge, reference {old_edge_of[pin]}")
    for edge in sorted(set(order) | set(old_order)):
        common = set(order.get(edge, [])) & set(old_order.get(edge, []))
        new_list = [pin for pin in order.get(edge, []) if pin in common]
        old_list = [pin for pin in old_order.get(edge, []) if pin in common]
        for place, (new, old) in enumerate(zip(new_list, old_list), 1):
            if new != old:
                failures.append(f"order on the {edge} edge: {new} at place {place}, reference {old}")
                break
    return failures, len(edge_of)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--order", action="store_true", help="compare pin names, edges and order, not shapes")
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference)
        abstract = read_lef(arguments.abstract)
        if arguments.order:
            failures, count = compare_order(reference, abstract)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"LEF PINS FAIL: cannot read the inputs: {error}")
        sys.exit(1)

    if arguments.order:
        for line in failures:
            print(f"FAIL {line}")
        if failures:
            print(f"LEF PINS FAIL: {len(failures)} differences in pin names, edges or order")
            sys.exit(1)
        print(f"LEF PINS PASS: {count} signal pins with the reference's names, edges and order")
        return

    failures = []
    name, outline, pins, obstructions = abstract
    old_name, old_outline, old_pins, old_obstructions = reference
    if name != old_name:
        failures.append(f"macro {name}, reference {old_name}")
    for key in OUTLINE_KEYS + ("FOREIGN",):
        if outline.get(key) != old_outline.get(key):
            failures.append(f"{key} {outline.get(key)}, reference {old_outline.get(key)}")
    for pin in sorted(set(old_pins) - set(pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(old_pins)):
        failures.append(f"pin {pin} not in the reference")
    antenna = 0
    for pin in sorted(set(pins) & set(old_pins)):
        new, old = pins[pin], old_pins[pin]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if new.get(key) != old.get(key):
                failures.append(f"pin {pin} {key} {new.get(key)}, reference {old.get(key)}")
        if sorted(new["shapes"]) != sorted(old["shapes"]):
            failures.append(f"pin {pin} ports {new['shapes'][:2]}, reference {old['shapes'][:2]}")
        if new["antenna"] != old["antenna"]:
            antenna += 1

    for line in failures:
        print(f"FAIL {line}")
    print(f"note {antenna} of {len(pins)} pins differ in their antenna figures")
    layers = sorted({layer for layer, _ in obstructions} | {layer for layer, _ in old_obstructions})
    for layer in layers:
        count = sum(1 for entry in obstructions if entry[0] == layer)
        old_count = sum(1 for entry in old_obstructions if entry[0] == layer)
        same = sorted(entry for entry in obstructions if entry[0] == layer) == \
            sorted(entry for entry in old_obstructions if entry[0] == layer)
        print(f"note obstruction on {layer}: {count} shapes, reference {old_count}, {'equal' if same else 'different'}")
    if failures:
        print(f"LEF PINS FAIL: {len(failures)} differences in outline or pins")
        sys.exit(1)
    print(f"LEF PINS PASS: outline and {len(pins)} pins equal to the reference")


if __name__ == "__main__":
    main()
