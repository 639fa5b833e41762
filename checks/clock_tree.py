from dataclasses import dataclass
from pathlib import Path


class CheckError(Exception):
    pass


@dataclass
class Pin:
    name: str
    kind: str
    clock: str
    nominal: float
    group: str
    planned: float
    hung: bool


@dataclass
class Corner:
    name: str
    parasitics: str
    groups: list
    pins: list

    @property
    def extracted(self):
        return not self.parasitics.startswith("estimated")

    def registers(self, clock):
        return [pin for pin in self.pins if pin.clock == clock and pin.kind == "register"]

    def mean(self, clock):
        registers = self.registers(clock)
        if not registers:
            raise CheckError(f"{clock} reaches no register at the {self.name} corner")
        return sum(pin.nominal for pin in registers) / len(registers)


# early and late arrivals differ only by the derates, so their midpoint is the
# latency without on-chip variation, which is what the plan's figures are
def read_corner(path):
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    header = {}
    groups = []
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# group "):
            groups.append(line[len("# group "):])
            continue
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        if fields[0] == "pin":
            continue
        if len(fields) != 8:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
        name, kind, clock, early, late, group, planned, placement = fields
        if clock == "-" or early == "-":
            raise CheckError(f"{name} has no single propagated clock ({path}:{number})")
        pins.append(Pin(name, kind, clock, (float(early) + float(late)) / 2,
                        None if group == "-" else group,
                        None if group == "-" else float(planned), placement == "hang"))
    for key in ("corner", "parasitics"):
        if key not in header:
            raise CheckError(f"{path} has no '# {key}' line")
    if not pins:
        raise CheckError(f"{path} lists no clock pins")
    for group in groups:
        if not any(pin.group == group for pin in pins):
            raise CheckError(f"the skew schedule's group {group} names no clock pin in {path}")
    return Corner(header["corner"], header["parasitics"], groups, pins)


def read_corners(paths):
    return [read_corner(path) for path in paths]


def estimated(corners):
    return [corner.name for corner in corners if not corner.extracted]
