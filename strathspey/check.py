"""Checks of every input of a pass, run before anything is written."""

import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import tempfile
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from .activity import describe as describe_activity
from .activity import read_activity
from .errors import InputError
from .liberty import LibrarySet, read_liberty

PLACED = {"PLACED", "FIXED", "FIRM", "LOCKED", "COVER"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "COVER", "PAD SPACER")
SUPPLY = {"POWER", "GROUND"}

# One record a line, fields split by tabs. The database is only read.
DUMP_TCL = r"""
read_db $::env(STRATHSPEY_CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "@@units\t$micron"
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        puts "@@master\t[$master getName]\t[$master getWidth]\t[$master getHeight]\t[$master getType]\t$signals"
    }
}
foreach instance [$block getInsts] {
    puts "@@inst\t[$instance getName]\t[[$instance getMaster] getName]\t[$instance getPlacementStatus]"
    foreach term [$instance getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        puts "@@pin\t[$instance getName]\t[[$term getMTerm] getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
}
foreach net [$block getNets] {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wired [expr {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0}]
    puts "@@net\t[$net getName]\t[$net getSigType]\t$terms\t$wired"
    if {[$net isSpecial]} { puts "@@special\t[$net getName]" }
}
foreach term [$block getBTerms] {
    set net [$term getNet]
    puts "@@port\t[$term getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]\t[$term getIoType]"
}
puts "@@end"
"""


@dataclass
class DatabaseView:
    units: int = 1000
    masters: dict = field(default_factory=dict)      # name: (width um, height um, class, signal pins)
    instances: dict = field(default_factory=dict)    # name: (master, status)
    pins: dict = field(default_factory=dict)         # (instance, pin): net or ""
    nets: dict = field(default_factory=dict)         # name: (sigtype, terms, wired)
    ports: dict = field(default_factory=dict)        # name: (net, direction)
    special: set = field(default_factory=set)        # nets marked special


@dataclass
class CheckResult:
    lines: list = field(default_factory=list)
    single_view: set = field(default_factory=set)
    libraries: dict = field(default_factory=dict)
    families: object = None
    database: DatabaseView | None = None
    spread: dict | None = None
    activity: dict | None = None

    def __str__(self):
        return "\n".join(self.lines)


def check_inputs(config, openroad="openroad", jobs=4):
    result = CheckResult()
    check_files(config)
    check_flavors(config)
    activity_path = getattr(getattr(config, "power", None), "activity", None)
    activity = read_activity(activity_path) if activity_path else None
    result.libraries = read_libraries(config, jobs)
    database = read_database(config.design_database, openroad)
    result.database = database
    check_placed_and_routed(database)
    check_masters(config, database, result.libraries)
    result.families = check_families(config, database, result.libraries)
    result.single_view = single_view_masters(config, result.libraries)
    spef_nets = {}
    for corner in config.corners:
        if corner.spef not in spef_nets:
            spef_nets[corner.spef] = check_spef(corner.spef, database)
    check_netlist(config.design_netlist, database)
    design = check_constraints(config, result.single_view, openroad, graph=activity is not None)
    result.spread = load_spread(config)
    if activity is not None:
        result.activity = activity_figures(activity, design, result.libraries[config.typical_corner.name])

    used = Counter(master for master, _ in database.instances.values())
    result.lines += [
        f"database {config.design_database}: {len(database.instances)} instances of {len(used)} masters, "
        f"{len(database.nets)} nets, {len(database.ports)} ports, placed and routed",
        f"netlist {config.design_netlist}: agrees with the database",
    ]
    for corner in config.corners:
        flavors = ", ".join(f"{flavor} {len(files)} files" for flavor, files in sorted(corner.liberty.items()))
        result.lines.append(f"corner {corner.name} ({corner.role}): {len(result.libraries[corner.name])} cells "
                            f"({flavors}, {len(corner.macro_liberty)} macro files), "
                            f"SPEF {corner.spef} with {spef_nets[corner.spef]} nets")
    result.lines.append(f"families: {len(result.families)}, flavors by leakage {' '.join(result.families.flavor_order)}")
    result.lines.append("single-view masters: " + (" ".join(sorted(result.single_view)) or "none"))
    for mode in config.modes:
        result.lines.append(f"mode {mode.name}: {mode.sdc} reads cleanly")
    if result.spread is not None:
        widest = max(result.spread, key=lambda scene: (result.spread[scene], scene))
        result.lines.append(f"null-edit spread {config.margins.null_spread}: {len(result.spread)} scenes, "
                            f"widest {result.spread[widest]:g} ps at {widest}")
    if result.activity is not None:
        result.lines.append(describe_activity(result.activity))
    return result


