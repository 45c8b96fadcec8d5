# ----------------------------------------------------------------------------
# spares_image.py    picture of the spare-cell islands
# ----------------------------------------------------------------------------

import re

import pya

# ============================================================================
# Spare boxes
# ============================================================================

sizes = {}
master = None
with open(cell_lef) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master and master not in sizes:
            sizes[master] = (float(words[1]), float(words[3]))

view = pya.LayoutView()
view.load_layout(gds_file, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
repeater_marker = layout.layer(pya.LayerInfo(1001, 0, "repeaters"))
used_marker = layout.layer(pya.LayerInfo(1002, 0, "used spares"))

# A patched layout marks the spares that its patch uses.
used = set()
if globals().get("used_file"):
    with open(used_file) as handle:
        for line in handle:
            if line.startswith("Spares used:"):
                used = set(line.split(":", 1)[1].split())
    if not used:
        raise RuntimeError(f"no 'Spares used:' line in {used_file}")

# Each spare gets a box 4 um wider on every side, so that an island shows
# as one mark at the picture's scale.
with open(def_file) as handle:
    text = handle.read()
found = 0
for match in re.finditer(r"^    - (spare_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
    width, height = sizes[match.group(2)]
    x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
    layer = used_marker if match.group(1) in used else repeater_marker if match.group(1).endswith("_rep") else marker
    top.shapes(layer).insert(pya.DBox(x - 4, y - 4, x + width + 4, y + height + 4))
    found += 1
if not found:
    raise RuntimeError(f"no spare cells in {def_file}")

# ============================================================================
# Picture
# ============================================================================

# Spares in yellow, repeaters in cyan and used spares in red over met1,
# with the grid's met4 and met5 in grey
colours = {(1000, 0): 0xffff00, (1001, 0): 0x00ffff, (1002, 0): 0xff3030,
           (68, 20): 0x404060, (71, 20): 0x303030, (72, 20): 0x303030}
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour = colours.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if colour != 0x303030 else properties.dither_pattern
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1200, 740)
print(f"{found} spares drawn into {out_file}, {len(used)} of them marked as used")
