"""Router hand-off: routing rounds, the fresh check of a written database, final outputs and layout."""

from __future__ import annotations

import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path
from typing import Iterable

import numpy as np

from .changelist import SOURCE, ChangeList, sort_edits
from .errors import CheckFailed, InputError

TCL = Path(__file__).resolve().parent / "tcl"
TIMEOUT = 4 * 3600

_MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?"
                     r"bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")


class RouteError(CheckFailed):
    """A routing session stopped or left its outputs incomplete."""


@dataclass(frozen=True)
class Marker:
    rule: str
    layer: str
    box: tuple[float, float, float, float]   # um
    nets: tuple[str, ...]
    instances: tuple[str, ...]
    sources: tuple[str, ...]


@dataclass
class CheckResult:
    database: Path
    placement: str                            # "clean" or the placer's message
    unrouted: list[str]
    markers: list[Marker]
    opens: dict[str, list[list[str]]]         # net -> islands of terminals
    instances: dict[str, list[str]] = field(default_factory=dict)

    @property
    def clean(self) -> bool:
        return self.placement == "clean" and not self.unrouted and not self.markers and not self.opens

    def markers_by_net(self) -> dict[str, list[Marker]]:
        by_net: dict[str, list[Marker]] = defaultdict(list)
        for marker in self.markers:
            for net in marker.nets:
                by_net[net].append(marker)
        return dict(by_net)

    def bad_nets(self) -> list[str]:
        return sorted(set(self.markers_by_net()) | set(self.opens) | set(self.unrouted))

    def failed_instances(self) -> list[str]:
        found = {name for marker in self.markers for name in marker.instances}
        for net in self.bad_nets():
            found.update(self.instances.get(net, ()))
        return sorted(found)

    def summary(self) -> list[str]:
        lines = [f"placement: {self.placement}", f"unrouted nets: {len(self.unrouted)}",
                 f"router markers: {len(self.markers)}", f"open nets: {len(self.opens)}"]
        for marker in self.markers[:10]:
            lines.append(f"  {marker.rule} on {marker.layer} at {marker.box} ({' '.join(marker.sources)})")
        for net, islands in list(self.opens.items())[:10]:
            lines.append(f"  open {net}: " + " | ".join(" ".join(island) for island in islands))
        return lines


@dataclass
class RouteResult(CheckResult):
    round: int = 0
    def_file: Path | None = None
    spef: dict[str, Path] = field(default_factory=dict)
    changed_nets: list[str] = field(default_factory=list)
    figures: dict[str, str] = field(default_factory=dict)
    log: Path | None = None
    seconds: float = 0.0

    @property
    def db(self) -> Path:
        return self.database


# session files

def _tcl_list(items: Iterable[str]) -> str:
    words = []
    for item in items:
        text = str(item)
        if not text or re.search(r"[\s{}\\\[\]$\";]", text):
            if "{" in text or "}" in text or "\\" in text:
                raise InputError(f"{text}: cannot be passed to Tcl")
            text = "{" + text + "}"
        words.append(text)
    return " ".join(words)


def _tcl_set(name: str, value) -> str:
    if isinstance(value, (list, tuple)):
        return f"set {name} [list {_tcl_list(value)}]"
    return f"set {name} {_tcl_list([value])}"


def openroad_binary() -> str:
    found = shutil.which("openroad")
    if not found:
        raise InputError("openroad: not found on PATH")
    return found


def write_session(folder: Path, config, database: Path, threads: int | None = None) -> Path:
    """The settings an ECO session reads from its folder (session.tcl)."""
    folder.mkdir(parents=True, exist_ok=True)
    corners = [corner.name for corner in config.corners]
    lines = ["# strathspey ECO session, written by strathspey",
             _tcl_set("session(database)", str(Path(database).resolve())),
             _tcl_set("session(out)", str(folder.resolve())),
             _tcl_set("session(threads)", threads or config.route.threads),
             _tcl_set("session(min_layer)", config.route.min_layer),
             _tcl_set("session(max_layer)", config.route.max_layer),
             _tcl_set("session(fill)", list(config.cells.fill)),
             _tcl_set("session(corners)", corners),
             _tcl_set("session(openroad)", openroad_binary())]
    for corner in config.corners:
        lines.append(_tcl_set(f"session(rc,{corner.name})", str(Path(corner.rc).resolve())))
    path = folder / "session.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_openroad(script: Path, folder: Path, log: Path, environment: dict[str, str], timeout: float = TIMEOUT) -> float:
    """Runs one OpenROAD process; raises RouteError on a non-zero exit or a time-out."""
    command = [openroad_binary(), "-no_splash", "-no_init", "-exit", str(Path(script).resolve())]
    env = dict(os.environ, STRATHSPEY_TCL=str(TCL), **environment)
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, cwd=folder, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RouteError(f"{script.name}: openroad ran past {timeout:.0f} s; see {log}") from None
    seconds = time.monotonic() - started
    if process.returncode:
        raise RouteError(f"{script.name}: openroad exited with {process.returncode}: {_last_error(log)}; see {log}")
    return seconds


