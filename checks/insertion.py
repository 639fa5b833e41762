import argparse
import sys

from clock_tree import CheckError, estimated, read_corners

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--planned-mean", type=float, required=True)
# a release with a tighter tree budget also limits the slow clk_core mean and
# the latest slow arrival of named schedule rows
parser.add_argument("--mean-limit", type=float)
parser.add_argument("--row-limit", action="append", default=[], metavar="ROW=NS")
parser.add_argument("arrivals", nargs="+")
arguments = parser.parse_args()

try:
    corners = read_corners(arguments.arrivals)
    means = {corner.name: corner.mean("clk_core") for corner in corners}
except CheckError as error:
    print(f"FAIL insertion: {error}")
    sys.exit(1)

# macro clock pins count, offsets and all
latest = []
over = 0
for corner in corners:
    for clock in sorted({pin.clock for pin in corner.pins}):
        pins = [pin for pin in corner.pins if pin.clock == clock]
        last = max(pins, key=lambda pin: pin.nominal)
        print(f"  {corner.name:<5} {clock:<8} {len(pins):5d} pins  mean of registers "
              f"{corner.mean(clock):.3f} ns  latest {last.nominal:.3f} ns ({last.name})")
    latest.append(f"{max(pin.nominal for pin in corner.pins):.3f} ns at {corner.name}")
    over += sum(pin.nominal > arguments.limit for pin in corner.pins)

figures = (f"latest {', '.join(latest)}, limit {arguments.limit:.2f} ns; clk_core mean "
           + ", ".join(f"{mean:.3f} ns at {name}" for name, mean in means.items())
           + f", planned {arguments.planned_mean:.2f} ns at slow")
if over:
    figures += f"; over the limit at {over} pin{'s' if over > 1 else ''}"
slow = next((corner for corner in corners if corner.name == "slow"), None)
if (arguments.mean_limit is not None or arguments.row_limit) and slow is None:
    print("FAIL insertion: a mean or row limit is given, and no slow corner was read")
    sys.exit(1)
if arguments.mean_limit is not None:
    figures += f"; slow clk_core mean limit {arguments.mean_limit:.2f} ns"
    if means["slow"] > arguments.mean_limit:
        figures += f", over by {means['slow'] - arguments.mean_limit:.3f} ns"
        over += 1
for limit in arguments.row_limit:
    row, _, value = limit.rpartition("=")
    pins = [pin for pin in slow.pins if pin.row == row]
    if not pins:
        print(f"FAIL insertion: no pin of the schedule row '{row}' at the slow corner")
        sys.exit(1)
    last = max(pins, key=lambda pin: pin.nominal)
    figures += f"; {row} latest {last.nominal:.3f} ns at slow, limit {float(value):.2f} ns"
    if last.nominal > float(value):
        figures += f" ({last.name} over)"
        over += 1
if estimated(corners):
    figures += f" (parasitics at {', '.join(estimated(corners))} only estimated from placement)"
if over or estimated(corners):
    print(f"FAIL insertion: {figures}")
    sys.exit(1)
print(f"PASS insertion: {figures}")
