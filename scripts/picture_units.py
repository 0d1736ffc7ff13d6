import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# cell outlines from the cell and macro abstracts
sizes = {}
for lef in glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + [
    os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef")
]:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit(f"FAIL picture: no cell sizes read under {platform_dir}")

# registers keep their unit's name through synthesis; other logic is drawn grey
units = [
    ("ingress", r"^u_ingress\.", "#ff9900"),
    ("encoder", r"^u_encoder\.", "#ffee00"),
    ("writer", r"^u_writer\.", "#ff44ff"),
    ("bank flags", r"^g_bank\[", "#00e5ff"),
    ("read path and placement", r"^u_read_path\.", "#4477ff"),
    ("registers", r"^u_regs\.", "#33dd33"),
    ("lane FIFOs", r"^g_lane\[\d\]\.u_fifo\.", "#ff3333"),
    ("lane launch", r"^g_lane\[\d\]\.u_launch\.", "#ffffff"),
]
other_colour = "#505050"
macro_colour = "#b0b0b0"
pin_colours = [(r"^mac_", "#ff9900"), (r"^ahb_", "#33dd33"), (r"^lane", "#ffffff"), (r"^(scan_|test_mode)", "#00e5ff")]

layout = db.Layout()
top = layout.create_cell("fetx")
layer_other = layout.layer(1, 0)
layer_macro = layout.layer(2, 0)
layer_die = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
pin_layers = [layout.layer(30 + index, 0) for index in range(len(pin_colours))]

with open(def_path) as text:
    definition = text.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
layout.dbu = 1.0 / scale
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
die_box = db.Box(*[int(value) for value in die.groups()])
top.shapes(layer_die).insert(die_box)

# placed cells, a rectangle each, coloured by unit
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", definition, re.S | re.M).group(1)
placed = 0
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    name = name.replace("\\", "")
    width, height = sizes[master]
    width, height = int(round(width * scale)), int(round(height * scale))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fakeregfile"):
        top.shapes(layer_macro).insert(box)
        placed += 1
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp5")):
        continue
    layer = layer_other
    for (label, pattern, colour), unit_layer in zip(units, unit_layers):
        if re.match(pattern, name):
            layer = unit_layer
            break
    top.shapes(layer).insert(box)
    placed += 1
if placed == 0:
    sys.exit(f"FAIL picture: no placed cell read from {def_path}")

# pins, drawn larger than they are so that the sides can be told apart
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", definition, re.S | re.M).group(1)
mark = 2 * scale
for entry in pins.split(";"):
    match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if not match:
        continue
    name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    for (pattern, colour), pin_layer in zip(pin_colours, pin_layers):
        if re.match(pattern, name):
            top.shapes(pin_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
            break

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)


def add_layer(layer_index, colour, dither=0, frame=None):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int((frame or colour)[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
add_layer(layer_die, "#000000", dither=1, frame="#808080")
add_layer(layer_other, other_colour)
for (label, pattern, colour), unit_layer in zip(units, unit_layers):
    add_layer(unit_layer, colour)
add_layer(layer_macro, macro_colour, frame="#ffffff")
for (pattern, colour), pin_layer in zip(pin_colours, pin_layers):
    add_layer(pin_layer, colour)
view.max_hier()
view.zoom_box(db.DBox(die_box.left * layout.dbu - 4, die_box.bottom * layout.dbu - 4,
                      die_box.right * layout.dbu + 4, die_box.top * layout.dbu + 4))
view.save_image(png_path, 600, 510)
print(f"picture: {placed} cells of {def_path} in {png_path}")
for label, pattern, colour in units:
    print(f"picture: {colour} {label}")