def _last_error(log: Path) -> str:
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith(("Error", "[ERROR")) or "eco:" in line]
    return lines[-1].strip() if lines else "no error message"


# reading a check

def read_markers(report: Path) -> list[Marker]:
    text = report.read_text()
    markers = []
    for rule, sources, x0, y0, x1, y1, layer in _MARKER.findall(text):
        words = tuple(sorted(sources.split()))
        nets = tuple(sorted(word[4:] for word in words if word.startswith("net:")))
        instances = tuple(sorted(word[5:] for word in words if word.startswith("inst:")))
        markers.append(Marker(rule.strip(), layer, (float(x0), float(y0), float(x1), float(y1)), nets, instances, words))
    if text.count("violation type:") != len(markers):
        raise RouteError(f"{report}: {text.count('violation type:') - len(markers)} markers could not be read")
    return markers


def confirmed_markers(passes: list[list[Marker]]) -> list[Marker]:
    """Markers of the first tiling that every other tiling finds again; the rest sit on tile edges."""
    if not passes:
        return []
    kept = []
    for marker in passes[0]:
        key = (marker.rule, marker.layer, marker.sources)
        if all(any((other.rule, other.layer, other.sources) == key
                   and other.box[0] <= marker.box[2] and other.box[2] >= marker.box[0]
                   and other.box[1] <= marker.box[3] and other.box[3] >= marker.box[1] for other in again)
               for again in passes[1:]):
            kept.append(marker)
    return sorted(set(kept), key=lambda marker: (marker.rule, marker.layer, marker.sources, marker.box))


def read_rule_check(summary: Path, tiles: int) -> list[Marker]:
    rows = [line.split("\t") for line in summary.read_text().splitlines() if line]
    if not rows:
        raise RouteError(f"{summary}: the router's checker did not run")
    passes = []
    for tile, count, report in rows:
        found = read_markers(Path(report))
        if len(found) != int(count):
            raise RouteError(f"{report}: {len(found)} markers read, the checker counted {count}")
        passes.append(found)
    if passes[-1] and len(passes) < tiles:
        raise RouteError(f"{summary}: the checker stopped before every tiling was tried")
    return confirmed_markers(passes)


def read_shapes(path: Path) -> dict[str, dict]:
    """Per net: terminals with their boxes, wire boxes and via boxes grouped by via."""
    nets: dict[str, dict] = {}
    current = None
    widths = {"net": 2, "pin": 7, "wire": 6, "via": 7}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if widths.get(kind) != len(fields) or (kind != "net" and current is None):
                raise RouteError(f"{path}:{number}: unreadable shape record")
            try:
                if kind == "net":
                    current = nets.setdefault(fields[1], {"pins": defaultdict(list), "wires": [],
                                                          "vias": defaultdict(list)})
                elif kind == "pin":
                    current["pins"][fields[1]].append((fields[2], *map(int, fields[3:])))
                elif kind == "wire":
                    current["wires"].append((fields[1], *map(int, fields[2:])))
                else:
                    current["vias"][fields[1]].append((fields[2], *map(int, fields[3:])))
            except ValueError:
                raise RouteError(f"{path}:{number}: unreadable shape record") from None
    return nets


