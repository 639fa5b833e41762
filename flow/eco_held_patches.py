"""Adds the router's patches (RECT in a routed net's wiring) of the held nets
to their special-net entries, which the wire path iterator leaves out."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--held", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
start = text.index("\nNETS ")
nets = text[start:text.index("\nEND NETS", start)]
patch = re.compile(r"(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
for entry in re.split(r"\n\s*- ", nets)[1:]:
    found = patch.findall(entry)
    if found:
        patches[entry.split()[0]] = [
            "  + RECT %s ( %d %d ) ( %d %d )" % (layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
            for layer, x, y, x0, y0, x1, y1 in found]

held = open(arguments.held).read().split("\n")
output = []
added = 0
for line in held:
    output.append(line)
    if line.startswith("- ") and line[2:].strip() in patches:
        output.extend(patches[line[2:].strip()])
        added += len(patches[line[2:].strip()])
open(arguments.held, "w").write("\n".join(output))
print("%d router patches added to the held nets" % added)
