# ----------------------------------------------------------------------------
# enable_registers_image.py    picture of the grade's early enables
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

places = {}
for match in re.finditer(r"^    - (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)

# ============================================================================
# Marks
# ============================================================================

view = pya.LayoutView()
view.load_layout(gds_file, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
register_marker = layout.layer(pya.LayerInfo(1000, 0, "early enable registers"))
gate_marker = layout.layer(pya.LayerInfo(1001, 0, "gates they open"))


def mark(name, layer, grow):
    master, x, y = places[name]
    width, height = sizes[master]
    top.shapes(layer).insert(pya.DBox(x - grow, y - grow, x + width + grow, y + height + grow))


# The registers that form the 100 MHz grade's enables a cycle early, and the
# gates that they open
register_names = r"\.(lead_hit_next|lead_behind_next|open_match|checks_open|cand_wins)\\?\$_DFF"
gate_names = r"^(u_gate_control\.fg_slot|u_gate_control\.fg_origin|g_fe|g_corr|g_meter|u_comparator\.fg_checks|u_correlator\.u_peak_search\.fg_best)\.u_icg$"
registers = [name for name in places if re.search(register_names, name)]
gates = [name for name in places if re.search(gate_names, name)]
if len(registers) != 5 or len(gates) != 7:
    raise RuntimeError(f"{def_file} has {len(registers)} early enable registers and {len(gates)} of their gates, not 5 and 7")
for gate in gates:
    mark(gate, gate_marker, 10)
for register in registers:
    mark(register, register_marker, 10)

# ============================================================================
# Picture
# ============================================================================

# Registers in red and their gates in cyan over met1, with the grid's met4
# and met5 in grey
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
print(f"{len(registers)} early enable registers and {len(gates)} gates drawn into {out_file}")