def islands(shapes: dict) -> list[list[str]]:
    """Terminals of one net grouped by the metal that joins them."""
    terminals = sorted(shapes["pins"])
    if len(terminals) < 2:
        return [terminals] if terminals else []
    boxes, groups = [], []
    for group, terminal in enumerate(terminals):
        boxes += shapes["pins"][terminal]
        groups += [group] * len(shapes["pins"][terminal])
    count = len(terminals)
    for box in shapes["wires"]:
        boxes.append(box)
        groups.append(count)
        count += 1
    for via in sorted(shapes["vias"]):
        boxes += shapes["vias"][via]
        groups += [count] * len(shapes["vias"][via])
        count += 1

    names = {}
    layer = np.array([names.setdefault(box[0], len(names)) for box in boxes])
    rects = np.array([box[1:] for box in boxes], dtype=np.int64)
    group = np.array(groups)
    parent = list(range(count))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    # Boxes on one layer join when they overlap or abut.
    for start in range(0, len(boxes), 512):
        block = slice(start, start + 512)
        touch = ((layer[block, None] == layer[None, :])
                 & (rects[block, None, 0] <= rects[None, :, 2]) & (rects[block, None, 2] >= rects[None, :, 0])
                 & (rects[block, None, 1] <= rects[None, :, 3]) & (rects[block, None, 3] >= rects[None, :, 1]))
        rows, columns = np.nonzero(touch)
        for first, second in set(zip(group[start + rows].tolist(), group[columns].tolist())):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

    joined: dict[int, list[str]] = defaultdict(list)
    for index, terminal in enumerate(terminals):
        joined[find(index)].append(terminal)
    return sorted(joined.values())


def trace_opens(shapes: dict[str, dict]) -> dict[str, list[list[str]]]:
    opens = {}
    for net in sorted(shapes):
        found = islands(shapes[net])
        if len(found) > 1:
            opens[net] = found
    return opens


def _instances(shapes: dict[str, dict]) -> dict[str, list[str]]:
    return {net: sorted({terminal.rpartition("/")[0] for terminal in data["pins"] if "/" in terminal})
            for net, data in shapes.items()}


def read_check(prefix: Path, tiles: int = 3) -> CheckResult:
    """Reads what route.tcl wrote for one database; a missing part fails."""
    for suffix in (".done", ".placement", ".unrouted", ".drc", ".shapes"):
        if not Path(f"{prefix}{suffix}").exists():
            raise RouteError(f"{prefix}{suffix}: missing, so the check did not finish")
    placement = Path(f"{prefix}.placement").read_text().strip()
    if placement != "clean":
        placement = f"check_placement failed ({placement.partition(chr(9))[2]}), see {prefix}.placement.rpt"
    unrouted = Path(f"{prefix}.unrouted").read_text().split()
    markers = read_rule_check(Path(f"{prefix}.drc"), tiles)
    shapes = read_shapes(Path(f"{prefix}.shapes"))
    return CheckResult(Path(f"{prefix}.odb"), placement, unrouted, markers, trace_opens(shapes), _instances(shapes))


def _check_job(prefix: Path, database: Path, threads: int, nets: Path | None, corners=()) -> Path:
    lines = [_tcl_set("job(database)", str(database.resolve())),
             _tcl_set("job(prefix)", str(prefix.resolve())),
             _tcl_set("job(threads)", threads),
             _tcl_set("job(nets)", str(nets.resolve()) if nets else ""),
             _tcl_set("job(corners)", [corner.name for corner in corners])]
    lines += [_tcl_set(f"job(rc,{corner.name})", str(Path(corner.rc).resolve())) for corner in corners]
    job = Path(f"{prefix}.job.tcl")
    job.write_text("\n".join(lines) + "\n")
    return job


# routing

def _edit_script(path: Path, edits, threads: int, tail: list[str], database_hash: str | None = None) -> None:
    begin = ["eco_begin"] + ([f"-database {database_hash}"] if database_hash else []) + [f"-threads {threads}"]
    lines = [SOURCE, " ".join(begin)] + [edit.tcl() for edit in sort_edits(edits)] + tail
    path.write_text("\n".join(lines) + "\n")


def read_round(folder: Path, round: int, corners: Iterable[str], log: Path | None = None) -> RouteResult:
    return read_routed(Path(folder) / f"route{round}", f"routing round {round}", corners, log, round)


