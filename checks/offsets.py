import argparse
import sys

from clock_tree import CheckError, estimated, read_corners

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("arrivals", nargs="+")
arguments = parser.parse_args()

try:
    corners = read_corners(arguments.arrivals)
    means = {(corner.name, pin.clock): corner.mean(pin.clock) for corner in corners for pin in corner.pins}
except CheckError as error:
    print(f"FAIL offsets: {error}")
    sys.exit(1)

# every hung pin has its own planned arrival, and a group on the tree is held
# to the plan as a whole
misses = []
worst = 0.0
for corner in corners:
    for group in corner.groups:
        members = [pin for pin in corner.pins if pin.group == group]
        planned = members[0].planned
        offsets = [pin.nominal - means[corner.name, pin.clock] for pin in members]
        measured = sum(offsets) / len(offsets)
        judged = offsets if members[0].hung else [measured]
        error = max(abs(offset - planned) for offset in judged)
        worst = max(worst, error)
        verdict = "ok" if error <= arguments.tolerance else "MISS"
        print(f"  {corner.name:<5} {group:<24} {len(members):4d} pins  planned {planned:+.3f}  "
              f"measured {measured:+.3f} ({min(offsets):+.3f} to {max(offsets):+.3f}) ns  {verdict}")
        if error > arguments.tolerance:
            misses.append(f"{group} at {corner.name}")

figures = f"worst {1000 * worst:.0f} ps from the plan, tolerance {1000 * arguments.tolerance:.0f} ps"
if misses:
    figures += f", missed by {'; '.join(misses)}"
if estimated(corners):
    figures += f" (parasitics at {', '.join(estimated(corners))} only estimated from placement)"
if misses or estimated(corners):
    print(f"FAIL offsets: {figures}")
    sys.exit(1)
print(f"PASS offsets: {figures}")
