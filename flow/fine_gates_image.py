# ----------------------------------------------------------------------------
# fine_gates_image.py    picture of the fine gates and their leaves
# ----------------------------------------------------------------------------

import re

import pya

# ============================================================================
# Cells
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

with open(def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

places = {}
for match in re.finditer(r"^    - (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)

# Loads of the net that each instance's output drives
driven = {}
for block in re.finditer(r"^    - (\S+)((?:\s+\( [^)]* \))+)", nets, re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", block.group(2))
    drivers = [inst for inst, pin in pins if pin in ("GCLK", "X")]
    for driver in drivers:
        driven.setdefault(driver, []).extend(inst for inst, pin in pins if inst != driver and inst != "PIN")

# ============================================================================
# Marks
# ============================================================================

view = pya.LayoutView()
view.load_layout(gds_file, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
gate_marker = layout.layer(pya.LayerInfo(1000, 0, "fine gates"))
leaf_marker = layout.layer(pya.LayerInfo(1001, 0, "leaves"))


def mark(name, layer, grow):
    master, x, y = places[name]
    width, height = sizes[master]
    top.shapes(layer).insert(pya.DBox(x - grow, y - grow, x + width + grow, y + height + grow))


# A fine gate's leaves are the clock buffers that it drives, and those that
# a tap buffer beside it drives.
gates = [name for name, (master, x, y) in places.items() if re.search(r"\.fg_[^.]*\.u_icg$", name) and "sdlclkp" in master]
leaves = set()
for gate in gates:
    for load in driven.get(gate, []):
        if load in places and "clkbuf" in places[load][0]:
            leaves.add(load)
            leaves.update(inner for inner in driven.get(load, []) if inner in places and "clkbuf" in places[inner][0])
if not gates:
    raise RuntimeError(f"no fine gate in {def_file}")
for leaf in leaves:
    mark(leaf, leaf_marker, 3)
for gate in gates:
    mark(gate, gate_marker, 8)

# ============================================================================
# Picture
# ============================================================================

# Fine gates in red and their leaves in cyan over met1, with the grid's
# met4 and met5 in grey
colours = {(1000, 0): 0xff3030, (1001, 0): 0x00ffff,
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
view.save_image(out_file, 1200, 800)
print(f"{len(gates)} fine gates and {len(leaves)} leaf buffers drawn into {out_file}")