def read_routed(prefix: Path, label: str, corners: Iterable[str], log: Path | None = None,
                round: int = 0) -> RouteResult:
    """Reads what a routing session wrote under prefix; a missing part fails."""
    for suffix in (".odb", ".def", ".summary", ".nets"):
        if not Path(f"{prefix}{suffix}").exists():
            raise RouteError(f"{prefix}{suffix}: missing after {label}")
    spef = {corner: Path(f"{prefix}_{corner}.spef") for corner in corners}
    missing = [str(path) for path in spef.values() if not path.exists() or not path.stat().st_size]
    if missing:
        raise RouteError(f"{missing[0]}: missing after {label}")
    check = read_check(prefix)
    figures = dict(line.split("\t", 1) for line in Path(f"{prefix}.summary").read_text().splitlines() if line)
    router_log = _router_log(prefix)
    if not router_log.exists():
        raise RouteError(f"{router_log}: missing after {label}")
    lengths = re.findall(r"^Total wire length = (\S+) um", router_log.read_text(errors="replace"), re.M)
    if not lengths:
        raise RouteError(f"{router_log}: the router reported no wire length")
    figures["wire_length_um"] = lengths[-1]
    return RouteResult(check.database, check.placement, check.unrouted, check.markers, check.opens, check.instances,
                       round=round, def_file=Path(f"{prefix}.def"), spef=spef,
                       changed_nets=Path(f"{prefix}.nets").read_text().split(), figures=figures, log=log)


def _router_log(prefix: Path) -> Path:
    retry = Path(f"{prefix}.retry.drt.log")
    return retry if retry.exists() else Path(f"{prefix}.drt.log")


def route_round(start_db, edits, config, out_dir, round: int, *, threads: int | None = None,
                database_hash: str | None = None) -> RouteResult:
    """One routing round of the edits on start_db, in an OpenROAD process of its own."""
    folder = Path(out_dir) / f"round{round}"
    if folder.exists():
        shutil.rmtree(folder)
    write_session(folder, config, Path(start_db))
    script = folder / "edits.tcl"
    _edit_script(script, edits, threads or config.route.threads, [f"eco_route {round}"], database_hash)
    log = folder / "route.log"
    seconds = _route_then_check(script, folder, log, folder / f"route{round}")
    result = read_round(folder, round, [corner.name for corner in config.corners], log)
    result.seconds = seconds
    return result


def _route_then_check(script: Path, folder: Path, log: Path, prefix: Path) -> float:
    """The routing session, then its checker and extraction in a process of their own. The router keeps most
    of its memory until it exits, so the two never run side by side."""
    seconds = run_openroad(script, folder, log,
                           {"STRATHSPEY_ECO": str(folder.resolve()), "STRATHSPEY_DEFER_CHECK": "1"})
    job = Path(f"{prefix}.job.tcl")
    if not job.exists():
        raise RouteError(f"{job}: the routing session wrote no check job; see {log}")
    seconds += run_openroad(TCL / "route.tcl", folder, Path(f"{prefix}.check.log"),
                            {"STRATHSPEY_JOB": str(job.resolve())})
    return seconds


def reroute(start_db, nets_file, config, out_dir, *, threads: int | None = None) -> RouteResult:
    """The nets in nets_file rerouted on start_db with no edit, as a routing round routes them.

    Every output lands in out_dir under the prefix null; the start database is only read."""
    folder = Path(out_dir)
    write_session(folder, config, Path(start_db))
    script = folder / "reroute.tcl"
    script.write_text("\n".join([SOURCE, f"eco_begin -threads {threads or config.route.threads}",
                                 f"eco_reroute {_tcl_list([str(Path(nets_file).resolve())])}"]) + "\n")
    log = folder / "reroute.log"
    seconds = _route_then_check(script, folder, log, folder / "null")
    result = read_routed(folder / "null", "the null-edit reroute", [corner.name for corner in config.corners], log)
    netlist = folder / "null.v"
    if not netlist.exists() or not netlist.stat().st_size:
        raise RouteError(f"{netlist}: not written")
    result.seconds = seconds
    return result


def write_outputs(start_db, edits, config, out_dir, *, threads: int | None = None,
                  database_hash: str | None = None) -> dict[str, Path]:
    """Final database, DEF and netlist after the swaps that need no routing."""
    folder = Path(out_dir) / "final"
    if folder.exists():
        shutil.rmtree(folder)
    write_session(folder, config, Path(start_db))
    script = folder / "final.tcl"
    _edit_script(script, edits, threads or config.route.threads, ["eco_end"], database_hash)
    run_openroad(script, folder, folder / "final.log", {"STRATHSPEY_ECO": str(folder.resolve())})
    outputs = {kind: folder / f"final.{kind}" for kind in ("odb", "def", "v")}
    for path in outputs.values():
        if not path.exists() or not path.stat().st_size:
            raise RouteError(f"{path}: not written")
    return outputs


