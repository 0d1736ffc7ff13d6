import os
import re
import sys

import klayout.db as db

gds_path = os.environ.get("VIEW_GDS", "")
lef_path = os.environ.get("VIEW_LEF", "")
empty_allowed = {"fakeregfile_128x64"}
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL views gds: {message}")


# the abstract gives the outline and every pin with its layer and shapes
size = None
pins = {}
pin = None
layer = None
try:
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins[pin].append((layer, [float(value) for value in words[1:5]]))
except OSError as error:
    print(f"FAIL views gds: cannot read the abstract {lef_path}: {error}")
    sys.exit(1)
if size is None or not pins:
    print(f"FAIL views gds: no size or no pins in the abstract {lef_path}")
    sys.exit(1)

layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    print(f"FAIL views gds: cannot read {gds_path}: {error}")
    sys.exit(1)

# one top cell, the block's, on the abstract's outline
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "fetx":
    print(f"FAIL views gds: top cells {[cell.name for cell in tops]}, not fetx alone")
    sys.exit(1)
top = tops[0]
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
    fail(f"outline {box} against the abstract's 0 0 {size[0]} {size[1]}")
else:
    print(f"PASS views gds: top cell fetx, outline {box.width():.3f} x {box.height():.3f} um as in the abstract")

# every cell but the macro has a drawing
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in empty_allowed)
if empty:
    fail(f"{len(empty)} cells have no shapes, such as {empty[0]}")
else:
    print(f"PASS views gds: {layout.cells()} cells, none empty but {', '.join(sorted(empty_allowed))}")

# each pin's label is on the metal of its abstract shape, inside that shape
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((info.layer, shape.text_dpos))
missing = sorted(set(pins) - set(labels))
extra = sorted(set(labels) - set(pins))
if missing:
    fail(f"{len(missing)} of {len(pins)} abstract pins have no label, such as {missing[0]}")
if extra:
    fail(f"{len(extra)} labels name no abstract pin, such as {extra[0]}")
misplaced = []
for name in sorted(set(pins) & set(labels)):
    placed = False
    for metal_layer, position in labels[name]:
        for layer_name, rect in pins[name]:
            metal = re.match(r"M(\d+)$", layer_name)
            if metal and int(metal.group(1)) * 10 == metal_layer and rect[0] - 0.001 <= position.x <= rect[2] + 0.001 and rect[1] - 0.001 <= position.y <= rect[3] + 0.001:
                placed = True
    if not placed:
        misplaced.append(name)
if misplaced:
    fail(f"{len(misplaced)} labels lie off their pin's abstract shape or layer, such as {misplaced[0]}")
if not missing and not extra and not misplaced:
    print(f"PASS views gds: {len(pins)} pin labels, each on its pin's layer and shape in the abstract")

if failures:
    print(f"FAIL views gds ({len(failures)} failures)")
    sys.exit(1)
print("PASS views gds")
