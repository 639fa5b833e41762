import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

CHANGED_OUTSIDE = 1
CANNOT_CHECK = 2

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="GDS of the release the change starts from")
parser.add_argument("--changed", required=True, help="GDS of the changed release")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--allowed", required=True, help="masks that may change, e.g. Metal1,Via1,Metal2")
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def give_up(message):
    print(f"mask check cannot run: {message}", file=sys.stderr)
    sys.exit(CANNOT_CHECK)


# a report from an earlier run must not stand in for this one
if os.path.exists(arguments.output):
    os.remove(arguments.output)

# kit names
names = {}
mask_order = {}
try:
    for node in xml.parse(arguments.layers).getroot().iter("properties"):
        name = node.findtext("name", "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", node.findtext("source", "").strip())
        if not source or not name:
            continue
        mask, _, purpose = name.partition(".")
        names.setdefault((int(source[1]), int(source[2])), (mask, purpose))
        mask_order.setdefault(mask, len(mask_order))
except (OSError, xml.ParseError) as error:
    give_up(f"cannot read the layer names in {arguments.layers}: {error}")
if not names:
    give_up(f"{arguments.layers} names no layer")

allowed = [mask for mask in re.split(r"[\s,]+", arguments.allowed) if mask]
unknown = [mask for mask in allowed if mask not in mask_order]
if not allowed:
    give_up("no allowed mask given")
if unknown:
    give_up(f"the kit has no mask {', '.join(unknown)}")

# both releases
layouts = []
for path in (arguments.start, arguments.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    if not layout.has_cell(arguments.top):
        give_up(f"{path} has no cell {arguments.top}")
    layouts.append(layout)
start, changed = layouts
if start.dbu != changed.dbu:
    give_up(f"database units differ: {start.dbu} in {arguments.start}, {changed.dbu} in {arguments.changed}")
dbu = start.dbu
tops = [layout.cell(arguments.top) for layout in layouts]

# every layer with shapes under the top cell in either release
present = set()
for layout, top in zip(layouts, tops):
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
unnamed = sorted(present - names.keys())
if unnamed:
    give_up("the kit names no layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))


# per-layer comparison; texts become marks of one database unit with their
# string as a property, so that a moved or renamed label differs and a
# label inside its pin shape does not vanish in the merge
store = db.DeepShapeStore()
store.threads = arguments.threads
store.text_enlargement = 1
store.text_property_name = "text"
same = db.Region.SamePropertiesConstraint
geometry = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


def region(top, index, flags):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return db.Region(iterator, store)


def label_difference(first, second):
    return first.not_(second, same) + second.not_(first, same)


rows = []
mask_changed = {}
for layer, datatype in sorted(present):
    indexes = [layout.layer(layer, datatype) for layout in layouts]
    shapes = [region(top, index, geometry) for top, index in zip(tops, indexes)]
    difference = shapes[0] ^ shapes[1]
    polygons = difference.count()
    area = difference.area() * dbu * dbu
    labels = label_difference(*[region(top, index, db.Shapes.STexts) for top, index in zip(tops, indexes)]).count()

    mask, purpose = names[(layer, datatype)]
    state = "changed" if polygons or labels else "same"
    mask_changed[mask] = mask_changed.get(mask, False) or state == "changed"
    rows.append((f"{layer}/{datatype}", mask, purpose, polygons, area, labels, state))

# the changed-mask list
masks = sorted(mask_changed, key=lambda mask: mask_order[mask])
outside = [mask for mask in masks if mask_changed[mask] and mask not in allowed]
inside = [mask for mask in masks if mask_changed[mask] and mask in allowed]
if outside:
    verdict = f"FAIL: masks outside the allowed list changed: {' '.join(outside)}"
elif inside:
    verdict = f"pass: changed masks {' '.join(inside)}, all in the allowed list"
else:
    verdict = "pass: no mask changed"

lines = [
    f"start    {arguments.start}",
    f"changed  {arguments.changed}",
    f"top cell {arguments.top}",
    f"allowed  {' '.join(allowed)}",
    "",
    f"{'layer':<8} {'mask':<12} {'purpose':<10} {'xor polygons':>12} {'xor area um2':>14} {'xor texts':>9}  state",
]
for source, mask, purpose, polygons, area, labels, state in rows:
    lines.append(f"{source:<8} {mask:<12} {purpose:<10} {polygons:>12} {area:>14.4f} {labels:>9}  {state}")
lines.append("")
for mask in masks:
    if not mask_changed[mask]:
        lines.append(f"mask {mask:<12} same")
    else:
        lines.append(f"mask {mask:<12} changed  {'allowed' if mask in allowed else 'OUTSIDE THE ALLOWED LIST'}")
lines += ["", f"verdict: {verdict}"]

partial = arguments.output + ".partial"
with open(partial, "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(partial, arguments.output)

for mask in masks:
    if mask_changed[mask]:
        print(f"mask {mask} changed")
print(f"{verdict}; report in {arguments.output}")
if outside:
    print(f"mask check failed: {' '.join(outside)} changed, only {' '.join(allowed)} may", file=sys.stderr)
    sys.exit(CHANGED_OUTSIDE)
