"""The setup floor of a release that downsizes after routing, on the
sign-off command's timing of the final layout at the slow corner."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the release's sign-off run")
parser.add_argument("--floor", type=float, required=True)
arguments = parser.parse_args()

try:
    figures = json.load(open(arguments.report))["figures"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL setup_floor: cannot read {arguments.report}: {error!r}")
    sys.exit(1)
slow = {name: value for name, value in figures.items()
        if name.startswith("setup_slack_") and name.endswith("_ns") and "_slow_" in name}
if not slow:
    print(f"FAIL setup_floor: {arguments.report} gives no setup slack at a slow corner")
    sys.exit(1)
worst = min(slow, key=slow.get)
text = ", ".join(f"{name[len('setup_slack_'):-len('_ns')]} {value:.3f} ns" for name, value in sorted(slow.items()))
if slow[worst] < arguments.floor:
    print(f"FAIL setup_floor: {text}; floor {arguments.floor:.3f} ns")
    sys.exit(1)
print(f"PASS setup_floor: {text}; floor {arguments.floor:.3f} ns")
