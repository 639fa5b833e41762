import argparse
import pathlib
import re
import sys

WINDOW = re.compile(r"^WINDOW start ([0-9.]+) ns$", re.M)
TIMESCALE = re.compile(r"\(TIMESCALE\s+([0-9.]+)\s*([munpf]?s)\)")
DURATION = re.compile(r"\(DURATION\s+([0-9.]+)\)")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[\w$]+(?:\[\d+\])?)?\s*\)")
NET_NAME = re.compile(r"\\\S+|[\w$']+(?:\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    sys.exit(f"power_estimate_saif.py: {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# net statistics of one scope of the simulator's file, in its time unit
def read_nets(path, scope):
    text = pathlib.Path(path).read_text()
    timescale = TIMESCALE.search(text)
    duration = DURATION.search(text)
    if not timescale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    unit = float(timescale.group(1)) * UNITS[timescale.group(2)]
    groups = []
    nets = {}
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            groups.append(stripped.split()[1])
        elif stripped in ("(SAIFILE", "(NET"):
            groups.append(None)
        elif stripped == ")":
            groups.pop()
        elif [group for group in groups if group] == scope:
            match = NET.match(line)
            if match:
                name, low, high, toggles = match.groups()
                nets[plain(name)] = (int(low), int(high), int(toggles))
    return unit, int(duration.group(1)), nets


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+(\S+)", text, re.M)
    if not module:
        fail(f"{path} has no module")
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M)
    port_bits = []
    for msb, lsb, name in ports:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            port_bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            port_bits.append(name)
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = []
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # a bus in a concatenation, its most significant bit first
                bits = NET_NAME.findall(net)
                pins += [(f"{pin}[{len(bits) - 1 - index}]", plain(bit)) for index, bit in enumerate(bits)]
            elif net:
                pins.append((pin, plain(net)))
        instances.append((plain(name), pins))
    return module.group(1), port_bits, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="the simulator's activity file of the netlist's nets")
    parser.add_argument("--log", required=True, help="the simulation log with its window line")
    parser.add_argument("--scope", required=True, help="the DUT's path in the simulator's file, as tb/dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    window = WINDOW.findall(pathlib.Path(arguments.log).read_text())
    if len(window) != 1:
        fail(f"{arguments.log} does not give one window start")
    unit, duration, nets = read_nets(arguments.nets, arguments.scope.split("/"))
    if not nets:
        fail(f"{arguments.nets} has no net under {arguments.scope}")

    # The simulator counts its time from zero and the time before the dump
    # opened as low, so the window's start is taken off both; its opening
    # dump also counts a rise on every net that is already high, which is
    # taken off where the net stays high.
    start = round(float(window[0]) * 1e-9 / unit)
    length = duration - start
    if length <= 0:
        fail(f"the window starts at {window[0]} ns, after the end of the run")
    window_nets = {}
    for name, (low, high, toggles) in nets.items():
        low -= start
        if low < 0:
            fail(f"net {name} is low for less than the time before the window")
        if high == length and toggles == 1:
            toggles = 0
        window_nets[name] = (low, high, toggles)

    top, port_bits, instances = read_netlist(arguments.netlist)
    wanted = set(port_bits) | {net for _, pins in instances for _, net in pins if "'" not in net}
    missing = sorted(wanted - set(window_nets))
    found = len(wanted) - len(missing)
    print(f"{found} of {len(wanted)} netlist nets have an activity, {len(missing)} do not")
    for name in missing[:20]:
        print(f"  no activity: {name}")

    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{top}")',
        '(PROGRAM_NAME "power_estimate_saif.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {unit / 1e-12:g} ps)",
        f"(DURATION {length})",
        f"(INSTANCE {top}",
        "  (NET",
    ]

    for name in port_bits:
        if name in window_nets:
            low, high, toggles = window_nets[name]
            lines.append(f"    ({saif_name(name)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))")
    lines.append("  )")
    pins = 0
    for name, connections in instances:
        known = [(pin, net) for pin, net in connections if net in window_nets]
        if not known:
            continue
        lines += [f"  (INSTANCE {saif_name(name)}", "    (NET"]
        for pin, net in known:
            low, high, toggles = window_nets[net]
            lines.append(f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))")
            pins += 1
        lines += ["    )", "  )"]
    lines += [")", ")"]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"window {window[0]} ns to {duration * unit * 1e9:.3f} ns, {pins} pins of {len(instances)} instances")


if __name__ == "__main__":
    main()
