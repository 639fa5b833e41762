"""Endpoints of a sign-off timing run sorted into the classes of the grade's
plan (section "Release 1.2: the 122.88 MHz grade"), from the per-endpoint
slack rows that the sign-off command writes (timing/MODE/CORNER/sta.tsv).

A path goes to the first class whose rule it meets:

  east outputs      the endpoint is a dec_* output port
  dec_ready         the startpoint is the dec_ready input
  macro read        the startpoint is an SRAM macro's pin
  loops             the endpoint is a long-code state register (u_lc.code_state)
                    or a lane's forwarding register (merged, fetched)
  crossbar          the startpoint is a bank read-data register, or a lane
                    register reaches a bank, or a bank's register a lane
  clk_cfg transfer  startpoint and endpoint registers are on different ones
                    of clk_core and clk_cfg
  other             everything else

For each mode, corner and check it prints the number of endpoints and of
failing ones in each class, and the five worst paths of each class.  A
missing report, or a row that cannot be read, stops it."""
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=pathlib.Path, help="the run's timing folder")
parser.add_argument("--count", type=int, default=5)
arguments = parser.parse_args()

CLASSES = ["east outputs", "dec_ready", "macro read", "loops", "crossbar", "clk_cfg transfer", "other"]


def unit(name):
    return re.split(r"[.\[$/]", name, maxsplit=1)[0]


def classify(kind, end, start, clocks):
    if kind.startswith("output") and end.startswith("dec_"):
        return "east outputs"
    if start == "dec_ready":
        return "dec_ready"
    if "u_macro/" in start:
        return "macro read"
    if re.match(r"u_lc\.code_state", end) or re.match(r"g_lane\[\d+\]\.u_lane\.(merged|fetched)", end):
        return "loops"
    start_unit, end_unit = unit(start), unit(end)
    if start.startswith("bank_rd_data") or (start_unit, end_unit) in (("g_lane", "g_bank"), ("g_bank", "g_lane")):
        return "crossbar"
    start_clock = clocks.get(start.rsplit("/", 1)[0])
    end_clock = clocks.get(end.rsplit("/", 1)[0])
    if {start_clock, end_clock} == {"clk_core", "clk_cfg"}:
        return "clk_cfg transfer"
    return "other"


folders = sorted(path.parent for path in arguments.timing.glob("*/*/sta.tsv"))
if not folders:
    sys.exit(f"no sta.tsv under {arguments.timing}")
for folder in folders:
    mode, corner = folder.parts[-2], folder.parts[-1]
    clocks = {}
    paths = collections.defaultdict(list)
    for number, line in enumerate((folder / "sta.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                sys.exit(f"{folder}/sta.tsv:{number}: cannot read '{line}'")
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                sys.exit(f"{folder}/sta.tsv:{number}: cannot read '{line}'")
            side, kind, _, slack, end, start = fields[1:]
            if kind not in ("setup", "hold", "output setup", "output hold"):
                continue
            paths[kind].append((float(slack), end, start))
    if not paths:
        sys.exit(f"{folder}/sta.tsv has no setup or hold rows")
    for kind in ("setup", "output setup", "hold", "output hold"):
        if kind not in paths:
            continue
        by_class = collections.defaultdict(list)
        for slack, end, start in paths[kind]:
            by_class[classify(kind, end, start.rsplit("/", 1)[0] if "u_macro/" not in start else start,
                              clocks)].append((slack, start, end))
        print(f"{mode} {corner} {kind}")
        for name in CLASSES:
            if name not in by_class:
                continue
            entries = sorted(by_class[name])
            failing = [entry for entry in entries if entry[0] < 0]
            print(f"  {name}: {len(entries)} endpoints, {len(failing)} failing, worst {entries[0][0]:.3f} ns")
            for slack, start, end in entries[:arguments.count]:
                print(f"    {slack:8.3f}  {start}  ->  {end}")
