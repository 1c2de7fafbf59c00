"""The design graph and per-scene timing as the workers write them."""

import gc
import math
from contextlib import contextmanager
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

INF = math.inf
NAN = math.nan


@dataclass
class Pin:
    path: str
    instance: str | None
    name: str
    net: str | None
    direction: str


@dataclass
class Instance:
    name: str
    master: str
    x_dbu: int
    y_dbu: int
    orient: str
    status: str
    dont_touch: bool
    lef_class: str
    pins: dict[str, Pin] = field(default_factory=dict)


@dataclass
class Net:
    name: str
    sigtype: str
    clock: bool
    driver: str | None = None
    loads: list[str] = field(default_factory=list)


def pin_path(instance, name):
    return name if instance is None else f"{instance}/{name}"


def _is_driver(pin):
    # A top-level input port drives its net from outside the block.
    if pin.instance is None:
        return pin.direction in ("input", "inout")
    return pin.direction in ("output", "inout")


def _fields(path, number, line, count, record):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != count:
        raise InputError(f"{path}:{number}: {record} record needs {count - 1} fields, found {len(fields) - 1}")
    return fields


def _flag(path, number, text):
    if text not in ("0", "1"):
        raise InputError(f"{path}:{number}: expected 0 or 1, found {text!r}")
    return text == "1"


class Design:
    def __init__(self):
        self.instances: dict[str, Instance] = {}
        self.nets: dict[str, Net] = {}
        self.pins: dict[str, Pin] = {}
        self.ports: dict[str, str] = {}

    @classmethod
    def from_graph_files(cls, paths):
        """Read one graph file per mode; a net is a clock net if any mode clocks it."""
        paths = [Path(path) for path in paths]
        if not paths:
            raise InputError("no design graph given")
        design = cls()
        design._read(paths[0])
        for path in paths[1:]:
            design._merge_clocks(path)
        design._connect()
        return design

    def _read(self, path):
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from None
        for number, line in enumerate(lines, 1):
            if not line:
                continue
            kind = line.split("\t", 1)[0]
            if kind == "inst":
                _, name, master, x, y, orient, status, dont_touch, lef_class = _fields(path, number, line, 9, kind)
                try:
                    x_dbu, y_dbu = int(x), int(y)
                except ValueError:
                    raise InputError(f"{path}:{number}: bad location {x} {y}") from None
                self.instances[name] = Instance(name, master, x_dbu, y_dbu, orient, status,
                                                _flag(path, number, dont_touch), lef_class)
            elif kind == "net":
                _, name, sigtype, clock = _fields(path, number, line, 4, kind)
                self.nets[name] = Net(name, sigtype, _flag(path, number, clock))
            elif kind == "pin":
                _, instance, name, net, direction = _fields(path, number, line, 5, kind)
                instance = None if instance == "-" else instance
                pin = Pin(pin_path(instance, name), instance, name, None if net == "-" else net, direction)
                self.pins[pin.path] = pin
            elif kind == "port":
                _, name, direction = _fields(path, number, line, 3, kind)
                self.ports[name] = direction
            else:
                raise InputError(f"{path}:{number}: unknown record {kind!r}")

    def _merge_clocks(self, path):
        other = Design()
        other._read(path)
        if other.instances.keys() != self.instances.keys() or other.nets.keys() != self.nets.keys():
            raise InputError(f"{path}: the design graph differs from the first mode's")
        for name, net in other.nets.items():
            self.nets[name].clock |= net.clock

    def _connect(self):
        for pin in self.pins.values():
            if pin.instance is not None:
                instance = self.instances.get(pin.instance)
                if instance is None:
                    raise InputError(f"pin {pin.path} names no instance of the graph")
                instance.pins[pin.name] = pin
            if pin.net is None:
                continue
            net = self.nets.get(pin.net)
            if net is None:
                raise InputError(f"pin {pin.path} is on net {pin.net}, which the graph lacks")
            if _is_driver(pin):
                net.driver = pin.path
            else:
                net.loads.append(pin.path)
        for net in self.nets.values():
            net.loads.sort()

    def driver_of_net(self, net):
        return self.nets[net].driver

    def loads_of_net(self, net):
        return self.nets[net].loads

    def input_pins(self, instance):
        return [pin for pin in self.instances[instance].pins.values() if pin.direction == "input"]

    def output_pins(self, instance):
        return [pin for pin in self.instances[instance].pins.values() if pin.direction == "output"]

    def fanin_instances(self, instance):
        """Instances driving the instance's inputs, sorted by name."""
        found = set()
        for pin in self.input_pins(instance):
            if pin.net is None:
                continue
            driver = self.nets[pin.net].driver
            if driver is not None and self.pins[driver].instance is not None:
                found.add(self.pins[driver].instance)
        return sorted(found)

    def fanout_instances(self, instance):
        """Instances loading the instance's outputs, sorted by name."""
        found = set()
        for pin in self.output_pins(instance):
            if pin.net is None:
                continue
            for load in self.nets[pin.net].loads:
                if self.pins[load].instance is not None:
                    found.add(self.pins[load].instance)
        return sorted(found)

    def port_nets(self):
        """Nets that carry a top-level port."""
        return {self.pins[name].net for name in self.ports if name in self.pins and self.pins[name].net}


