import csv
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
    row: str
    planned: float
    hung: bool


@dataclass
class Corner:
    name: str
    parasitics: str
    rows: list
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
    rows = []
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# row "):
            rows.append(line[len("# row "):])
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
        name, kind, clock, early, late, row, planned, placement = fields
        if clock == "-" or early == "-":
            raise CheckError(f"{name} has no single propagated clock ({path}:{number})")
        pins.append(Pin(name, kind, clock, (float(early) + float(late)) / 2,
                        None if row == "-" else row,
                        None if row == "-" else float(planned), placement == "hang"))
    for key in ("corner", "parasitics"):
        if key not in header:
            raise CheckError(f"{path} has no '# {key}' line")
    if not pins:
        raise CheckError(f"{path} lists no clock pins")
    for row in rows:
        if not any(pin.row == row for pin in pins):
            raise CheckError(f"the skew schedule's row {row} names no clock pin in {path}")
    return Corner(header["corner"], header["parasitics"], rows, pins)


def read_corners(paths):
    return [read_corner(path) for path in paths]


def estimated(corners):
    return [corner.name for corner in corners if not corner.extracted]


@dataclass
class Row:
    name: str
    branch: str
    slow: float
    fast: float
    hung: bool

    def planned(self, corner):
        if corner not in ("slow", "fast"):
            raise CheckError(f"the skew schedule plans no offset at a corner named {corner}")
        return self.slow if corner == "slow" else self.fast


SCHEDULE_COLUMNS = ["row", "instances", "pin", "branch", "slow_ns", "fast_ns", "kind",
                    "setup_from", "setup_to", "hold_from", "hold_to"]


def read_schedule(path):
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != SCHEDULE_COLUMNS:
            raise CheckError(f"{path} does not start with the header {','.join(SCHEDULE_COLUMNS)}")
        rows = []
        for fields in reader:
            if len(fields) != len(SCHEDULE_COLUMNS):
                raise CheckError(f"{path}:{reader.line_num}: cannot parse {','.join(fields)!r}")
            entry = dict(zip(SCHEDULE_COLUMNS, fields))
            try:
                slow, fast = float(entry["slow_ns"]), float(entry["fast_ns"])
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: row {entry['row']} has no numeric offsets")
            if entry["kind"] not in ("hang", "tree"):
                raise CheckError(f"{path}:{reader.line_num}: row {entry['row']} is of unknown kind {entry['kind']}")
            rows.append(Row(entry["row"], entry["branch"], slow, fast, entry["kind"] == "hang"))
    if not rows:
        raise CheckError(f"{path} plans no offset")
    return rows
