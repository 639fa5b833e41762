import argparse
import collections
import pathlib
import re
import sys

# each pattern must find at least one register in each netlist
REGISTERS = {
    "ERROR": [r"(^|\.)error_bits\[\d+\]$"],
    "read data": [
        r"^(ctrl_rdata|u_ctrl\.reg_rdata)\[\d+\]$",
        r"^u_regs\.core_data\[\d+\]$",
        r"^s_axi_rdata\[\d+\]$",
    ],
}

FLOP = re.compile(r"^sg13g2_\w*df\w*$")
MEMORY = re.compile(r"^RM_IHPSG13_\w+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")


def fail(message):
    sys.exit(f"count.py: {message}")


def sequential(kind):
    return bool(FLOP.match(kind) or MEMORY.match(kind) or LATCH.match(kind) or CLOCK_GATE.match(kind))


# liberty pin directions
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*"?([^;"]*?)"?\s*;',
    re.S,
)


def read_liberty(paths):
    outputs = collections.defaultdict(set)
    clocks = collections.defaultdict(set)
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                stack.append((group, name.strip()))
                if group == "cell":
                    cell = name.strip()
                    outputs.setdefault(cell, set())
            elif close:
                if stack and stack.pop()[0] == "cell":
                    cell = None
            elif cell and stack and stack[-1][0] in ("pin", "bus"):
                pin = stack[-1][1].split("[")[0]
                if attribute == "direction" and value.strip() == "output":
                    outputs[cell].add(pin)
                elif attribute == "clock" and value.strip() == "true":
                    clocks[cell].add(pin)
    if not outputs:
        fail(f"no cells in the liberty files {' '.join(map(str, paths))}")
    return outputs, clocks


