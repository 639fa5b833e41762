import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1000, 0))
count = 0
with open(arguments.spares) as handle:
    for row in csv.DictReader(handle):
        cell = layout.cell(row["cell"])
        if cell is None:
            sys.exit(f"{arguments.gds} has no cell {row['cell']}")
        x = round(float(row["x_um"]) / layout.dbu)
        y = round(float(row["y_um"]) / layout.dbu)
        top.shapes(marker).insert(db.Box(x, y, x + cell.bbox().width(), y + cell.bbox().height()))
        count += 1
if not count:
    sys.exit(f"{arguments.spares} lists no spare cell")

# Metal1 to Metal4 dimmed, the layers above hidden, the spares in solid red
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
shown = {(8, 0): 0x505050, (10, 0): 0x2a4070, (30, 0): 0x2a6040, (50, 0): 0x5a4a2a}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key == (1000, 0):
        node.fill_color = node.frame_color = 0xff2020
        node.dither_pattern = 0
        node.visible = True
    elif key in shown:
        node.fill_color = node.frame_color = shown[key]
        node.dither_pattern = 1
        node.visible = True
    else:
        node.visible = False
    iterator.next()
view.zoom_fit()
height = round(arguments.width * top.bbox().height() / top.bbox().width())
view.save_image(arguments.output, arguments.width, height)
print(f"{count} spare cells drawn in {arguments.output}")