def activity_figures(activity, design, library):
    """The activity file's figures on the start design, as the engine finds them."""
    from .activity import figures, pin_duties, resolve
    from .timing import Netlist

    netlist = Netlist(design)
    resolved = resolve(activity, netlist)
    return figures(activity, resolved, netlist, library, pin_duties(netlist, library, resolved.duties))


# files and flavors

def _config_files(config):
    yield "design.database", config.design_database
    yield "design.netlist", config.design_netlist
    for corner in config.corners:
        yield f"corner {corner.name} spef", corner.spef
        yield f"corner {corner.name} rc", corner.rc
        for flavor, files in corner.liberty.items():
            for path in files:
                yield f"corner {corner.name} liberty {flavor}", path
        for path in corner.macro_liberty:
            yield f"corner {corner.name} macro_liberty", path
    for mode in config.modes:
        yield f"mode {mode.name} sdc", mode.sdc
    if getattr(config, "route", None) is not None and getattr(config.route, "layer_rc", None):
        yield "route.layer_rc", config.route.layer_rc
    if getattr(getattr(config, "power", None), "activity", None):
        yield "power.activity", config.power.activity


def check_files(config):
    for key, path in _config_files(config):
        if path is None:
            continue
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise InputError(f"{key}: {path}: no such readable file")


def check_flavors(config):
    flavors = set()
    for corner in config.corners:
        flavors |= set(corner.liberty)
    for corner in config.corners:
        for flavor in sorted(flavors - set(corner.liberty)):
            raise InputError(f"corner {corner.name}: flavor {flavor} missing")
        for flavor, files in sorted(corner.liberty.items()):
            if not files:
                raise InputError(f"corner {corner.name}: flavor {flavor} missing (no Liberty file)")
    return flavors


# null-edit spread

def load_spread(config):
    """Setup allowance in ps by scene (func_SS), or None without margins.null_spread."""
    path = config.margins.null_spread
    if not path:
        return None
    try:
        data = json.loads(Path(path).read_text(encoding="utf-8"))
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise InputError(f"margins.null_spread: {path}: cannot read ({error})") from None
    if not isinstance(data, dict):
        raise InputError(f"margins.null_spread: {path}: not an object of scenes")

    # The engine falls back to the route margin for a scene it cannot find, so every name must match.
    scenes = [scene.name for scene in config.scenes]
    unknown = sorted(set(data) - set(scenes))
    if unknown:
        raise InputError(f"margins.null_spread: {path}: {unknown[0]} is not a scene of the configuration "
                         f"({', '.join(scenes)})")
    spread = {}
    for scene in scenes:
        if scene not in data:
            raise InputError(f"margins.null_spread: {path}: no figures for scene {scene}")
        figures = data[scene]
        value = figures.get("wns_ps") if isinstance(figures, dict) else figures
        if value is None:
            raise InputError(f"margins.null_spread: {path}: scene {scene} has no wns_ps")
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
            raise InputError(f"margins.null_spread: {path}: scene {scene} has wns_ps {value!r}, "
                             "not a finite number of ps at or above zero")
        spread[scene] = float(value)
    return spread


