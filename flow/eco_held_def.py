"""Writes the DEF of an ECO's routing session: the nets that keep their
wires leave NETS and come back in SPECIALNETS as rectangles and vias, so that
the detailed router sees them as fixed shapes and routes only the others."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--held", required=True, help="special-net entries of the held nets")
parser.add_argument("--routed", required=True, help="names of the nets that are routed, one a line")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

routed = set(open(arguments.routed).read().split())
held = open(arguments.held).read()
held_count = held.count("\n- ")  + (1 if held.startswith("- ") else 0)

lines = open(arguments.def_file).read().split("\n")
output = []
section = None
entry = []
kept = 0
seen = set()


def flush():
    global kept
    if not entry:
        return
    name = entry[0].split()[1]
    if name in routed:
        output.extend(entry)
        kept += 1
        seen.add(name)
    entry.clear()


for line in lines:
    if re.match(r"^NETS \d+ ;", line):
        section = "nets"
        nets_at = len(output)
        output.append(line)
        continue
    if section == "nets":
        if line.startswith("END NETS"):
            flush()
            output[nets_at] = "NETS %d ;" % kept
            output.append(line)
            section = None
            continue
        if line.strip().startswith("- "):
            flush()
        entry.append(line)
        continue
    match = re.match(r"^SPECIALNETS (\d+) ;", line)
    if match:
        output.append("SPECIALNETS %d ;" % (int(match.group(1)) + held_count))
        section = "special"
        continue
    if section == "special" and line.startswith("END SPECIALNETS"):
        output.append(held.rstrip("\n"))
        section = None
    output.append(line)

missing = routed - seen
if missing:
    raise SystemExit("nets to route missing from %s: %s" % (arguments.def_file, " ".join(sorted(missing))[:400]))
open(arguments.output, "w").write("\n".join(output))
print("%d nets to route, %d held as special nets" % (kept, held_count))