# gate-level netlist, as yosys writes it
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = set()
        self.instances = {}
        self.parse(tokens(pathlib.Path(path).read_text()))
        if not self.instances:
            fail(f"{path}: no cell instances")

    def parse(self, items):
        position = 0
        modules = 0
        while position < len(items):
            word = items[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path}: more than one module; a flat netlist is needed")
                position = self.skip_statement(items, position)
            elif word in ("input", "output", "inout", "wire", "reg"):
                position = self.declaration(items, position)
            elif word == "endmodule":
                position += 1
            elif word == "assign":
                fail(f"{self.path}: assign statements are not read")
            else:
                position = self.instance(items, position)

    def skip_statement(self, items, position):
        while items[position] != ";":
            position += 1
        return position + 1

    def declaration(self, items, position):
        kind = items[position]
        position += 1
        width = None
        if items[position] == "[":
            width = (int(items[position + 1]), int(items[position + 3]))
            position += 5
        while items[position] != ";":
            if items[position] != ",":
                name = plain(items[position])
                if width:
                    self.ranges[name] = width
                if kind in ("input", "inout"):
                    self.ports.add(name)
            position += 1
        return position + 1

    def instance(self, items, position):
        kind = items[position]
        name = plain(items[position + 1])
        if items[position + 2] != "(":
            fail(f"{self.path}: cannot read the statement at {kind} {name}")
        position += 3
        pins = {}
        while items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            if items[position] != ".":
                fail(f"{self.path}: {name} has a connection by order")
            pin = items[position + 1]
            depth = 0
            position += 2
            start = position
            while True:
                if items[position] == "(":
                    depth += 1
                elif items[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = self.bits(items[start + 1:position])
            position += 1
        if items[position + 1] != ";":
            fail(f"{self.path}: {name} does not end with a semicolon")
        self.instances[name] = (kind, pins)
        return position + 2

    def bits(self, expression):
        bits = []
        position = 0
        while position < len(expression):
            item = expression[position]
            if item in ("{", "}", ","):
                position += 1
            elif "'" in item:
                width = int(item.split("'")[0])
                bits.extend([None] * width)
                position += 1
            elif position + 1 < len(expression) and expression[position + 1] == "[":
                name = plain(item)
                high = int(expression[position + 2])
                if expression[position + 3] == ":":
                    low = int(expression[position + 4])
                    position += 6
                else:
                    low = high
                    position += 4
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                name = plain(item)
                if name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    bits.append(name)
                position += 1
        return bits


def drivers(netlist, outputs):
    driver = {}
    for name, (kind, pins) in netlist.instances.items():
        if kind not in outputs:
            fail(f"{netlist.path}: no liberty view of {kind}")
        for pin, bits in pins.items():
            if pin in outputs[kind]:
                for bit in bits:
                    if bit is not None:
                        driver[bit] = name
    return driver


def register_names(netlist, name, outputs):
    kind, pins = netlist.instances[name]
    names = {name.split("$")[0]}
    for pin, bits in pins.items():
        if pin in outputs[kind]:
            names.update(bit for bit in bits if bit)
    return names


def registers(netlist, outputs):
    found = {}
    for group, patterns in REGISTERS.items():
        for pattern in patterns:
            expression = re.compile(pattern)
            hits = {}
            for name, (kind, _) in netlist.instances.items():
                if not FLOP.match(kind):
                    continue
                matching = sorted(candidate for candidate in register_names(netlist, name, outputs)
                                  if expression.search(candidate))
                if matching:
                    hits[name] = matching[0]
            if not hits:
                fail(f"{netlist.path}: no register of {group} matches {pattern}")
            found.update({name: (group, register) for name, register in hits.items()})
    return found


def cone(netlist, roots, outputs, clocks, driver):
    cells = set(roots)
    pending = []
    for root in roots:
        kind, pins = netlist.instances[root]
        for pin, bits in pins.items():
            if pin not in outputs[kind] and pin not in clocks[kind]:
                pending.extend(bits)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            if net.split("[")[0] not in netlist.ports:
                fail(f"{netlist.path}: net {net} in the cone has no driver")
            continue
        kind, pins = netlist.instances[source]
        if source in cells or sequential(kind):
            continue
        cells.add(source)
        for pin, bits in pins.items():
            if pin not in outputs[kind]:
                pending.extend(bits)
    return cells


def survey(path, outputs, clocks):
    netlist = Netlist(path)
    driver = drivers(netlist, outputs)
    roots = registers(netlist, outputs)
    cones = {}
    for group in REGISTERS:
        members = [name for name, (owner, _) in roots.items() if owner == group]
        cones[group] = cone(netlist, members, outputs, clocks, driver)
        if len(cones[group]) == len(members):
            fail(f"{path}: the cone of {group} holds no gates")
    union = set().union(*cones.values())
    flops = collections.Counter(name.split("$")[0] for name, (kind, _) in netlist.instances.items() if FLOP.match(kind))
    return {
        "netlist": netlist,
        "driver": driver,
        "roots": roots,
        "cones": cones,
        "kinds": collections.Counter(netlist.instances[name][0] for name in union),
        "group_kinds": {group: collections.Counter(netlist.instances[name][0] for name in cells)
                        for group, cells in cones.items()},
        "cone_flops": collections.Counter(name.split("$")[0] for name in union
                                          if FLOP.match(netlist.instances[name][0])),
        "flops": flops,
        "cells": collections.Counter(kind for kind, _ in netlist.instances.values()),
    }


def family(kind):
    if FLOP.match(kind):
        return "flops"
    if MEMORY.match(kind):
        return "memories"
    return "gates"


def split(counter):
    totals = collections.Counter()
    for kind, count in counter.items():
        totals[family(kind)] += count
    return totals["gates"], totals["flops"], totals["memories"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist before the change")
    parser.add_argument("patched", help="netlist after the change")
    parser.add_argument("--liberty", action="append", required=True, help="liberty file, once per library")
    parser.add_argument("--base-label", default="base")
    parser.add_argument("--patched-label", default="patched")
    arguments = parser.parse_args()

    outputs, clocks = read_liberty(arguments.liberty)
    base = survey(arguments.base, outputs, clocks)
    patched = survey(arguments.patched, outputs, clocks)
    labels = (arguments.base_label, arguments.patched_label)

    print(f"{labels[0]}: {arguments.base}")
    print(f"{labels[1]}: {arguments.patched}")
    print()

    # registers at the cone roots
    print("cone roots (registers)")
    for group in REGISTERS:
        before = sorted(register for owner, register in base["roots"].values() if owner == group)
        after = sorted(register for owner, register in patched["roots"].values() if owner == group)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        print(f"  {group:<10} {len(before):>4} {len(after):>4}   added: {' '.join(added) or '-'}"
              f"   removed: {' '.join(removed) or '-'}")
    print()

    # cells by kind in the union of the cones
    kinds = sorted(set(base["kinds"]) | set(patched["kinds"]))
    width = max(len(kind) for kind in kinds + ["memories"])
    header = f"{'cell kind':<{width}} {labels[0]:>10} {labels[1]:>10} {'added':>7} {'removed':>7} {'net':>6}"
    print("cells in the cones of ERROR and the register read data, each cell once")
    print(header)
    print("-" * len(header))
    added_total = removed_total = 0
    for kind in kinds:
        before, after = base["kinds"][kind], patched["kinds"][kind]
        added, removed = max(after - before, 0), max(before - after, 0)
        added_total += added
        removed_total += removed
        print(f"{kind:<{width}} {before:>10} {after:>10} {added:>7} {removed:>7} {after - before:>+6}")
    print("-" * len(header))
    for title in ("gates", "flops", "memories"):
        members = [kind for kind in kinds if family(kind) == title]
        if not members and title == "memories":
            continue
        before = sum(base["kinds"][kind] for kind in members)
        after = sum(patched["kinds"][kind] for kind in members)
        added = sum(max(patched["kinds"][kind] - base["kinds"][kind], 0) for kind in members)
        removed = sum(max(base["kinds"][kind] - patched["kinds"][kind], 0) for kind in members)
        print(f"{title:<{width}} {before:>10} {after:>10} {added:>7} {removed:>7} {after - before:>+6}")
    before, after = sum(base["kinds"].values()), sum(patched["kinds"].values())
    print(f"{'total':<{width}} {before:>10} {after:>10} {added_total:>7} {removed_total:>7} {after - before:>+6}")
    print()

    # each cone on its own; the cones share cells
    print("cells per cone (gates, flops)")
    for group in REGISTERS:
        before = split(base["group_kinds"][group])
        after = split(patched["group_kinds"][group])
        print(f"  {group:<10} {before[0]:>6} {before[1]:>5}   {after[0]:>6} {after[1]:>5}"
              f"   net {after[0] - before[0]:+d} gates, {after[1] - before[1]:+d} flops")
    print()

    # cells that only the added registers use, the cost of the change itself
    known = {register for _, register in base["roots"].values()}
    netlist = patched["netlist"]
    new = [name for name, (_, register) in patched["roots"].items() if register not in known]
    if new:
        rest = [name for name in patched["roots"] if name not in new]
        own = (cone(netlist, new, outputs, clocks, patched["driver"])
               - cone(netlist, rest, outputs, clocks, patched["driver"]))
        own_kinds = collections.Counter(netlist.instances[name][0] for name in own)
        print(f"cells in the cones of the added registers only: {sum(own_kinds.values())}")
        for kind, number in sorted(own_kinds.items()):
            print(f"  {kind:<{width}} {number:>4}")
        print()

    # flops, in the cones and in the whole netlist
    added = sorted((patched["cone_flops"] - base["cone_flops"]).elements())
    removed = sorted((base["cone_flops"] - patched["cone_flops"]).elements())
    print(f"added flops in the cones: {len(added)}  {' '.join(added)}")
    print(f"removed flops in the cones: {len(removed)}  {' '.join(removed)}")
    added = sorted((patched["flops"] - base["flops"]).elements())
    removed = sorted((base["flops"] - patched["flops"]).elements())
    print(f"flops in the whole netlist: {sum(base['flops'].values())} -> {sum(patched['flops'].values())}"
          f", added {len(added)}, removed {len(removed)}")
    for name in added:
        print(f"  + {name}")
    for name in removed:
        print(f"  - {name}")

    # whole netlist, where synthesis may also move cells outside the cones
    before, after = split(base["cells"]), split(patched["cells"])
    print(f"cells in the whole netlist: {sum(base['cells'].values())} -> {sum(patched['cells'].values())}"
          f" ({after[0] - before[0]:+d} gates, {after[1] - before[1]:+d} flops, {after[2] - before[2]:+d} memories)")


if __name__ == "__main__":
    main()
