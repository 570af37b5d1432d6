# Layout picture from scripts/layout_boxes.tcl's list, coloured by unit
import pya

colours = {
    "macro": 0x303030, "u_cordic": 0xd04040, "u_datapath": 0xe08030, "u_region": 0xc0a000,
    "u_table": 0x9040c0, "u_envelope": 0xd06060, "u_capture": 0x30a0a0, "u_corr": 0x3070d0,
    "u_solver": 0x40a040, "u_axi_regs": 0x80c040, "u_rx_pipe": 0x808080, "u_clock_reset": 0x000000,
}
other = 0xb0b0b0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("abalone_dpd")
layers = {}
die = None
# boxes and png come in as klayout -rd variables
with open(boxes) as listing:
    for line in listing:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die = box
            continue
        key = unit if unit in colours else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(box)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

layout.write(png + ".oas")
view = pya.LayoutView()
view.load_layout(png + ".oas", True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    for key in list(colours) + ["other", "die"]:
        if props.source.split()[0] == key:
            colour = colours.get(key, other)
            props.fill_color = colour
            props.frame_color = colour if key != "die" else 0x000000
            props.dither_pattern = 0 if key != "die" else 1
    view.set_layer_properties(iterator, props)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 470)

import os
os.remove(png + ".oas")
