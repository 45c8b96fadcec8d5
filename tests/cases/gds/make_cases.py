#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py    small GDS cases for the mask comparison
# ----------------------------------------------------------------------------

import os
import sys
from pathlib import Path

import klayout.db as db

SITE = 0.46
TOP  = "dwelltrack"

# Placed cells on one row: master, x, y in um
CELLS = [
    ("sky130_fd_sc_hd__inv_2",   0.92, 2.72),
    ("sky130_fd_sc_hd__inv_2",   3.68, 2.72),
    ("sky130_fd_sc_hd__nand2_1", 6.44, 2.72),
]

# Top-level wires: (layer, datatype) and boxes in um
WIRES = {
    (68, 20): [(0.50, 1.00, 8.00, 1.14), (0.50, 6.00, 8.00, 6.14)],
    (69, 20): [(7.50, 0.50, 7.64, 7.00)],
    (70, 20): [(0.50, 8.00, 8.00, 8.30)],
    (71, 20): [(2.00, 0.00, 2.30, 9.00)],
}

# Via from met1 to met2, placed as a cell the way the router's GDS has it
VIA_NAME   = "VIA_M1M2_PR"
VIA_SHAPES = {
    (68, 20): (-0.160, -0.130, 0.160, 0.130),
    (68, 44): (-0.075, -0.075, 0.075, 0.075),
    (69, 20): (-0.130, -0.160, 0.130, 0.160),
}
VIAS = [(7.57, 1.07)]


def variant(name):
    cells = list(CELLS)
    wires = {key: list(boxes) for key, boxes in WIRES.items()}
    vias = list(VIAS)
    if name == "metal_patch":
        wires[(69, 20)].append((3.00, 0.50, 3.14, 6.60))
        wires[(68, 20)][1] = (0.50, 6.46, 8.00, 6.60)
        vias.append((3.07, 6.53))
    elif name == "moved_cell":
        master, x, y = cells[2]
        cells[2] = (master, x + SITE, y)
    elif name == "met4_changed":
        wires[(71, 20)][0] = (2.00, 0.00, 2.60, 9.00)
    return cells, wires, vias


def build(name, kit):
    cells, wires, vias = variant(name)
    layout = db.Layout()
    layout.read(str(kit))
    top = layout.create_cell(TOP)

    # Placed cells
    for master, x, y in cells:
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), db.DTrans(x, y)))

    # Wires, via and label
    for (layer, datatype), boxes in wires.items():
        for box in boxes:
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    via = layout.create_cell(VIA_NAME)
    for (layer, datatype), box in VIA_SHAPES.items():
        via.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    for x, y in vias:
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, y)))
    top.shapes(layout.layer(68, 5)).insert(db.DText("net_a", db.DTrans(1.00, 1.07)))

    # Only the cells in use are kept from the kit.
    for cell in [cell for cell in layout.top_cells() if cell.name != TOP]:
        cell.prune_cell()
    return layout


def main():
    if len(sys.argv) != 2 or "PDK_ROOT" not in os.environ:
        sys.exit("usage: make_cases.py FOLDER, with PDK_ROOT set")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name in ["base", "metal_patch", "moved_cell", "met4_changed"]:
        build(name, kit).write(str(folder / f"{name}.gds"))


if __name__ == "__main__":
    main()
