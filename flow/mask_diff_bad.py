import argparse
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--output", required=True)
parser.add_argument("--shift-um", type=float, default=0.48)
arguments = parser.parse_args()

# base layers by the kit's names
wanted = {"Activ.drawing": None, "GatPoly.drawing": None}
try:
    for node in xml.parse(arguments.layers).getroot().iter("properties"):
        name = node.findtext("name", "").strip()
        if name in wanted:
            layer, datatype = node.findtext("source", "").split("@")[0].split("/")
            wanted[name] = db.LayerInfo(int(layer), int(datatype))
except (OSError, xml.ParseError, ValueError) as error:
    sys.exit(f"cannot read the layer names in {arguments.layers}: {error}")
missing = [name for name, info in wanted.items() if info is None]
if missing:
    sys.exit(f"{arguments.layers} does not name {', '.join(missing)}")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"cannot read {arguments.gds}: {error}")
if not layout.has_cell(arguments.top):
    sys.exit(f"{arguments.gds} has no cell {arguments.top}")
top = layout.cell(arguments.top)
base = [layout.find_layer(info) for info in wanted.values()]
if None in base:
    sys.exit(f"{arguments.gds} has no shapes on Activ or GatPoly")

# a logic cell nearest the lower left corner; fillers carry Activ and
# GatPoly too, so they are passed over by name
candidates = []
for instance in top.each_inst():
    cell = instance.cell
    if instance.is_regular_array() or not cell.name.startswith("sg13g2_"):
        continue
    if "_fill" in cell.name or "_decap" in cell.name:
        continue
    if any(cell.bbox_per_layer(index).empty() for index in base):
        continue
    candidates.append((instance.trans.disp.y, instance.trans.disp.x, cell.name, instance))
if not candidates:
    sys.exit(f"{arguments.top} places no standard cell with Activ and GatPoly")
y, x, name, instance = min(candidates, key=lambda item: item[:3])

shift = round(arguments.shift_um / layout.dbu)
instance.transform(db.Trans(shift, 0))
layout.write(arguments.output)
print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {shift * layout.dbu:.3f} um in x; "
      f"wrote {arguments.output}")