@dataclass
class PinTiming:
    arr_max: float
    arr_min: float
    req_max: float
    req_min: float
    slack_max: float
    slack_min: float
    slew: float
    slew_limit: float
    cap: float
    cap_limit: float
    fanout: float
    fanout_limit: float


def _number(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: not a number: {text!r}") from None


# A timing file adds some 350,000 records and no reference cycles, so the collector is held off while one
# is read. On the full-size core its passes over the growing heap took about a seventh of the read.
@contextmanager
def _collector_held():
    enabled = gc.isenabled()
    gc.disable()
    try:
        yield
    finally:
        if enabled:
            gc.enable()


class SceneTiming:
    def __init__(self, name, mode, corner):
        self.name = name
        self.mode = mode
        self.corner = corner
        self.pins: dict[str, PinTiming] = {}
        self.arcs: list[tuple[str, str, float, float]] = []
        self.endpoints: dict[str, tuple[float, float, str]] = {}
        self.wns = self.tns = self.hold_wns = self.hold_tns = NAN
        self.endpoint_count = 0

    @classmethod
    def from_file(cls, path, name, mode, corner):
        path = Path(path)
        timing = cls(name, mode, corner)
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from None
        with _collector_held():
            scene_seen = timing._read(path, lines)
        if not scene_seen:
            raise InputError(f"{path}: no scene record, so the file is incomplete")
        if timing.endpoint_count != len(timing.endpoints):
            raise InputError(f"{path}: the scene record counts {timing.endpoint_count} endpoints, "
                             f"the file lists {len(timing.endpoints)}")
        return timing

    def _read(self, path, lines):
        pins, arcs, endpoints = self.pins, self.arcs, self.endpoints
        scene_seen = False
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            kind = fields[0]

            # Well-formed records take the short way. Any other line goes to _record, which refuses
            # it with its own message.
            try:
                if kind == "arc" and len(fields) == 5:
                    arcs.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
                    continue
                if kind == "pin" and len(fields) == 14:
                    pins[fields[1]] = PinTiming(*map(float, fields[2:]))
                    continue
                if kind == "endpoint" and len(fields) == 5:
                    endpoints[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
                    continue
            except ValueError:
                pass
            if self._record(path, number, line):
                scene_seen = True
        return scene_seen

    def _record(self, path, number, line):
        """Read one line field by field, and tell whether it was the scene record."""
        if not line:
            return False
        kind = line.split("\t", 1)[0]
        if kind == "pin":
            fields = _fields(path, number, line, 14, kind)
            values = [_number(path, number, text) for text in fields[2:]]
            self.pins[fields[1]] = PinTiming(*values)
        elif kind == "arc":
            _, source, target, delay_max, delay_min = _fields(path, number, line, 5, kind)
            self.arcs.append((source, target, _number(path, number, delay_max), _number(path, number, delay_min)))
        elif kind == "endpoint":
            _, pin, setup, hold, clock = _fields(path, number, line, 5, kind)
            self.endpoints[pin] = (_number(path, number, setup), _number(path, number, hold), clock)
        elif kind == "scene":
            fields = _fields(path, number, line, 6, kind)
            self.wns, self.tns, self.hold_wns, self.hold_tns = (_number(path, number, text) for text in fields[1:5])
            self.endpoint_count = int(_number(path, number, fields[5]))
            return True
        else:
            raise InputError(f"{path}:{number}: unknown record {kind!r}")
        return False
