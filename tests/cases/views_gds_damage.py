import sys

import klayout.db as db

# a GDS view with three faults: the label of mac_ready gone, the label of lane3_clk moved off its
# pin, and the drawing of one inverter cell cleared
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if shape.is_text() and shape.text_string == "mac_ready":
            top.shapes(index).erase(shape)
        elif shape.is_text() and shape.text_string == "lane3_clk":
            shape.text_dpos = shape.text_dpos + db.DVector(-5.0, 0.0)
inverter = next(cell for cell in layout.each_cell() if cell.name.startswith("INVx2"))
inverter.clear_shapes()
layout.write(sys.argv[2])
