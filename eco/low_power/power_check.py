"""The workload's power with the macros charged edge by edge.

The sign-off's power analysis weights each of the macro's clock-pin
conditions (MEN, REN, WEN) by the pins' own probabilities as if they were
independent.  Release 1.4 held REN at the inverse of the write enable, so the
weight was exact; release 1.5 drives REN and WEN from MEN, and the product of
two correlated probabilities then counts an access at about the square of its
rate.  This figure takes the sign-off total without its macro line and adds
the macros' energy from the workload's counted edges, each at the typical
Liberty's energy for its condition, with the other macro pins at release
1.4's measured share."""
import argparse
import csv
import json
import sys

# release 1.4 at 8.70 ns: 34.089 mW of macro power in the sign-off against
# 33.700 mW of counted clock-edge energy, the rest being the other pins
OTHER_PINS_MW = 34.089 - 33.700
EDGE_LINES = ("read", "write", "read_write", "enabled_idle", "disabled_ren", "disabled_wen", "disabled_ren_wen")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the release's sign-off run")
parser.add_argument("--counts", required=True, help="counts.csv of the release's source")
parser.add_argument("--goal", type=float, required=True)
arguments = parser.parse_args()

try:
    figures = json.load(open(arguments.report))["figures"]
    total, macro = figures["power_mw"], figures["macro_power_mw"]
    with open(arguments.counts, newline="") as table:
        rows = {row["line"]: float(row["power_mw"]) for row in csv.DictReader(table) if row["macro"] == "all"}
    edges = sum(rows[line] for line in EDGE_LINES)
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL power: cannot read the figures: {error!r}")
    sys.exit(1)

charged = total - macro + edges + OTHER_PINS_MW
figures = (f"{charged:.2f} mW with the macros charged by counted edges ({edges + OTHER_PINS_MW:.2f} mW), "
           f"against the sign-off's {total:.2f} mW with {macro:.2f} mW of macros; goal {arguments.goal:.1f} mW")
if charged > arguments.goal:
    print(f"FAIL power: {figures}")
    sys.exit(1)
print(f"PASS power: {figures}")
