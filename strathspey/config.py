"""The TOML configuration of a pass."""

from __future__ import annotations

import os
import re
import tomllib
from dataclasses import dataclass, field
from typing import NamedTuple

from .errors import InputError

ROLES = ("slow", "typical", "fast")
_NAME = re.compile(r"^[A-Za-z0-9_.-]+$")
_VARIABLE = re.compile(r"\$(?:\{(?P<braced>[A-Za-z_][A-Za-z0-9_]*)\}|(?P<plain>[A-Za-z_][A-Za-z0-9_]*))")


@dataclass
class CellsConfig:
    pattern: re.Pattern
    dont_use: list = field(default_factory=list)
    dont_touch: list = field(default_factory=list)
    fill: list = field(default_factory=list)
    tap: list = field(default_factory=list)


@dataclass
class CornerConfig:
    name: str
    role: str
    spef: str
    liberty: dict
    macro_liberty: list
    rc: str

    def liberty_files(self):
        """Every Liberty file of the corner: the flavors in configured order, then the macros."""
        files = [path for paths in self.liberty.values() for path in paths]
        return files + list(self.macro_liberty)


@dataclass
class ModeConfig:
    name: str
    sdc: str


@dataclass
class DerateConfig:
    cell: float
    net: float
    single_view: float


@dataclass
class MarginsConfig:
    timer: float
    route: float
    macro: float
    hold: float
    setup_keep: float
    null_spread: str | None = None
    merged_limit: float = 0.0
    spread_timer: float = 0.01


@dataclass
class RouteConfig:
    threads: int
    rounds: int
    min_layer: str
    max_layer: str
    layer_rc: str


@dataclass
class LimitsConfig:
    rounds: int


@dataclass
class PowerConfig:
    activity: str | None = None


class Scene(NamedTuple):
    mode: ModeConfig
    corner: CornerConfig

    @property
    def name(self):
        return f"{self.mode.name}_{self.corner.name}"


@dataclass
class Config:
    path: str
    design_database: str
    design_netlist: str
    cells: CellsConfig
    corners: list
    modes: list
    derate: DerateConfig
    margins: MarginsConfig
    route: RouteConfig
    limits: LimitsConfig
    power: PowerConfig = field(default_factory=PowerConfig)

    @property
    def typical_corner(self):
        return next(corner for corner in self.corners if corner.role == "typical")

    @property
    def flavors(self):
        return list(self.corners[0].liberty)

    @property
    def scenes(self):
        """(mode, corner) pairs, modes in configured order and corners within each mode."""
        return [Scene(mode, corner) for mode in self.modes for corner in self.corners]

    def corner(self, name):
        return next(corner for corner in self.corners if corner.name == name)

    def mode(self, name):
        return next(mode for mode in self.modes if mode.name == name)

    def input_files(self):
        """(key, path) of every input file the configuration names."""
        files = [("design.database", self.design_database), ("design.netlist", self.design_netlist)]
        for corner in self.corners:
            files.append((f"corner.{corner.name}.spef", corner.spef))
            for flavor, paths in corner.liberty.items():
                files += [(f"corner.{corner.name}.liberty.{flavor}", path) for path in paths]
            files += [(f"corner.{corner.name}.macro_liberty", path) for path in corner.macro_liberty]
            files.append((f"corner.{corner.name}.rc", corner.rc))
        files += [(f"mode.{mode.name}.sdc", mode.sdc) for mode in self.modes]
        if self.margins.null_spread is not None:
            files.append(("margins.null_spread", self.margins.null_spread))
        files.append(("route.layer_rc", self.route.layer_rc))
        if self.power.activity is not None:
            files.append(("power.activity", self.power.activity))
        return files


