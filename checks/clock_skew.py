import argparse
import sys

from clock_tree import CheckError, estimated, read_corners

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("arrivals", nargs="+")
arguments = parser.parse_args()

try:
    corners = read_corners(arguments.arrivals)
except CheckError as error:
    print(f"FAIL clock_skew: {error}")
    sys.exit(1)

# registers that the schedule hangs apart are left out, and so are the macros
worst = None
for corner in corners:
    for clock in sorted({pin.clock for pin in corner.pins}):
        flops = [pin for pin in corner.registers(clock) if not pin.hung]
        if not flops:
            continue
        early = min(flops, key=lambda pin: pin.nominal)
        late = max(flops, key=lambda pin: pin.nominal)
        skew = late.nominal - early.nominal
        print(f"  {corner.name:<5} {clock:<8} {len(flops):5d} flops  {early.nominal:.3f} to "
              f"{late.nominal:.3f} ns  skew {skew:.3f} ns  (latest {late.name})")
        if worst is None or skew > worst[0]:
            worst = (skew, clock, corner.name)

if worst is None:
    print("FAIL clock_skew: no register outside the schedule")
    sys.exit(1)
figures = f"worst {worst[0]:.3f} ns on {worst[1]} at the {worst[2]} corner, limit {arguments.limit:.3f} ns"
if estimated(corners):
    figures += f" (parasitics at {', '.join(estimated(corners))} only estimated from placement)"
if worst[0] > arguments.limit or estimated(corners):
    print(f"FAIL clock_skew: {figures}")
    sys.exit(1)
print(f"PASS clock_skew: {figures}")
