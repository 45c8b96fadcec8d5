#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py    masks changed between a base and a patched GDS
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# ============================================================================
# sky130 layers
# ============================================================================

# The pin purpose (16) is drawn into the mask of its metal and the label
# purpose (5) carries only text, so both count as the drawing layer's mask.
METALS = {67: ("li1", "mcon"), 68: ("met1", "via"), 69: ("met2", "via2"),
          70: ("met3", "via3"), 71: ("met4", "via4"), 72: ("met5", None)}

BASE = {
    (64, 20):  "nwell",        (64, 18):  "dnwell",       (64, 44): "pwell",
    (64, 16):  "nwell.pin",    (64, 5):   "nwell.label",
    (122, 16): "pwell.pin",    (64, 59):  "pwell.label",
    (65, 20):  "diff",         (65, 44):  "tap",          (65, 16): "diff.pin",
    (66, 20):  "poly",         (66, 44):  "licon",
    (66, 16):  "poly.pin",     (66, 5):   "poly.label",
    (93, 44):  "nsdm",         (94, 20):  "psdm",         (95, 20): "npc",
    (78, 44):  "hvtp",         (125, 44): "lvtn",         (75, 20): "hvi",
    (81, 4):   "areaid.sc",    (83, 44):  "text",         (235, 4): "prBoundary",
}

ALLOWED = {"mcon", "met1", "via", "met2", "via2", "met3"}
WIRING  = {name for pair in METALS.values() for name in pair if name}


def layer_name(key):
    layer, datatype = key
    if key in BASE:
        return BASE[key]
    if layer in METALS:
        metal, cut = METALS[layer]
        names = {20: metal, 16: metal + ".pin", 5: metal + ".label", 44: cut}
        if names.get(datatype):
            return names[datatype]
    return f"{layer}/{datatype}"


def mask(key):
    return layer_name(key).split(".")[0]


# ============================================================================
# Layers
# ============================================================================

def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None or not cell.is_top():
        raise ValueError(f"{path} has no top cell {top}")
    return layout, cell


# The two layouts, read before the workers fork so that they share them
SOURCES = []


def layer_differences(key):
    info = db.LayerInfo(*key)
    shapes = [cell.begin_shapes_rec(layout.layer(info)) for layout, cell in SOURCES]
    store = db.DeepShapeStore()
    found = []

    xor = db.Region(shapes[0], store) ^ db.Region(shapes[1], store)
    if not xor.is_empty():
        found.append((key, "shapes", xor.area() * SOURCES[0][0].dbu ** 2, xor.count()))

    # Each text becomes a small box carrying its string, so that only a box
    # with the same string at the same place cancels it.
    texts = [db.Texts(iterator, store) for iterator in shapes]
    if not all(collection.is_empty() for collection in texts):
        boxes = [collection.polygons(1, "text") for collection in texts]
        same = db.PropertyConstraint.SamePropertiesConstraint
        changed = boxes[0].not_(boxes[1], same).count() + boxes[1].not_(boxes[0], same).count()
        if changed:
            found.append((key, "labels", None, changed))
    return found


# A worker that dies raises BrokenProcessPool here, where a plain Pool would
# wait for it forever.
def compare_layers(base, patched, workers):
    SOURCES[:] = [base, patched]
    keys = sorted({(info.layer, info.datatype) for layout, _ in SOURCES for info in layout.layer_infos()})
    with ProcessPoolExecutor(workers, mp_context=multiprocessing.get_context("fork")) as pool:
        found = list(pool.map(layer_differences, keys))
    return [entry for entries in found for entry in entries]


# ============================================================================
# Placed cells
# ============================================================================

# Via masters stand in the top cell beside the placed cells. A master that
# holds only li1 to met5 is wiring, and the layer comparison covers it.
def placements(layout, cell):
    wiring = set()
    for index in cell.each_child_cell():
        child = layout.cell(index)
        used = [layout.get_info(layer) for layer in layout.layer_indexes()
                if not child.begin_shapes_rec(layer).at_end()]
        if all(mask((info.layer, info.datatype)) in WIRING for info in used):
            wiring.add(index)

    found = Counter()
    for inst in cell.each_inst():
        if inst.cell_index not in wiring:
            array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
            found[(inst.cell.name, inst.dcplx_trans.to_s(), array)] += 1
    return found


def take(candidates, left):
    while candidates:
        key = candidates.pop()
        if left[key]:
            left[key] -= 1
            return key
    return None


# A removed cell pairs with an added one at the same place (other master),
# or else with one of the same master (moved).
def compare_placements(base, patched):
    left = patched - base
    places = defaultdict(list)
    masters = defaultdict(list)
    for key in left.elements():
        places[key[1:]].append(key)
        masters[key[0]].append(key)

    lines = []
    for name, where, array in (base - patched).elements():
        partner = take(places[(where, array)], left)
        if partner:
            lines.append(f"cell other master  {name} at {where} is now {partner[0]}")
            continue
        partner = take(masters[name], left)
        if partner:
            lines.append(f"cell moved         {name} from {where} to {partner[1]}")
        else:
            lines.append(f"cell removed       {name} at {where}")
    lines += [f"cell added         {name} at {where}" for name, where, _ in left.elements()]
    return lines


# ============================================================================
# Main
# ============================================================================

def check(args):
    base = read(args.base, args.top)
    patched = read(args.patched, args.top)
    if base[0].dbu != patched[0].dbu:
        raise ValueError(f"database units differ: {base[0].dbu} and {patched[0].dbu} um")

    lines = []
    held = []
    differences = compare_layers(base, patched, args.threads)
    for key, kind, area, count in differences:
        name = layer_name(key)
        verdict = "allowed" if mask(key) in ALLOWED else "held"
        if verdict == "held":
            held.append(name + ("" if kind == "shapes" else " labels"))
        area = "-" if area is None else f"{area:.4f}"
        lines.append(f"{name:<14} {key[0]:>3}/{key[1]:<3} {kind:<6} {area:>14} um2 {count:>8}  {verdict}")

    cells = compare_placements(placements(*base), placements(*patched))
    lines += cells

    layers = len({key for key, *_ in differences})
    if not held and not cells:
        return lines, f"GDS LAYERS PASS: {layers} layers differ, all metal-only"
    faults = [f"held layers differ: {', '.join(held)}"] if held else []
    faults += [f"{len(cells)} placed cell instances differ"] if cells else []
    return lines, f"GDS LAYERS FAIL: {layers} layers differ, {'; '.join(faults)}"


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of a base and a patched GDS.")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4, help="processes comparing layers")
    args = parser.parse_args()

    try:
        lines, verdict = check(args)
    except (RuntimeError, ValueError, OSError) as error:
        lines, verdict = [], f"GDS LAYERS FAIL: {error}"
    text = "\n".join(lines + [verdict]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if verdict.startswith("GDS LAYERS PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
