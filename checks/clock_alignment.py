"""The edge alignment of clk_cfg and clk_core at the pins that a layout
tolerates, from the margins of every path between the two clocks."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stated", type=float, required=True, help="tolerance stated to the chip, in ns")
parser.add_argument("margins", nargs="+", help="one table of margins for each corner")
arguments = parser.parse_args()

# clk_cfg late at the pins takes from these, and early from the others
LATE = {("clk_cfg", "clk_core", "setup"), ("clk_core", "clk_cfg", "hold")}
EXPECTED = {(a, b, check) for a, b in (("clk_cfg", "clk_core"), ("clk_core", "clk_cfg"))
            for check in ("setup", "hold")}

rows = []
for name in arguments.margins:
    corner = None
    found = set()
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        print(f"FAIL clock_alignment: cannot read {name}: {error}")
        sys.exit(1)
    for line in lines:
        if line.startswith("# corner "):
            corner = line.split()[2]
        elif line.startswith("# unannotated drivers ") and line.split()[3] != "0":
            print(f"FAIL clock_alignment: {line[2:]} in {name}")
            sys.exit(1)
        elif line.startswith("#") or line.startswith("from\t"):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 7:
                print(f"FAIL clock_alignment: unparsed line in {name}: {line!r}")
                sys.exit(1)
            source, target, check, endpoints, slack, start, end = fields
            found.add((source, target, check))
            rows.append((corner, source, target, check, int(endpoints), float(slack), start, end))
    if corner is None or found != EXPECTED:
        print(f"FAIL clock_alignment: {name} lacks its corner or a direction and check")
        sys.exit(1)

for corner, source, target, check, endpoints, slack, start, end in rows:
    print(f"  {corner:<5} {source:>8} to {target:<8} {check:<5} {endpoints:5d} endpoints  {slack:7.3f} ns  {start} -> {end}")

late = min(row[5] for row in rows if row[1:4] in LATE)
early = min(row[5] for row in rows if row[1:4] not in LATE)
tolerance = min(late, early)
text = (f"clk_cfg may arrive {early:.3f} ns early and {late:.3f} ns late at the pins; "
        f"tolerance {tolerance:.3f} ns, stated {arguments.stated:.3f} ns")
if tolerance < arguments.stated:
    print(f"FAIL clock_alignment: {text}")
    sys.exit(1)
print(f"PASS clock_alignment: {text}")