def replay(changes_path, config, out_dir, start_db=None) -> tuple[list[RouteResult], dict[str, Path]]:
    """Applies a change list to the start database with one process a routing round, as the pass ran it.

    The list also runs whole in one OpenROAD session and gives the same netlist and placement, but the
    router does not repeat its wires after a round in the same session."""
    changes = ChangeList.parse(changes_path)
    database = Path(start_db or config.design_database)
    rounds = []
    outputs = {}
    for position, (edits, route) in enumerate(changes.segments()):
        check_hash = changes.hashes.get("database") if position == 0 else None
        if route is None:
            outputs = write_outputs(database, edits, config, out_dir, threads=changes.threads, database_hash=check_hash)
        else:
            rounds.append(route_round(database, edits, config, out_dir, route, threads=changes.threads,
                                      database_hash=check_hash))
            database = rounds[-1].db
    return rounds, outputs


def fresh_check(database, config, out_dir, name: str = "check") -> CheckResult:
    """Step 8: the router's checker, check_placement and a trace of every net, on a written database."""
    folder = Path(out_dir)
    folder.mkdir(parents=True, exist_ok=True)
    prefix = folder / name
    job = _check_job(prefix, Path(database), config.route.threads, None)
    run_openroad(TCL / "route.tcl", folder, Path(f"{prefix}.log"), {"STRATHSPEY_JOB": str(job.resolve())})
    result = read_check(prefix)
    result.database = Path(database)
    return result


# layout

def write_gds(database, out_gds, work_dir, gds_files=None, tech_template=None, allow_empty="fakeram.*") -> Path:
    """Streams the database to GDS with every flavor's cell layouts, as the stock flow merges its own."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise InputError("FLOW_HOME: not set, so the flow's layout merge cannot be found")
    platform = Path(flow) / "platforms" / "asap7"
    if gds_files is None:
        gds_files = [platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]
    if tech_template is None:
        tech_template = platform / "KLayout" / "asap7.lyt"
    for path in [*gds_files, tech_template]:
        if not Path(path).exists():
            raise InputError(f"{path}: missing")
    if not shutil.which("klayout"):
        raise RouteError("klayout: not found on PATH, so no GDS can be written")
    folder = Path(work_dir).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    prefix = folder / "layout"
    job = Path(f"{prefix}.job.tcl")
    job.write_text("\n".join([_tcl_set("job(kind)", "layout"),
                              _tcl_set("job(database)", str(Path(database).resolve())),
                              _tcl_set("job(prefix)", str(prefix.resolve()))]) + "\n")
    run_openroad(TCL / "route.tcl", folder, Path(f"{prefix}.log"), {"STRATHSPEY_JOB": str(job.resolve())})
    lefs = sorted(Path(f"{prefix}.lef").glob("*.lef"), key=lambda path: (path.name != "tech.lef", path.name))
    design = _def_design(Path(f"{prefix}.def"))

    # LEF paths in the technology file count from the DEF's folder, or the vias go missing.
    utilities = Path(flow) / "util"
    lyt = folder / "layout.lyt"
    subprocess.run([sys.executable, str(utilities / "generate_klayout_tech.py"), "--template", str(tech_template),
                    "--output", str(lyt), "--lef-files", *map(str, lefs), "--reference-dir", str(folder)],
                   check=True, capture_output=True)
    log = folder / "layout_merge.log"
    out_gds = Path(out_gds).resolve()
    out_gds.unlink(missing_ok=True)
    with open(log, "w") as stream:
        process = subprocess.run(
            ["klayout", "-zz", "-rd", f"design_name={design}", "-rd", f"in_def={prefix}.def",
             "-rd", f"in_files={' '.join(str(Path(path).resolve()) for path in gds_files)}",
             "-rd", "seal_file=", "-rd", f"out_file={out_gds}", "-rd", f"tech_file={lyt}", "-rd", "layer_map=",
             "-r", str(utilities / "def2stream.py")],
            cwd=folder, stdout=stream, stderr=subprocess.STDOUT, env=dict(os.environ, GDS_ALLOW_EMPTY=allow_empty))
    text = log.read_text(errors="replace")
    if process.returncode or "[ERROR]" in text or not out_gds.exists():
        raise RouteError(f"GDS merge failed; see {log}")
    return out_gds


def _def_design(path: Path) -> str:
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                return line.split()[1]
    raise RouteError(f"{path}: no DESIGN statement")
