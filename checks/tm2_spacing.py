import sys

import klayout.db as db

TOP_METAL2 = 134
METAL1 = 8
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


def shapes_on(layout, top, layer, datatype=None, limit=None):
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or datatype not in (None, info.datatype):
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end() and count != limit:
            count += 1
            shapes.next()
    return count


if len(sys.argv) != 2:
    fail("usage: tm2_spacing.py GDS")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {sys.argv[1]}")
top = tops[0]

# an empty or cut-down stream would pass trivially
if shapes_on(layout, top, METAL1, limit=1) == 0:
    fail(f"no Metal1 shapes in {top.name}, so this is not a finished layout")

drawn = shapes_on(layout, top, TOP_METAL2, 0)
every = shapes_on(layout, top, TOP_METAL2)

# the wide parts survive an opening by half the width limit, as in the kit's deck
lines = db.Region()
index = layout.find_layer(TOP_METAL2, 0)
if index is not None:
    lines = db.Region(top.begin_shapes_rec(index)).merged()
half = round(WIDE_UM / 2 / layout.dbu)
wide = lines.sized(-half).sized(half)
pairs = lines.separation_check(wide, round(SPACE_UM / layout.dbu),
                               min_projection=round(RUN_UM / layout.dbu) + 1)
closest = min((pair.distance() * layout.dbu for pair in pairs.each()), default=None)

figures = (f"{pairs.count()} TM2.bR violations, {drawn} TopMetal2 shapes drawn "
           f"({every} on layer {TOP_METAL2} in all), {wide.count()} wider than {WIDE_UM:g} um")
if closest is not None:
    figures += f", closest {closest:.3f} um"
for pair in list(pairs.each())[:10]:
    box = pair.bbox()
    print(f"  {box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} "
          f"{box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f} um, "
          f"{pair.distance() * layout.dbu:.3f} um apart")
if pairs.count() or every:
    fail(figures)
print(f"PASS tm2_spacing: {figures}")