class _Reader:
    def __init__(self, folder, environment):
        self.folder = folder
        self.environment = environment

    def table(self, data, key, allowed, required=()):
        if not isinstance(data, dict):
            raise InputError(f"{key}: must be a table")
        prefix = f"{key}." if key else ""
        for name in data:
            if name not in allowed:
                raise InputError(f"{prefix}{name}: unknown key")
        for name in required:
            if name not in data:
                raise InputError(f"{prefix}{name}: missing")
        return data

    def string(self, data, key, name):
        value = data[name]
        if not isinstance(value, str) or not value.strip():
            raise InputError(f"{key}.{name}: must be a non-empty string")
        return value

    def strings(self, data, key, name):
        value = data.get(name, [])
        if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
            raise InputError(f"{key}.{name}: must be a list of non-empty strings")
        return list(value)

    def number(self, data, key, name, low=None, high=None):
        value = data[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{key}.{name}: must be a number")
        value = float(value)
        if (low is not None and value < low) or (high is not None and value >= high):
            bounds = f"at least {low}" if high is None else f"from {low} up to but not including {high}"
            raise InputError(f"{key}.{name}: {value} is out of range ({bounds})")
        return value

    def integer(self, data, key, name, low):
        value = data[name]
        if isinstance(value, bool) or not isinstance(value, int):
            raise InputError(f"{key}.{name}: must be an integer")
        if value < low:
            raise InputError(f"{key}.{name}: {value} is out of range (at least {low})")
        return value

    def path(self, value, key):
        if not isinstance(value, str) or not value.strip():
            raise InputError(f"{key}: must be a non-empty path")

        def substitute(match):
            name = match.group("braced") or match.group("plain")
            if name not in self.environment:
                raise InputError(f"{key}: environment variable {name} is not set")
            return self.environment[name]

        expanded = _VARIABLE.sub(substitute, value)
        return os.path.normpath(os.path.join(self.folder, os.path.expanduser(expanded)))

    def paths(self, data, key, name):
        value = data.get(name, [])
        if not isinstance(value, list):
            raise InputError(f"{key}.{name}: must be a list of paths")
        return [self.path(item, f"{key}.{name}") for item in value]

    def name(self, data, key):
        name = self.string(data, key, "name")
        if not _NAME.match(name):
            raise InputError(f"{key}.name: '{name}' may hold only letters, digits, '_', '.' and '-'")
        return name


def _entry_key(kind, index, entry):
    name = entry.get("name") if isinstance(entry, dict) else None
    if isinstance(name, str) and _NAME.match(name):
        return f"{kind}.{name}"
    return f"{kind}[{index}]"


def load_config(path, check_files=True, environment=None):
    """Read and validate a configuration file.

    Paths are absolute in the result. With check_files, every named input file must exist.
    """
    path = os.path.abspath(os.fspath(path))
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not valid TOML: {error}") from None
    reader = _Reader(os.path.dirname(path), os.environ if environment is None else environment)
    reader.table(data, "", ("design", "cells", "corner", "mode", "derate", "margins", "route", "limits", "power"),
                 ("design", "cells", "corner", "mode", "derate", "margins", "route", "limits"))

    # Design
    design = reader.table(data["design"], "design", ("database", "netlist"), ("database", "netlist"))
    database = reader.path(design["database"], "design.database")
    netlist = reader.path(design["netlist"], "design.netlist")

    # Cells
    cells = reader.table(data["cells"], "cells", ("pattern", "dont_use", "dont_touch", "fill", "tap"),
                         ("pattern",))
    pattern_text = reader.string(cells, "cells", "pattern")
    try:
        pattern = re.compile(pattern_text)
    except re.error as error:
        raise InputError(f"cells.pattern: {error}") from None
    missing = [group for group in ("family", "drive", "flavor") if group not in pattern.groupindex]
    if missing:
        raise InputError(f"cells.pattern: no group named {', '.join(missing)}")
    cells_config = CellsConfig(pattern, *(reader.strings(cells, "cells", name)
                                          for name in ("dont_use", "dont_touch", "fill", "tap")))

    # Corners
    corner_list = data["corner"]
    if not isinstance(corner_list, list) or not corner_list:
        raise InputError("corner: must be one or more [[corner]] tables")
    corners = []
    for index, entry in enumerate(corner_list):
        key = _entry_key("corner", index, entry)
        reader.table(entry, key, ("name", "role", "spef", "liberty", "macro_liberty", "rc"),
                     ("name", "role", "spef", "liberty", "rc"))
        name = reader.name(entry, key)
        key = f"corner.{name}"
        if any(corner.name == name for corner in corners):
            raise InputError(f"{key}: corner defined twice")
        role = entry["role"]
        if role not in ROLES:
            raise InputError(f"{key}.role: '{role}' is not one of {', '.join(ROLES)}")
        liberty = entry["liberty"]
        if not isinstance(liberty, dict) or not liberty:
            raise InputError(f"{key}.liberty: must be a table of flavor = [files]")
        flavors = {}
        for flavor, files in liberty.items():
            if not isinstance(files, list) or not files:
                raise InputError(f"{key}.liberty.{flavor}: must be a non-empty list of files")
            flavors[flavor] = [reader.path(item, f"{key}.liberty.{flavor}") for item in files]
        corners.append(CornerConfig(name, role, reader.path(entry["spef"], f"{key}.spef"), flavors,
                                    reader.paths(entry, key, "macro_liberty"),
                                    reader.path(entry["rc"], f"{key}.rc")))
    typical = [corner.name for corner in corners if corner.role == "typical"]
    if len(typical) != 1:
        raise InputError(f"corner.role: exactly one corner must be typical, found {len(typical)}"
                         + (f" ({', '.join(typical)})" if typical else ""))
    all_flavors = []
    for corner in corners:
        all_flavors += [flavor for flavor in corner.liberty if flavor not in all_flavors]
    for corner in corners:
        for flavor in all_flavors:
            if flavor not in corner.liberty:
                raise InputError(f"corner.{corner.name}.liberty: flavor {flavor} is missing")

    # Modes
    mode_list = data["mode"]
    if not isinstance(mode_list, list) or not mode_list:
        raise InputError("mode: must be one or more [[mode]] tables")
    modes = []
    for index, entry in enumerate(mode_list):
        key = _entry_key("mode", index, entry)
        reader.table(entry, key, ("name", "sdc"), ("name", "sdc"))
        name = reader.name(entry, key)
        if any(mode.name == name for mode in modes):
            raise InputError(f"mode.{name}: mode defined twice")
        modes.append(ModeConfig(name, reader.path(entry["sdc"], f"mode.{name}.sdc")))

    # Derates, margins and limits
    derate = reader.table(data["derate"], "derate", ("cell", "net", "single_view"),
                          ("cell", "net", "single_view"))
    derate_config = DerateConfig(*(reader.number(derate, "derate", name, 0.0, 1.0)
                                   for name in ("cell", "net", "single_view")))

    margin_names = ("timer", "route", "macro", "hold", "setup_keep")
    margins = reader.table(data["margins"], "margins", margin_names + ("null_spread", "merged_limit", "spread_timer"),
                           margin_names)
    margins_config = MarginsConfig(*(reader.number(margins, "margins", name, 0.0) for name in margin_names))
    if "merged_limit" in margins:
        margins_config.merged_limit = reader.number(margins, "margins", "merged_limit", 0.0, 1.0)
    if "spread_timer" in margins:
        margins_config.spread_timer = reader.number(margins, "margins", "spread_timer", 0.0)
    if "null_spread" in margins:
        margins_config.null_spread = reader.path(margins["null_spread"], "margins.null_spread")

    route_names = ("threads", "rounds", "min_layer", "max_layer", "layer_rc")
    route = reader.table(data["route"], "route", route_names, route_names)
    route_config = RouteConfig(reader.integer(route, "route", "threads", 1),
                               reader.integer(route, "route", "rounds", 1),
                               reader.string(route, "route", "min_layer"),
                               reader.string(route, "route", "max_layer"),
                               reader.path(route["layer_rc"], "route.layer_rc"))

    limits = reader.table(data["limits"], "limits", ("rounds",), ("rounds",))
    limits_config = LimitsConfig(reader.integer(limits, "limits", "rounds", 1))

    power_config = PowerConfig()
    if "power" in data:
        power = reader.table(data["power"], "power", ("activity",))
        if "activity" in power:
            power_config.activity = reader.path(power["activity"], "power.activity")

    config = Config(path, database, netlist, cells_config, corners, modes, derate_config, margins_config,
                    route_config, limits_config, power_config)
    if check_files:
        for key, file in config.input_files():
            if not os.path.isfile(file):
                raise InputError(f"{key}: {file}: no such file")
    return config
