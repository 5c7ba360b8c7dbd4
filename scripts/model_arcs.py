"""Reads the port timing tables that flow/model_arcs.tcl writes. Any line that it cannot read stops it.

Points are the transition at the clk pin, the transition at the input pins and the output load, in ps
and fF, or "sdc" where the constraints' own conditions were kept."""
import re
from dataclasses import dataclass, field

BIT = re.compile(r"^(?P<base>[A-Za-z_][A-Za-z0-9_]*)\[(?P<index>\d+)\]$")


class ArcsError(Exception):
    pass


def point(text):
    return text if text == "sdc" else float(text)


def value(text):
    return None if text == "-" else float(text)


@dataclass
class Port:
    name: str
    direction: str
    cap: float
    timed: bool = False


@dataclass
class Bus:
    name: str
    msb: int
    lsb: int

    @property
    def width(self):
        return abs(self.msb - self.lsb) + 1


@dataclass
class Group:
    bus: Bus
    ports: list


@dataclass
class Arcs:
    path: str
    period: float = None
    conditions: str = None
    uncertainty: tuple = None
    area: float = None
    clock_cap: float = None
    clock_slews: list = None
    data_slews: list = None
    loads: list = None
    ports: list = field(default_factory=list)
    clock_tree: dict = field(default_factory=dict)  # clock slew -> early rise, late rise, early fall, late fall
    clock_mean: dict = field(default_factory=dict)  # clock slew -> mean early and mean late rise at the registers
    model_clock: dict = field(default_factory=dict)  # clock slew -> early and late rise at the model's clk pin, slew
    constraints: dict = field(default_factory=dict)  # input -> {(clock slew, data slew): setup r, f, hold r, f}
    delays: dict = field(default_factory=dict)  # output -> {(clock slew, load): 8 values}
    pin_slews: dict = field(default_factory=dict)  # pin -> latest rise, latest fall, earliest rise, earliest fall

    def port(self, name):
        return next(port for port in self.ports if port.name == name)

    def groups(self):
        """consecutive bits of one bus as one group, every other port alone"""
        groups = []
        for port in self.ports:
            match = BIT.match(port.name)
            base = match.group("base") if match else None
            if base and groups and groups[-1].bus and groups[-1].bus.name == base:
                groups[-1].ports.append(port)
                index = int(match.group("index"))
                groups[-1].bus.msb = max(groups[-1].bus.msb, index)
                groups[-1].bus.lsb = min(groups[-1].bus.lsb, index)
            elif base:
                index = int(match.group("index"))
                groups.append(Group(Bus(base, index, index), [port]))
            else:
                groups.append(Group(None, [port]))
        names = [group.bus.name for group in groups if group.bus]
        if len(names) != len(set(names)):
            raise ArcsError(f"{self.path}: a bus's bits are not listed together")
        return groups

    def buses(self):
        return [group.bus for group in self.groups() if group.bus]


def read(path):
    arcs = Arcs(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ArcsError(f"{path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        key = fields[0]
        try:
            if key == "period" and len(fields) == 2:
                arcs.period = float(fields[1])
            elif key == "conditions" and len(fields) == 2:
                arcs.conditions = fields[1]
            elif key == "uncertainty" and len(fields) == 3:
                arcs.uncertainty = (float(fields[1]), float(fields[2]))
            elif key in ("clock_slews", "data_slews", "loads") and len(fields) >= 2:
                setattr(arcs, key, [point(text) for text in fields[1:]])
            elif key == "area" and len(fields) == 2:
                arcs.area = float(fields[1])
            elif key == "clock" and len(fields) == 3:
                arcs.clock_cap = float(fields[2])
            elif key == "input" and len(fields) == 4 and fields[3] in ("timed", "untimed"):
                arcs.ports.append(Port(fields[1], "input", float(fields[2]), fields[3] == "timed"))
            elif key == "output" and len(fields) == 3:
                arcs.ports.append(Port(fields[1], "output", float(fields[2])))
            elif key == "clock_tree" and len(fields) == 8:
                arcs.clock_tree[point(fields[1])] = tuple(float(text) for text in fields[2:6])
                arcs.clock_mean[point(fields[1])] = (float(fields[6]), float(fields[7]))
            elif key == "model_clock" and len(fields) == 5:
                arcs.model_clock[point(fields[1])] = (float(fields[2]), float(fields[3]), float(fields[4]))
            elif key == "pin_slew" and len(fields) == 6:
                arcs.pin_slews[fields[1]] = tuple(float(text) for text in fields[2:])
            elif key == "constraint" and len(fields) == 8:
                values = tuple(float(text) for text in fields[4:])
                arcs.constraints.setdefault(fields[1], {})[(point(fields[2]), point(fields[3]))] = values
            elif key == "delay" and len(fields) == 12:
                values = tuple(float(text) for text in fields[4:])
                arcs.delays.setdefault(fields[1], {})[(point(fields[2]), point(fields[3]))] = values
            else:
                raise ArcsError(f"{path}:{number}: cannot read '{line}'")
        except ValueError as error:
            raise ArcsError(f"{path}:{number}: cannot read '{line}'") from error
    for key in ("period", "conditions", "uncertainty", "clock_cap", "clock_slews", "data_slews", "loads"):
        if getattr(arcs, key) is None:
            raise ArcsError(f"{path}: no {key} line")
    if not arcs.ports:
        raise ArcsError(f"{path}: no ports")
    # every timed input at every pair of transitions, every reached output at every point, nothing else
    constraint_points = {(clock, data) for clock in arcs.clock_slews for data in arcs.data_slews}
    delay_points = {(clock, load) for clock in arcs.clock_slews for load in arcs.loads}
    timed = {port.name for port in arcs.ports if port.direction == "input" and port.timed}
    outputs = {port.name for port in arcs.ports if port.direction == "output"}
    if set(arcs.constraints) != timed:
        raise ArcsError(f"{path}: constraints for {len(arcs.constraints)} inputs, {len(timed)} are timed")
    for name, table in arcs.constraints.items():
        if set(table) != constraint_points:
            raise ArcsError(f"{path}: input {name} is not constrained at every pair of transitions")
    for name, table in arcs.delays.items():
        if name not in outputs or set(table) != delay_points:
            raise ArcsError(f"{path}: output {name} is not timed at every transition and load")
    return arcs