def load_spread_cap(config):
    """Upper bounds (WNS, TNS) in ps by scene on the own null edit's allowance, or None without
    margins.null_spread. A scene without tns_ps has no TNS bound."""
    wns = load_spread(config)
    if wns is None:
        return None
    data = json.loads(Path(config.margins.null_spread).read_text(encoding="utf-8"))
    cap = {}
    for scene, value in wns.items():
        figures = data[scene]
        tns = figures.get("tns_ps", math.inf) if isinstance(figures, dict) else math.inf
        if not isinstance(tns, (int, float)) or isinstance(tns, bool) or math.isnan(tns) or tns < 0:
            raise InputError(f"margins.null_spread: {config.margins.null_spread}: scene {scene} has tns_ps "
                             f"{tns!r}, not a number of ps at or above zero")
        cap[scene] = (value, float(tns))
    return cap


# Liberty

def _read_one(path):
    return read_liberty(path)


def read_libraries(config, jobs=4):
    paths = sorted({str(path) for corner in config.corners
                    for path in [*(p for files in corner.liberty.values() for p in files), *corner.macro_liberty]})
    if jobs > 1 and len(paths) > 1:
        with ProcessPoolExecutor(max_workers=min(jobs, len(paths))) as executor:
            libraries = dict(zip(paths, executor.map(_read_one, paths)))
    else:
        libraries = {path: _read_one(path) for path in paths}
    for path, library in libraries.items():
        if not library.cells:
            lines = _line_count(path)
            raise InputError(f"{path}:{lines}: the file holds no cell")

    result = {}
    for corner in config.corners:
        found = LibrarySet()
        for flavor, files in sorted(corner.liberty.items()):
            for path in files:
                found.add(libraries[str(path)], flavor)
        for path in corner.macro_liberty:
            found.add(libraries[str(path)], None)
        result[corner.name] = found
    return result


def _line_count(path):
    try:
        if str(path).endswith(".gz"):
            import gzip
            with gzip.open(path, "rb") as stream:
                return sum(1 for _ in stream)
        with open(path, "rb") as stream:
            return sum(1 for _ in stream)
    except OSError:
        return 0


def single_view_masters(config, libraries):
    """Macro masters timed by one view at every corner.

    Such a master appears in the macro views of one corner only, or in files with the
    same content at every corner.
    """
    views = {}
    for corner in config.corners:
        for path in corner.macro_liberty:
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
            for name in _cells_of(libraries[corner.name], path):
                views.setdefault(name, {})[corner.name] = digest
    single = set()
    for name, by_corner in views.items():
        if len(by_corner) == 1 or (len(by_corner) == len(config.corners) and len(set(by_corner.values())) == 1):
            single.add(name)
    return single


def _cells_of(library_set, path):
    return [name for name in library_set.cells
            if library_set.flavor_of(name) is None and os.path.samefile(library_set.library_of(name).path, path)]


# database

