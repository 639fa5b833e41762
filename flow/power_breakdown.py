#!/usr/bin/env python3
"""Power of a signed-off layout by kind of cell, by unit and by register group."""

import argparse
import collections
import json
import os
import re
import sys

import pandas as pd

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
]

UNITS = ["u_ctrl", "u_lc", "u_fifo", "u_readout", "u_regs", "u_addr", "u_xbar"] \
    + [f"g_lane[{lane}].u_lane" for lane in range(4)] + [f"g_bank[{bank}].u_bank" for bank in range(8)]
TOP = "top level"

KINDS = [
    "macros",
    "clock buffers",
    "clock gates",
    "registers behind a clock gate",
    "free-running registers",
    "free-running registers holding through a feedback multiplexer",
    "combinational logic",
    "hold cells",
    "spare cells",
    "ties, antenna diodes and fill",
]

EDGE_LINES = ["read", "write", "read_write", "disabled_ren", "disabled_wen", "disabled_ren_wen"]

SHORT = dict(zip(KINDS, ["macros", "clock buffers", "clock gates", "gated registers", "free registers",
                        "holding registers", "logic", "hold cells", "spares", "ties and fill"]))

# Yosys leaves the flop type in the instance name. These types had an enable,
# which became a multiplexer from Q back to D.
FEEDBACK = re.compile(r"\$_(?:DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")


class Cell:
    def __init__(self):
        self.direction = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found[1], Cell())
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if found:
                    if "[" not in found[2]:
                        pin = found[2]
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and pin:
                    cell.direction[pin] = found[1]
                    continue
                if re.match(r'\s*clock\s*:\s*"?true"?', line) and pin:
                    cell.clocks.add(pin)
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    cell.sequential = True
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell.clock_gate = True
    return cells


class Netlist:
    def __init__(self, path):
        self.cell_of = {}
        self.pins = {}
        alias = {}
        with open(path) as text:
            source = text.read()
        body = source[source.index(";", source.index("module")) + 1:source.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire", "reg"):
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=")
                alias[self.net(left)] = self.net(right)
                continue
            found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise SystemExit(f"{path}: cannot read the statement {statement[:80]!r}")
            cell, name, connections = found[1], found[2].lstrip("\\"), found[3]
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                nets = nets.strip("{} \n")
                pins[pin] = [self.net(net) for net in nets.split(",")] if nets else []
            self.cell_of[name] = cell
            self.pins[name] = pins

        # port aliases of the output assigns
        def resolve(net):
            while net in alias:
                net = alias[net]
            return net
        for pins in self.pins.values():
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) for net in nets]

    @staticmethod
    def net(text):
        text = text.strip()
        if re.match(r"\d+'[bhd]", text):
            return None
        return text.lstrip("\\").strip()


