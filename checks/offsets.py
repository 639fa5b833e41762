import argparse
import sys

from clock_tree import CheckError, estimated, read_corners, read_schedule

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--schedule", required=True)
parser.add_argument("arrivals", nargs="+")
arguments = parser.parse_args()

try:
    schedule = read_schedule(arguments.schedule)
    corners = read_corners(arguments.arrivals)
    names = [row.name for row in schedule]
    for corner in corners:
        if corner.rows != names:
            raise CheckError(f"the {corner.name} arrivals were measured against other rows than "
                             f"those of {arguments.schedule}")
    means = {(corner.name, pin.clock): corner.mean(pin.clock) for corner in corners for pin in corner.pins}
    planned = {(corner.name, row.name): row.planned(corner.name) for corner in corners for row in schedule}
except CheckError as error:
    print(f"FAIL offsets: {error}")
    sys.exit(1)

# every pin of a row that hangs has its own planned arrival, and a row on the
# tree is held to the plan as a whole
misses = []
over_margin = []
worst = 0.0
for corner in corners:
    for row in schedule:
        members = [pin for pin in corner.pins if pin.row == row.name]
        target = planned[corner.name, row.name]
        offsets = [pin.nominal - means[corner.name, pin.clock] for pin in members]
        measured = sum(offsets) / len(offsets)
        judged = offsets if row.hung else [measured]
        error = max(abs(offset - target) for offset in judged)
        worst = max(worst, error)
        verdict = "ok" if error <= arguments.tolerance else "MISS"
        note = "" if error <= arguments.margin else f"  over the {1000 * arguments.margin:.0f} ps design margin"
        clocks = ",".join(sorted({pin.clock for pin in members}))
        print(f"  {corner.name:<5} {row.name:<26} {clocks:<8} {len(members):4d} pins  planned {target:+.3f}  "
              f"measured {measured:+.3f} ({min(offsets):+.3f} to {max(offsets):+.3f}) ns  "
              f"error {1000 * error:3.0f} ps  {verdict}{note}")
        if error > arguments.tolerance:
            misses.append(f"{row.name} at {corner.name}")
        elif error > arguments.margin:
            over_margin.append(f"{row.name} at {corner.name}")

figures = f"worst {1000 * worst:.0f} ps from the plan, tolerance {1000 * arguments.tolerance:.0f} ps"
if misses:
    figures += f", missed by {'; '.join(misses)}"
if over_margin:
    figures += f"; over the {1000 * arguments.margin:.0f} ps design margin but within tolerance: {'; '.join(over_margin)}"
if estimated(corners):
    figures += f" (parasitics at {', '.join(estimated(corners))} only estimated from placement)"
if misses or estimated(corners):
    print(f"FAIL offsets: {figures}")
    sys.exit(1)
print(f"PASS offsets: {figures}")
