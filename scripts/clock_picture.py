# Clock picture from scripts/clock_boxes.tcl's list
import os
import pya

colours = {"clk_core": 0xd04040, "clk_half": 0x3070d0, "clk_qtr": 0x40a040, "clk_rx": 0xc0a000}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_trees")
layers = {}
for number, name in enumerate(list(colours) + ["die"]):
    layers[name] = layout.layer(number + 1, 0, name)
# boxes and png come in as klayout -rd variables
with open(boxes) as listing:
    for line in listing:
        kind, tree, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        if kind in ("box", "die"):
            top.shapes(layers[tree]).insert(pya.DBox(x0, y0, x1, y1))
        else:
            top.shapes(layers[tree]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.15))

layout.write(png + ".oas")
view = pya.LayoutView()
view.load_layout(png + ".oas", True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source.split()[0]
    colour = colours.get(name, 0x000000)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name != "die" else 1
    view.set_layer_properties(iterator, props)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 470)
os.remove(png + ".oas")