class Design:
    """Connectivity of the netlist, with each instance's pins sorted by direction."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self._outputs, self._inputs = {}, {}
        missing = set()
        for name, pins in netlist.pins.items():
            cell = liberty.get(netlist.cell_of[name])
            if cell is None:
                missing.add(netlist.cell_of[name])
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if cell.direction.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    elif cell.direction.get(pin) == "input":
                        self.loads[net].append((name, pin))
        if missing:
            raise SystemExit(f"no Liberty for {', '.join(sorted(missing))}")
        self.all_inputs()

    def cell(self, name):
        return self.liberty[self.netlist.cell_of[name]]

    def outputs(self, name):
        if name not in self._outputs:
            cell = self.cell(name)
            self._outputs[name] = [net for pin, nets in self.netlist.pins[name].items()
                                   if cell.direction.get(pin) == "output" for net in nets if net is not None]
        return self._outputs[name]

    def inputs(self, name, pins=None):
        if pins is None and name in self._inputs:
            return self._inputs[name]
        cell = self.cell(name)
        return [net for pin, nets in self.netlist.pins[name].items()
                if cell.direction.get(pin) == "input" and (pins is None or pin in pins)
                for net in nets if net is not None]

    def all_inputs(self):
        for name in self.netlist.pins:
            self._inputs[name] = self.inputs(name)

    def is_endpoint(self, name):
        cell = self.cell(name)
        return cell.sequential or cell.clock_gate or self.netlist.cell_of[name].startswith("RM_")

    def clock_network(self):
        """Cells that carry a clock to a register, gate or macro clock pin, and the
        sinks whose clock comes through a clock gate."""
        carriers, gated_nets, sinks = set(), {}, []
        for name in self.netlist.pins:
            cell = self.cell(name)
            for pin in cell.clocks:
                for net in self.netlist.pins[name].get(pin, []):
                    if net is not None:
                        sinks.append((name, net))

        def walk(net):
            if net in gated_nets:
                return gated_nets[net]
            trail, gated = [], False
            while net is not None and net not in gated_nets:
                trail.append(net)
                source = self.driver.get(net)
                if source is None:
                    net = None
                    break
                name = source[0]
                cell = self.cell(name)
                if cell.clock_gate:
                    carriers.add(name)
                    gated = True
                    net = None
                    break
                if cell.sequential or self.netlist.cell_of[name].startswith("RM_"):
                    net = None
                    break
                carriers.add(name)
                # only a one-input cell passes the clock on
                inputs = self.inputs(name)
                net = inputs[0] if len(inputs) == 1 else None
            if net is not None:
                gated = gated_nets[net]
            for step in trail:
                gated_nets[step] = gated
            return gated

        gated_sinks = {name for name, net in sinks if walk(net) and not self.cell(name).clock_gate}
        return carriers, gated_sinks

    def reach(self, endpoints):
        """For each net, the endpoints (a bit mask over their order) that it reaches
        through cells that are not endpoints."""
        index = {name: bit for bit, name in enumerate(endpoints)}
        return self._cones(index, lambda net: [name for name, _ in self.loads.get(net, [])],
                           lambda name: self.outputs(name))

    def sources(self, endpoints):
        """For each net, the endpoints whose outputs reach it through other cells."""
        index = {name: bit for bit, name in enumerate(endpoints)}
        return self._cones(index, lambda net: [self.driver[net][0]] if net in self.driver else [],
                           lambda name: self.inputs(name))

    @staticmethod
    def _cones(index, neighbours, beyond):
        masks, open_nets = {}, set()

        def of(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in masks:
                    stack.pop()
                    continue
                if net not in open_nets:
                    open_nets.add(net)
                    stack += [after for name in neighbours(net) if name not in index
                              for after in beyond(name) if after not in masks and after not in open_nets]
                    continue
                # a net met again on its own path closes a loop and adds nothing
                mask = 0
                for name in neighbours(net):
                    if name in index:
                        mask |= 1 << index[name]
                    else:
                        for after in beyond(name):
                            mask |= masks.get(after, 0)
                masks[net] = mask
                open_nets.discard(net)
                stack.pop()
            return masks[start]
        return of


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    found = re.match(r"(u_\w+)\.", name)
    if found and not found[1].startswith("u_rst_"):
        return found[1]
    return None


def vote(mask, unit_masks):
    """The unit that holds more than half of the endpoints in the mask. An empty
    mask gives None, and a mask without a majority the top level."""
    total = mask.bit_count()
    if not total:
        return None, False
    best, most = TOP, 0
    for unit, unit_mask in unit_masks.items():
        count = (mask & unit_mask).bit_count()
        if count > most:
            best, most = unit, count
    return (best, True) if 2 * most > total else (TOP, False)


def group_name(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def breakdown(instances, netlist_path, liberty_paths):
    table = pd.read_csv(instances, sep="\t")
    table["dynamic_w"] = table.internal_w + table.switching_w
    netlist = Netlist(netlist_path)
    design = Design(netlist, read_liberty(liberty_paths))

    # the fill cells are in the layout only
    unknown = table.instance[~table.instance.isin(netlist.cell_of.keys()) & ~table.cell.str.match(r"sg13g2_(fill|decap)")]
    absent = set(netlist.cell_of) - set(table.instance)
    if len(unknown) or absent:
        raise SystemExit(f"{instances} and {netlist_path} do not match: {len(unknown)} instances are not in the "
                         f"netlist (such as {', '.join(unknown.head(3))}), {len(absent)} cells have no power "
                         f"(such as {', '.join(sorted(absent)[:3])})")
    carriers, gated = design.clock_network()

    # kind of each instance
    def kind(row):
        name, cell = row.instance, row.cell
        if name not in netlist.cell_of:
            return KINDS[9]
        if cell.startswith("RM_"):
            return KINDS[0]
        if name.startswith("spare_"):
            return KINDS[8]
        info = design.cell(name)
        if info.clock_gate:
            return KINDS[2]
        if info.sequential:
            if name in gated:
                return KINDS[3]
            return KINDS[5] if FEEDBACK.search(name) else KINDS[4]
        if re.match(r"sg13g2_(tie|antenna|fill|decap)", cell):
            return KINDS[9]
        if name in carriers:
            return KINDS[1]
        if cell.startswith("sg13g2_dlygate") or name.startswith("hold") or re.search(r"_register\d*$", name):
            return KINDS[7]
        return KINDS[6]
    table["kind"] = table.apply(kind, axis=1)

    # units of the endpoints
    # A register named after a top-level net takes the unit whose registers
    # drive its D pin.
    endpoints = [name for name in netlist.pins if design.is_endpoint(name)]
    unit = {name: unit_of_name(name) for name in endpoints}
    for name in endpoints:
        if name.startswith("spare_"):
            unit[name] = TOP
    sources = design.sources(endpoints)
    for _ in range(3):
        known = collections.defaultdict(int)
        for bit, name in enumerate(endpoints):
            if unit[name]:
                known[unit[name]] |= 1 << bit
        for name in endpoints:
            if unit[name] is None:
                mask = 0
                for net in design.inputs(name, {"D"}):
                    mask |= sources(net)
                chosen, majority = vote(mask, known)
                unit[name] = chosen if majority else None
    for name in endpoints:
        unit[name] = unit[name] or TOP

    # every other cell by the endpoints its outputs reach first
    unit_masks = collections.defaultdict(int)
    for bit, name in enumerate(endpoints):
        unit_masks[unit[name]] |= 1 << bit
    masks = design.reach(endpoints)
    how = {}
    for name in netlist.pins:
        if name in unit:
            how[name] = "endpoint"
            continue
        named = unit_of_name(name)
        if named:
            unit[name], how[name] = named, "name"
            continue
        mask = 0
        for net in design.outputs(name):
            mask |= masks(net)
        chosen, majority = vote(mask, unit_masks)
        if chosen is None:
            unit[name], how[name] = TOP, "unattributed"
        elif not majority:
            unit[name], how[name] = TOP, "shared"
        else:
            unit[name], how[name] = chosen, "connectivity"
    table["unit"] = table.instance.map(lambda name: unit.get(name, TOP))
    table["attributed"] = table.instance.map(lambda name: how.get(name, "not in the netlist"))
    table.loc[table.kind.isin([KINDS[8], KINDS[9]]), "unit"] = TOP
    table["group"] = table.instance.map(group_name)
    return table


def kind_table(table):
    rows = [(kind, (table.kind == kind).sum(), table.dynamic_w[table.kind == kind].sum() * 1e3) for kind in KINDS]
    rows.append(("leakage, every cell", len(table), table.leakage_w.sum() * 1e3))
    return pd.DataFrame(rows, columns=["kind", "cells", "mw"])


def unit_table(table):
    order = UNITS + sorted(set(table.unit) - set(UNITS) - {TOP}) + [TOP]
    pivot = table.pivot_table(index="unit", columns="kind", values="total_w", aggfunc="sum", fill_value=0.0) * 1e3
    pivot = pivot.reindex(index=[unit for unit in order if unit in pivot.index],
                          columns=[kind for kind in KINDS if kind in pivot.columns], fill_value=0.0)
    pivot["total"] = pivot.sum(axis=1)
    return pivot.rename(columns=SHORT)


def family(units):
    """One unit, or the generate family that the units share."""
    names = set(units)
    if len(names) == 1:
        return names.pop()
    shared = {re.sub(r"\[\d+\]", "[*]", name) for name in names}
    return shared.pop() if len(shared) == 1 else "several"


def group_table(table):
    registers = table[table.kind.isin(KINDS[3:6])]
    groups = registers.groupby(["group", "kind"]).agg(
        unit=("unit", family),
        flops=("instance", "size"), mw=("total_w", "sum"))
    groups["mw"] *= 1e3
    groups["uw_per_flop"] = 1e3 * groups.mw / groups.flops
    groups = groups.reset_index().sort_values("mw", ascending=False)
    groups["kind"] = groups.kind.map(SHORT)
    return groups


def port_lines(path):
    counts = pd.read_csv(path)
    return counts[counts.macro != "all"], counts[counts.macro == "all"].set_index("line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final.v that the run signed off")
    parser.add_argument("--counts", help="counts.csv of eco/low_power/counts.mk for the same source")
    parser.add_argument("--report", help="report.json of the run (default: beside the power folder)")
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (default: the kit's typical)")
    parser.add_argument("--out", help="folder for kinds.csv, units.csv, groups.csv and cells.csv")
    parser.add_argument("--groups", type=int, default=40, help="register groups to print")
    args = parser.parse_args()

    table = breakdown(args.instances, args.netlist, args.liberty or LIBERTY)
    kinds, units, groups = kind_table(table), unit_table(table), group_table(table)
    report = args.report or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.instances))), "report.json")
    figures = json.load(open(report))["figures"] if os.path.exists(report) else {}

    pd.set_option("display.width", 250)
    pd.set_option("display.max_columns", 20)
    pd.set_option("display.max_colwidth", 70)
    print("by kind, internal and switching power, leakage in its own line")
    print(kinds.to_string(index=False, float_format=lambda value: f"{value:9.3f}"))
    total = table.total_w.sum() * 1e3
    print(f"{'total':<64} {total:9.3f} mW")

    failed = False
    if "power_mw" in figures:
        error = 100 * (kinds.mw.sum() - figures["power_mw"]) / figures["power_mw"]
        print(f"report.json power_mw {figures['power_mw']:.3f} mW, kinds add up to {kinds.mw.sum():.3f} mW ({error:+.4f}%)")
        failed = abs(error) > 0.1
        mine = {
            "clock": kinds.mw[kinds.kind.isin(KINDS[1:3])].sum(),
            "sequential": kinds.mw[kinds.kind.isin(KINDS[3:6])].sum(),
            "macro": kinds.mw[kinds.kind == KINDS[0]].sum(),
        }
        print("the report's groups against the kinds (dynamic only):")
        for group, value in mine.items():
            print(f"  {group:<12} report {figures.get(group + '_power_mw', float('nan')):8.3f} mW, kinds {value:8.3f} mW")

    print("\nby unit, total power with leakage in mW")
    print(units.to_string(float_format=lambda value: f"{value:7.3f}"))
    attributed = table[table.kind.isin([KINDS[1], KINDS[6], KINDS[7]])].attributed.value_counts()
    print("cells of the logic, clock and hold kinds, by how their unit was found: "
          + ", ".join(f"{how} {count}" for how, count in attributed.items()))

    print(f"\nregister groups, the {args.groups} largest")
    print(groups.head(args.groups).to_string(index=False, float_format=lambda value: f"{value:8.3f}"))

    if args.counts:
        lines, sums = port_lines(args.counts)
        ports = lines.pivot_table(index=["macro", "port"], columns="line", values="count", aggfunc="sum")
        energy = lines.pivot_table(index=["macro", "port"], columns="line", values="power_mw", aggfunc="sum")
        ports = ports[["clk_edges", "read", "write", "read_write", "disabled_ren", "disabled_wen", "disabled_ren_wen"]].copy()
        ports["clear_unused"] = lines[lines.line.str.startswith("clear_unused")].groupby(["macro", "port"])["count"].sum()
        ports["mw"] = energy[EDGE_LINES].sum(axis=1)
        print("\nmacro ports, edges by class from the counts")
        print(ports.to_string(float_format=lambda value: f"{value:8.3f}"))
        print("\nover all macros")
        print(sums[["count", "pj_each", "energy_nj", "power_mw"]].to_string(float_format=lambda value: f"{value:10.4f}"))
        counted = sums.loc[sums.index.isin(EDGE_LINES), "power_mw"].sum()
        signed = table[table.kind == KINDS[0]]
        print(f"clock edges {counted:.3f} mW by the counts, against {signed.internal_w.sum() * 1e3:.3f} mW of macro "
              f"internal power in the sign-off, which also charges the address, data, mask and enable pins")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        kinds.to_csv(os.path.join(args.out, "kinds.csv"), index=False)
        units.to_csv(os.path.join(args.out, "units.csv"))
        groups.to_csv(os.path.join(args.out, "groups.csv"), index=False)
        table.drop(columns=["dynamic_w"]).to_csv(os.path.join(args.out, "cells.csv"), index=False)

    if failed:
        print("the kinds do not add up to the report's total within 0.1%")
        sys.exit(1)


if __name__ == "__main__":
    main()