def read_database(path, openroad="openroad"):
    environment = dict(os.environ, STRATHSPEY_CHECK_DB=str(path))
    try:
        process = subprocess.run([openroad, "-no_splash", "-no_init", "-exit", "/dev/stdin"], input=DUMP_TCL,
                                 capture_output=True, text=True, env=environment, timeout=1800)
    except OSError as error:
        raise InputError(f"design.database: cannot run {openroad}: {error.strerror}") from None
    except subprocess.TimeoutExpired:
        raise InputError(f"design.database: {path}: reading it took more than 30 minutes") from None
    view = DatabaseView()
    ended = False
    for line in process.stdout.splitlines():
        if not line.startswith("@@"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "@@units":
            view.units = int(fields[1])
        elif kind == "@@master":
            name, width, height, lef_class, signals = fields[1:6]
            view.masters[name] = (int(width) / view.units, int(height) / view.units, lef_class, int(signals))
        elif kind == "@@inst":
            view.instances[fields[1]] = (fields[2], fields[3])
        elif kind == "@@pin":
            view.pins[(fields[1], fields[2])] = fields[3]
        elif kind == "@@net":
            view.nets[fields[1]] = (fields[2], int(fields[3]), fields[4] == "1")
        elif kind == "@@special":
            view.special.add(fields[1])
        elif kind == "@@port":
            view.ports[fields[1]] = (fields[2], fields[3].lower())
        elif kind == "@@end":
            ended = True
    if process.returncode != 0 or not ended:
        message = _first_error(process.stdout + "\n" + process.stderr) or f"openroad exited with status {process.returncode}"
        raise InputError(f"design.database: {path}: {message}")
    return view


def _first_error(text):
    for line in text.splitlines():
        if "ERROR" in line or line.startswith("Error"):
            return line.strip()
    return ""


def check_placed_and_routed(database):
    for name, (master, status) in sorted(database.instances.items()):
        if status not in PLACED:
            raise InputError(f"design.database: not placed: instance {name} ({master}) is {status}")
    for name, (sigtype, terms, wired) in sorted(database.nets.items()):
        if sigtype in SUPPLY or terms < 2:
            continue
        if not wired:
            raise InputError(f"design.database: not routed: net {name} has no wires")


def is_physical_only(config, database, master):
    if any(fnmatch.fnmatchcase(master, glob) for glob in [*config.cells.fill, *config.cells.tap]):
        return True
    info = database.masters.get(master)
    if info is None:
        return False
    _, _, lef_class, signals = info
    return signals == 0 or any(lef_class.startswith(prefix.replace(" ", "_")) or lef_class == prefix
                               for prefix in PHYSICAL_CLASSES)


def check_masters(config, database, libraries):
    example = {}
    for name, (master, _) in sorted(database.instances.items()):
        example.setdefault(master, name)
    flavors = set()
    for corner in config.corners:
        flavors |= set(corner.liberty)
    for master, instance in sorted(example.items()):
        if is_physical_only(config, database, master):
            continue
        match = config.cells.pattern.fullmatch(master)
        if match is not None and match.group("flavor") not in flavors:
            raise InputError(f"corner {config.corners[0].name}: flavor {match.group('flavor')} missing "
                             f"(master {master}, instance {instance})")
        for corner in config.corners:
            if master not in libraries[corner.name]:
                raise InputError(f"master {master} (instance {instance}) is in no Liberty file of corner "
                                 f"{corner.name}")


def check_families(config, database, libraries):
    from .families import build_families

    typical = config.typical_corner
    sizes = {name: (width, height) for name, (width, height, _, _) in database.masters.items()}
    return build_families(libraries[typical.name].cells_by_flavor(), config.cells.pattern,
                          config.cells.dont_use, sizes)


# SPEF

def _spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def _database_key(name):
    return _spef_unescape(name)


def check_spef(path, database):
    """Read the net names of a SPEF file and check its structure. Returns the count of nets."""
    names = {}
    divider = "/"
    count = 0
    open_net = None
    header = set()
    in_name_map = False
    try:
        stream = _open_text(path)
    except OSError as error:
        raise InputError(f"{path}:0: cannot read: {error.strerror}") from None
    known = {_database_key(name) for name in database.nets}
    number = 0
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("*"):
                continue
            word = line.split(None, 1)[0]
            if word == "*NAME_MAP":
                in_name_map = True
                continue
            if in_name_map and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            in_name_map = False
            if word in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                header.add(word)
            elif word == "*DIVIDER":
                divider = line.split()[1]
            elif word == "*D_NET":
                if open_net is not None:
                    raise InputError(f"{path}:{number}: net {open_net[0]} of line {open_net[1]} has no *END")
                fields = line.split()
                if len(fields) < 3:
                    raise InputError(f"{path}:{number}: *D_NET needs a net and its capacitance")
                name = names.get(fields[1], fields[1])
                open_net = (name, number)
                count += 1
                if _spef_unescape(name) not in known:
                    raise InputError(f"{path}:{number}: net {_spef_unescape(name)} is not in the database")
            elif word == "*END":
                if open_net is None:
                    raise InputError(f"{path}:{number}: *END without *D_NET")
                open_net = None
    for word in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if word not in header:
            raise InputError(f"{path}:{number}: no {word} line in the header")
    if open_net is not None:
        raise InputError(f"{path}:{number}: the file ends inside net {open_net[0]} of line {open_net[1]}")
    if count == 0:
        raise InputError(f"{path}:{number}: the file holds no net")
    return count


def _open_text(path):
    if str(path).endswith(".gz"):
        import gzip
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# netlist

def check_netlist(path, database):
    from .verilog import read_netlist

    netlist = read_netlist(path)
    physical = {name for name, (master, _) in database.instances.items()
                if database.masters.get(master, (0, 0, "", 1))[3] == 0}
    for name in sorted(netlist.instances):
        if name not in database.instances:
            raise InputError(f"design.netlist: instance {name} is not in the database")
    for name in sorted(database.instances):
        if name not in netlist.instances and name not in physical:
            master = database.instances[name][0]
            info = database.masters.get(master)
            if info is not None and info[3] > 0:
                raise InputError(f"design.netlist: instance {name} ({master}) of the database is not in the netlist")

    # Net names may differ where the writer named a net after its port, so nets
    # are matched by their pins: one netlist net must be one database net.
    netlist_to_database = {}
    database_to_netlist = {}
    for name in sorted(netlist.instances):
        master, connections = netlist.instances[name]
        database_master = database.instances[name][0]
        if master != database_master:
            raise InputError(f"design.netlist: instance {name} is {master} in the netlist and {database_master} "
                             f"in the database")
        for pin in sorted(connections):
            net = connections[pin]
            database_net = database.pins.get((name, pin))
            if database_net is None:
                raise InputError(f"design.netlist: {name}/{pin} is not a pin of {database_master} in the database")
            if not net or not database_net:
                if bool(net) != bool(database_net):
                    raise InputError(f"design.netlist: {name}/{pin} is on net {net or '-'} in the netlist and "
                                     f"{database_net or '-'} in the database")
                continue
            if netlist_to_database.setdefault(net, database_net) != database_net or \
                    database_to_netlist.setdefault(database_net, net) != net:
                raise InputError(f"design.netlist: {name}/{pin} is on net {net} in the netlist and {database_net} "
                                 f"in the database, which joins it with other pins")
    for (name, pin), database_net in sorted(database.pins.items()):
        if name in netlist.instances and database_net and pin not in netlist.instances[name][1]:
            raise InputError(f"design.netlist: {name}/{pin} is on net {database_net} in the database and unconnected "
                             f"in the netlist")


# constraints

def check_constraints(config, single_view, openroad="openroad", graph=False):
    """Load every mode at the typical corner. With graph, return the design graph that the workers see."""
    from .design import Design
    from .worker import Worker, WorkerError, scene_settings

    corner = config.typical_corner
    graphs = []
    with tempfile.TemporaryDirectory(prefix="strathspey-check-") as folder:
        for mode in config.modes:
            worker = Worker(f"{mode.name}_{corner.name}", mode.name, corner.name, Path(folder) / mode.name,
                            scene_settings(config, mode, corner, single_view), openroad)
            try:
                worker.start()
                worker.load()
                if graph:
                    graphs.append(Path(folder) / mode.name / "graph.tsv")
                    worker.graph(graphs[-1])
            except WorkerError as error:
                message = str(error).split(": sw::load: ", 1)[-1]
                raise InputError(f"mode {mode.name}: {message}") from None
            finally:
                worker.quit()
        return Design.from_graph_files([str(path) for path in graphs]) if graph else None
