# Hand-off GDS in KLayout: one top cell, the block, with the die's outline
# Usage: klayout -b -r scripts/handoff_check_gds.py -rd gds=FILE -rd width=UM -rd height=UM

import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != ["abalone_dpd"]:
    faults.append(f"the top cells are {tops}")
else:
    box = layout.top_cell().dbbox()
    print(f"handoff_check: abalone_dpd.gds: {layout.cells()} cells, {layout.layers()} layers,"
          f" top cell {box.width():.3f} x {box.height():.3f} um")
    # The outline may reach past the die by the cells' own shapes, never short of it.
    if box.width() < float(width) or box.height() < float(height):
        faults.append(f"the top cell is {box.width():.3f} x {box.height():.3f} um, the die {width} x {height} um")
for fault in faults:
    print(f"handoff_check: {fault}")
if faults:
    sys.exit(1)
print("handoff_check: gds loaded")
