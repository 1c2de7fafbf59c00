"""One recovery pass (steps 1 to 8 of the specification) and the replay of a change list."""

import fnmatch
import gc
import math
import re
import shutil
import time
from dataclasses import dataclass, field
from pathlib import Path

from . import check, handoff, report, worker
from .changelist import ChangeList, Edit, write_edit_file
from .check import load_spread  # noqa: F401 (the configured spread's reader, also used by tests)
from .config import load_config
from .design import Design, SceneTiming
from .engine import DECISIONS, Engine, Settings
from .errors import CheckFailed
from .outputs import check_output_folder

FLAVOR_ONLY = ("flavor_up",)
TRIM_LIMIT = 20

# Seconds spent inside the decision steps, by kind, for the pass's cost lines (summary.json "costs").
COSTS = {}


def _cost(kind, seconds):
    COSTS[kind] = COSTS.get(kind, 0.0) + seconds


class Progress(list):
    """The pass log, also written line by line with the time of day to a file that can be followed."""

    def __init__(self, path=None):
        super().__init__()
        self.path = path

    def append(self, line):
        super().append(line)
        self.note(line)

    def note(self, line):
        if self.path is not None:
            with open(self.path, "a", encoding="utf-8") as out:
                out.write(f"{time.strftime('%H:%M:%S')} {line}\n")


class Timer:
    def __init__(self, progress=None):
        self.seconds = {}
        self._start = time.monotonic()
        self._step = None
        self.progress = progress

    def step(self, name):
        now = time.monotonic()
        if self.progress is not None and name is not None:
            self.progress.note(f"step {name}")
            if COSTS:
                self.progress.note("costs so far: " + ", ".join(f"{kind} {value:.0f} s"
                                                                 for kind, value in sorted(COSTS.items())))
        if self._step is not None:
            self.seconds[self._step] = self.seconds.get(self._step, 0.0) + now - self._start
        self._step, self._start = name, now

    def stop(self):
        self.step(None)
        return {name: round(value, 1) for name, value in self.seconds.items()}


# SDC references

_GETTER = re.compile(r"\[\s*get_(pins|cells|nets|ports)\b([^\]]*)\]")
_OPTION = re.compile(r"-(?:hierarchical|hier|quiet|regexp|nocase|of_objects|filter)\b")


def sdc_patterns(paths):
    """Every object pattern named through get_pins, get_cells or get_nets in the SDC files, by kind."""
    found = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"#[^\n]*", "", text)
        for kind, body in _GETTER.findall(text):
            if kind == "ports":
                continue
            body = _OPTION.sub(" ", body)
            for word in re.findall(r"\{[^}]*\}|\S+", body):
                for name in word.strip("{}").split():
                    if name.startswith("$") or name.startswith("-") or "[" == name[:1]:
                        continue
                    found.add((kind, name))
    return sorted(found)


def resolve_patterns(patterns, design):
    """Pattern -> the instance, pin or net names it matches in the design."""
    pools = {"cells": sorted(design.instances), "pins": sorted(design.pins), "nets": sorted(design.nets)}
    resolved = {}
    for kind, pattern in patterns:
        candidates = pools[kind]
        if any(symbol in pattern for symbol in "*?"):
            matched = fnmatch.filter(candidates, pattern)
        else:
            matched = [pattern] if pattern in set(candidates) else []
        resolved[(kind, pattern)] = matched
    return resolved


def lost_sdc_objects(resolved_start, resolved_now):
    """Patterns that matched something at the start and match nothing now."""
    return [key for key, names in sorted(resolved_start.items()) if names and not resolved_now.get(key)]


def sdc_names(config, design):
    patterns = sdc_patterns(mode.sdc for mode in config.modes)
    resolved = resolve_patterns(patterns, design)
    return {name for names in resolved.values() for name in names}, resolved


# Workers

def start_workers(config, folder, single_view, database=None, spef=None):
    workers = []
    for mode, corner in config.scenes:
        name = f"{mode.name}_{corner.name}"
        settings = worker.scene_settings(config, mode, corner, single_view)
        if database is not None:
            settings["database"] = str(Path(database).resolve())
        if spef is not None:
            settings["spef"] = str(Path(spef[corner.name]).resolve())
        path = Path(folder) / name
        path.mkdir(parents=True, exist_ok=True)
        worker.write_scene(path / "scene.tcl", name, mode.name, corner.name, settings)
        workers.append(worker.Worker(name, mode.name, corner.name, path, settings))
    pool = worker.WorkerPool(workers)
    pool.start()
    pool.load()
    return pool


def read_design(pool, config):
    first = {}
    for item in pool.workers:
        first.setdefault(item.mode, item)
    paths = []
    for mode in config.modes:
        item = first[mode.name]
        path = item.folder / "graph.tsv"
        item.graph(path)
        paths.append(path)
    return Design.from_graph_files([str(path) for path in paths])


def read_timings(pool, tag):
    begin = time.monotonic()
    files = pool.timing(f"timing_{tag}.tsv")
    middle = time.monotonic()
    timings = {}
    for item in pool.workers:
        timings[item.name] = SceneTiming.from_file(str(files[item.name]), item.name, item.mode, item.corner)
    _cost("timing dump (workers)", middle - begin)
    _cost("timing parse (controller)", time.monotonic() - middle)
    return timings


def apply_edits(pool, edits, folder, tag):
    if not edits:
        return
    begin = time.monotonic()
    path = Path(folder) / f"edits_{tag}.txt"
    write_edit_file(path, edits)
    pool.apply(str(path))
    _cost("apply (workers)", time.monotonic() - begin)


# Decision rounds

def settle(engine, pool, timings, folder, tag, log):
    """Trim until no endpoint or pin is under its floor, and return the timing and the reverts."""
    reverts = []
    for attempt in range(TRIM_LIMIT):
        broken = engine.find_broken(timings)
        if not broken:
            return timings, reverts
        begin = time.monotonic()
        undone = engine.trim(broken, timings)
        _cost("trim choice (controller)", time.monotonic() - begin)
        log.append(f"{tag}: {len(broken)} under floor, {len(undone)} moves reverted")
        if undone:
            edits = [move.revert_edit() for move in undone]
        else:
            # No move is linked to what broke (a slew change from two or more stages away, say), so the
            # whole batch goes back: the state before it was clean.
            batch = [move for move in engine._batch_moves
                     if engine.history.get(move.instance) and engine.history[move.instance][-1] is move]
            if not batch:
                raise CheckFailed(f"{tag}: {len(broken)} endpoints or pins under their floors and nothing left to "
                                  f"revert (first {broken[0].pin} at {broken[0].scene}, {broken[0].check})")
            reason = {"setup": "no_slack", "hold": "hold_margin"}.get(broken[0].check, broken[0].check)
            edits = engine.revert(batch, reason)
            undone = batch
            log.append(f"{tag}: no move linked, the whole batch of {len(batch)} moves reverted")
        apply_edits(pool, edits, folder, f"{tag}_trim{attempt + 1}")
        reverts.extend(undone)
        timings = read_timings(pool, f"{tag}_trim{attempt + 1}")
    raise CheckFailed(f"{tag}: still under floor after {TRIM_LIMIT} trims")


def decision_rounds(engine, pool, timings, config, folder, log, kinds, route, label):
    for number in range(1, config.limits.rounds + 1):
        tag = f"{label}{number}"
        begin = time.monotonic()
        moves = engine.plan_round(timings, kinds=kinds, route=route)
        _cost("plan (controller)", time.monotonic() - begin)
        log.append(f"{tag}: {len(moves)} moves admitted")
        if not moves:
            break
        apply_edits(pool, [move.edit() for move in moves], folder, tag)
        timings = read_timings(pool, tag)
        timings, _ = settle(engine, pool, timings, folder, tag, log)
    return timings


def final_swaps(engine, start_masters):
    """Flavor swaps since the last routing round, as edits against the routed database."""
    return [edit for edit in engine.routing_edits() if edit.kind == "swap"]


def verify(config, out, single_view, database, spef, engine, allowance, resolved_start, start_graphs,
           start_figures, log, fresh_check=True):
    """Step 8: fresh workers on the written database, the router's checker and check_placement."""
    problems = []
    pool = start_workers(config, out / "verify", single_view, database, spef)
    try:
        design = read_design(pool, config)
        timings = read_timings(pool, "verify")
    finally:
        pool.quit()
    broken = _routed_failures(engine, timings, allowance, start_graphs, start_figures)
    for item in broken[:20]:
        problems.append(f"{item.scene} {item.pin} {item.check} {item.value:.2f} under {item.required:.2f}")
    if len(broken) > 20:
        problems.append(f"and {len(broken) - 20} more")
    _, resolved = sdc_names(config, design)
    for kind, pattern in lost_sdc_objects(resolved_start, resolved):
        problems.append(f"SDC object {pattern} ({kind}) resolved at the start and no longer resolves")
    if fresh_check:
        result = handoff.fresh_check(database, config, out / "verify" / "check")
        if not result.clean:
            problems.extend(result.summary())
    log.append(f"verify {database}: {'clean' if not problems else f'{len(problems)} problems'}")
    return problems, timings


def scene_figures(timings):
    return {name: {"setup_wns": timing.wns, "setup_tns": timing.tns, "hold_wns": timing.hold_wns,
                   "hold_tns": timing.hold_tns} for name, timing in sorted(timings.items())}


def total_leakage(engine, masters, leave_out=frozenset(), start=False):
    return sum(engine.leakage(master, name, start) for name, master in masters.items()
               if master and master not in leave_out)


def macro_masters(config, libraries):
    """Masters of the macro views, which the leakage bar leaves out."""
    names = set()
    for corner in config.corners:
        for path in corner.macro_liberty:
            names.update(check._cells_of(libraries[corner.name], path))
    return names


def total_area(engine, masters, leave_out=frozenset()):
    return sum(engine.typical[master].area for master in masters.values()
               if master and master in engine.typical and master not in leave_out)


# The pass

def run_pass(config_path, out_dir):
    COSTS.clear()
    clock = Timer()
    clock.step("check")
    config = load_config(config_path)
    check_output_folder(out_dir, config)
    checked = check.check_inputs(config)
    if checked is not None:
        libraries, families, single_view = checked.libraries, checked.families, checked.single_view
    else:
        libraries = check.read_libraries(config)
        single_view = check.single_view_masters(config, libraries)
        families = _families_without_database(config, libraries)
    check.load_spread_cap(config)

    out = Path(out_dir)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    work = out / "work"
    work.mkdir()
    # progress.log has times of day and is for watching a pass; pass.log stays the same from run to run.
    log = Progress(work / "progress.log")
    clock.progress = log

    start, routed = _routed_pass(config, config_path, libraries, families, single_view, work, log, clock)
    if routed is not None:
        engine, changes, database, final_timings = routed
    else:
        # The first engine, its timings and graphs went with _routed_pass. Collect them now, so that they
        # are never held together with the fallback's own.
        gc.collect()
        clock.step("fallback")
        engine, changes, start_graphs, database, spef = _fallback(config, config_path, libraries, families,
                                                                   single_view, start.names, work, log)
        clock.step("verify")
        problems, final_timings = verify(config, work, single_view, database, spef, engine, {}, start.resolved,
                                         start_graphs, start.figures, log)
        if problems:
            (out / "pass.log").write_text("\n".join(log) + "\n")
            raise CheckFailed("fresh verification failed on the flavor-only fallback: " + "; ".join(problems[:5]))

    clock.step("output")
    for kind, name in (("odb", "final.odb"), ("def", "final.def"), ("v", "final.v")):
        shutil.copyfile(Path(database).parent / name if kind != "odb" else database, out / name)
    changes.write(out / "changes.tcl")
    rows = engine.records()
    report.write_report(out / "report.tsv", rows)
    start_masters = start.masters
    final_masters = {name: engine.netlist.master.get(name) for name in start_masters}
    macros = macro_masters(config, libraries)
    summary = {
        "leakage_start_nw": total_leakage(engine, start_masters, start=True),
        "leakage_final_nw": total_leakage(engine, final_masters),
        "standard_cell_leakage_start_nw": total_leakage(engine, start_masters, macros, start=True),
        "standard_cell_leakage_final_nw": total_leakage(engine, final_masters, macros),
        "standard_cell_area_start_um2": total_area(engine, start_masters, macros),
        "standard_cell_area_final_um2": total_area(engine, final_masters, macros),
        "area_start_um2": total_area(engine, start_masters),
        "area_final_um2": total_area(engine, final_masters),
        "scenes_start": start.figures,
        "scenes_final": scene_figures(final_timings),
        "actions": _count(row.action for row in rows),
        "reasons": _count(row.reason for row in rows if row.reason not in (None, "-")),
        "hold_cells": report.hold_cell_counts(rows),
        "routing_rounds": changes.text().count("\neco_route "),
        "own_spread": start.own_spread,
        "log": log,
    }
    if engine.activity_figures is not None:
        summary["activity"] = engine.activity_figures
    summary["seconds"] = clock.stop()
    summary["costs"] = {kind: round(value, 1) for kind, value in sorted(COSTS.items())}
    report.write_summary(out / "summary.json", summary)
    (out / "pass.log").write_text("\n".join(log) + "\n")
    return summary


@dataclass
class Start:
    """What the pass keeps of the start once the first engine is gone."""
    figures: dict
    masters: dict
    names: set
    resolved: dict
    own_spread: list = field(default_factory=list)


def _routed_pass(config, config_path, libraries, families, single_view, work, log, clock):
    """Steps 2 to 8 with routing. Returns what the pass keeps of the start, and the engine, change list,
    database and final timing, or None in their place to fall back."""
    clock.step("load")
    pool = start_workers(config, work / "workers", single_view)
    try:
        design = read_design(pool, config)
        start_timings = read_timings(pool, "start")

        clock.step("snapshot")
        names, resolved_start = sdc_names(config, design)
        settings = Settings.from_config(config)
        engine = Engine(design, libraries, families, settings, single_view=single_view, sdc_names=names)
        engine.snapshot(start_timings)
        start = Start(scene_figures(start_timings), dict(engine.start_master), names, resolved_start)
        changes = ChangeList.for_inputs(config.design_database, config.design_netlist, config_path,
                                        config.route.threads, settings.activity)

        clock.step("decision rounds")
        start_graphs = engine.build_graphs(start_timings)
        timings = decision_rounds(engine, pool, start_timings, config, work, log, DECISIONS, True, "round")
        outcome = _route_and_finish(engine, pool, timings, config, work, log, clock, changes, start.figures,
                                    start_graphs, start.own_spread)
    finally:
        pool.quit()
    if outcome is None:
        return start, None

    database, spef, allowance = outcome
    clock.step("verify")
    problems, final_timings = verify(config, work, single_view, database, spef, engine, allowance, resolved_start,
                                     start_graphs, start.figures, log)
    if problems:
        log.append("fresh verification failed after routing: " + "; ".join(problems[:5]))
        return start, None
    return start, (engine, changes, database, final_timings)


def _count(values):
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    return dict(sorted(counts.items()))


def _families_without_database(config, libraries):
    from .families import build_families

    typical = config.typical_corner
    return build_families(libraries[typical.name].cells_by_flavor(), config.cells.pattern, config.cells.dont_use,
                          None)


def _routed_failures(engine, timings, allowance, start_graphs, start_figures=None):
    """Endpoints under their levels, pins over their limits and scenes whose setup WNS or TNS fell, after
    routing; allowance maps a scene to the (WNS, TNS) that it may lose, or to one figure for both. A pin
    over its limit at the start may stay there but not get worse."""
    allowance = {scene: value if isinstance(value, tuple) else (value, value) for scene, value in allowance.items()}
    start_figures = start_figures if start_figures is not None else engine.start_figures
    spread = {scene: allowance.get(scene, (0.0, 0.0))[0] for scene, _ in engine.settings.scenes}
    broken = engine.post_route_check(timings, spread)
    seen = {(item.scene, item.pin, item.check) for item in broken}
    broken += [item for item in engine.scene_failures(timings, start_figures, allowance, engine.graphs)
               if (item.scene, item.pin, item.check) not in seen]
    broken += [item for item in engine.find_broken(timings, start_graphs) if item.check not in ("setup", "hold")]
    return broken


def _excusable(engine, item):
    """A scene's setup WNS or TNS, or the setup shortfall of an endpoint at or above zero at the start, no
    larger than the router margin, which a null edit's spread can cover."""
    if item.check != "setup":
        return False
    if item.shortfall > engine.settings.route:
        return False
    start = engine.floors.start_setup[item.scene][engine.netlist.index[item.pin]]
    if math.isfinite(start) and start >= 0.0 and item.value < 0.0:
        return False
    return item.scene_limit or (math.isfinite(start) and start >= 0.0)


def _describe(broken, label):
    endpoints = [item for item in broken if item.check in ("setup", "hold")]
    edited = sum(1 for item in endpoints if item.edited)
    worst = sorted(broken, key=lambda item: (-item.shortfall, item.scene, item.pin))[:3]
    return (f"{label}: {len(endpoints)} endpoints under their levels ({edited} edited) and "
            f"{len(broken) - len(endpoints)} pins over a limit; worst "
            + ", ".join(f"{item.pin} at {item.scene} {item.check} {item.value:.2f} ps for {item.required:.2f}"
                        for item in worst))


def _no_allowance(rounds, scenes, begin):
    zero = {"wns_ps": None, "tns_ps": None, "allow_wns_ps": 0.0, "allow_tns_ps": 0.0}
    return {"round": rounds, "clean": False, "seconds": round(time.monotonic() - begin, 1),
            "scenes": {scene: dict(zero) for scene in scenes}}


def _own_null_edit(engine, pool, config, work, log, clock, rounds, start_figures, cap):
    """The start rerouted over the nets that routing rounds 1 to rounds changed, timed by the workers.
    Returns the allowance by scene and the record for summary.json."""
    clock.step("own null edit")
    folder = work / f"null{rounds}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = set()
    begin = time.monotonic()
    scenes = [scene for scene, _ in engine.settings.scenes]
    try:
        for number in range(1, rounds + 1):
            names.update((work / "route" / f"round{number}" / f"route{number}.nets").read_text().split())
    except OSError as error:
        log.append(f"own null edit after round {rounds}: no net list ({error.strerror}: {error.filename}); "
                   f"no allowance")
        return {}, _no_allowance(rounds, scenes, begin)
    nets = folder / "listed.nets"
    nets.write_text("".join(f"{name}\n" for name in sorted(names)))
    pool.quit()
    try:
        result = handoff.reroute(config.design_database, nets, config, folder)
    except (handoff.RouteError, OSError) as error:
        log.append(f"own null edit after round {rounds} stopped: {error}; no allowance")
        return {}, _no_allowance(rounds, scenes, begin)
    if not result.clean:
        log.append(f"own null edit after round {rounds} is not clean ({'; '.join(result.summary()[:3])}); "
                   f"no allowance")
        return {}, _no_allowance(rounds, scenes, begin)
    record = {"round": rounds, "clean": True, "seconds": None, "scenes": {}}
    pool.reload({item.name: (str(result.db), str(result.spef[item.corner])) for item in pool.workers})
    null_timings = read_timings(pool, f"null{rounds}")
    record["seconds"] = round(time.monotonic() - begin, 1)
    allowance = {}
    margin = config.margins.spread_timer
    for scene in scenes:
        start, null = start_figures[scene], null_timings[scene]
        wns = abs(null.wns - start["setup_wns"])
        tns = abs(null.tns - start["setup_tns"])
        allow_wns = min(max(0.0, wns - margin), engine.settings.route)
        allow_tns = min(max(0.0, tns - margin), engine.settings.route)
        if cap is not None:
            allow_wns, allow_tns = min(allow_wns, cap[scene][0]), min(allow_tns, cap[scene][1])
        allowance[scene] = (allow_wns, allow_tns)
        record["scenes"][scene] = {"wns_ps": round(wns, 4), "tns_ps": round(tns, 4),
                                   "allow_wns_ps": round(allow_wns, 4), "allow_tns_ps": round(allow_tns, 4)}
    widest = max(scenes, key=lambda scene: (allowance[scene][0], scene))
    log.append(f"own null edit after round {rounds}: {len(names)} nets, clean; widest WNS allowance "
               f"{allowance[widest][0]:.2f} ps at {widest}")
    return allowance, record


def _route_and_finish(engine, pool, timings, config, work, log, clock, changes, start_figures, start_graphs, own):
    """Steps 5 to 7. Returns the written database, its parasitics and the accepted allowance, or None to fall
    back. Every own null edit made is appended to own."""
    database = Path(config.design_database)
    spef = {corner.name: corner.spef for corner in config.corners}
    cap = check.load_spread_cap(config)
    edits = engine.routing_edits()
    geometric = [edit for edit in edits if edit.kind != "swap" or _footprint_changes(engine, edit)]
    allowance = {}
    if geometric:
        for round_number in range(1, config.route.rounds + 1):
            clock.step("routing")
            changes.add_round(edits) if round_number == 1 else changes.add_reverts(edits)
            changes.add_route(round_number)
            # The workers are started afresh on the routed database below, so none is kept beside the router.
            pool.quit()
            try:
                result = handoff.route_round(database, edits, config, work / "route", round_number)
            except handoff.RouteError as error:
                log.append(f"routing round {round_number} stopped: {error}")
                return None
            engine.mark_routed()
            database, spef = result.db, result.spef
            log.append(f"routing round {round_number}: {'clean' if result.clean else 'not clean'}"
                       f" ({len(result.markers)} markers, {len(result.opens)} opens, {len(result.unrouted)} unrouted)")
            routed = {item.name: (str(database), str(spef[item.corner])) for item in pool.workers}
            last = round_number == config.route.rounds

            # strict check
            clock.step("post-route check")
            failed = result.failed_instances() if not result.clean else []
            pool.reload(routed)
            repaired = []
            timings = read_timings(pool, f"routed{round_number}")
            allowance = {}
            broken = _routed_failures(engine, timings, allowance, start_graphs, start_figures)
            if not broken and not failed:
                break
            if broken:
                log.append(_describe(broken, f"after routing round {round_number}, strict"))

            # failures that no spread excuses come first
            soft = {(item.scene, item.pin, item.check) for item in broken if _excusable(engine, item)}
            if failed or len(soft) < len(broken):
                repair = engine.repair(broken, timings, soft)
                reverts = list(repair.reverts) + [move for move in engine.moves_on(failed) if move.geometric]
                log.append(f"after routing round {round_number}: {len(repair.flavor)} flavor repairs, "
                           f"{len(reverts)} geometric reverts, {len(repair.unresolved)} unresolved")
                if reverts:
                    if last:
                        log.append("geometric reverts still needed after the last routing round")
                        return None
                    edits = _next_round_edits(engine, reverts, repair, failed)
                    continue
                if not result.clean:
                    return None
                repaired = [move.edit() for move in repair.flavor]
                apply_edits(pool, repaired, work, f"repair{round_number}")
                timings = read_timings(pool, f"repaired{round_number}")
                broken = _routed_failures(engine, timings, allowance, start_graphs, start_figures)
                if any(not _excusable(engine, item) for item in broken):
                    log.append(_describe(broken, f"after the repairs of round {round_number}"))
                    return None
                if not broken:
                    break

            # setup shortfalls alone: the pass's own null edit sets the allowance
            allowance, record = _own_null_edit(engine, pool, config, work, log, clock, round_number, start_figures,
                                               cap)
            own.append(record)
            clock.step("post-route check")
            pool.reload(routed)
            apply_edits(pool, repaired, work, f"repair{round_number}_again")
            timings = read_timings(pool, f"routed{round_number}_allowed")
            broken = _routed_failures(engine, timings, allowance, start_graphs, start_figures)
            if not broken:
                break
            log.append(_describe(broken, f"after routing round {round_number}, with the own allowance"))
            repair = engine.repair(broken, timings)
            log.append(f"after routing round {round_number}: {len(repair.flavor)} flavor repairs, "
                       f"{len(repair.reverts)} geometric reverts, {len(repair.unresolved)} unresolved")
            if repair.reverts:
                if last:
                    log.append("geometric reverts still needed after the last routing round")
                    return None
                allowance = {}
                edits = _next_round_edits(engine, repair.reverts, repair, [])
                continue
            apply_edits(pool, [move.edit() for move in repair.flavor], work, f"repair{round_number}_allowed")
            timings = read_timings(pool, f"repaired{round_number}_allowed")
            broken = _routed_failures(engine, timings, allowance, start_graphs, start_figures)
            if broken:
                log.append(_describe(broken, f"after the repairs of round {round_number}"))
                return None
            break

    # step 7
    clock.step("final flavor round")
    engine.scene_allowance = dict(allowance)
    timings = read_timings(pool, "final_start")
    timings = decision_rounds(engine, pool, timings, config, work, log, FLAVOR_ONLY, False, "final")
    swaps = [edit for edit in engine.routing_edits() if edit.kind == "swap"]
    changes.add_final(swaps)
    clock.step("output")
    outputs = handoff.write_outputs(database, swaps, config, work / "output")
    return outputs["odb"], spef, allowance


def _next_round_edits(engine, reverts, repair, failed):
    """Edits for the next routing round: the geometric reverts and the admitted flavor repairs. The workers
    are started again on the next routed database, so nothing is applied to them here."""
    unique = {id(move): move for move in reverts}
    reasons = dict(repair.reasons) if repair else {}
    reasons.update((name, "reroute_failed") for name in failed)
    edits = engine.revert(list(unique.values()), "no_slack", reasons)
    edits += [move.edit() for move in (repair.flavor if repair else [])]
    return sorted(edits, key=lambda edit: edit.instance)


def _footprint_changes(engine, edit):
    start = engine.start_master.get(edit.instance)
    if start is None or edit.master is None:
        return True
    families = engine.families
    return families.drive_of(start) != families.drive_of(edit.master)


def _fallback(config, config_path, libraries, families, single_view, names, work, log):
    """The start database with flavor moves alone; every geometric edit is reported reroute_failed."""
    log.append("falling back to the start database with flavor moves alone")
    folder = work / "fallback"
    pool = start_workers(config, folder / "workers", single_view)
    try:
        design = read_design(pool, config)
        timings = read_timings(pool, "start")
        engine = Engine(design, libraries, families, Settings.from_config(config), single_view=single_view,
                        sdc_names=names)
        engine.snapshot(timings)
        start_graphs = engine.build_graphs(timings)
        geometric = _geometric_candidates(engine)
        engine.mark_reason(geometric, "reroute_failed")
        for name in geometric:
            for kind in ("downsize", "remove"):
                for move in engine.moves_of(name, (kind,))[0]:
                    engine.blocked.add((move.instance, move.kind, move.new_master))
        timings = decision_rounds(engine, pool, timings, config, folder, log, FLAVOR_ONLY, False, "fallback")
    finally:
        pool.quit()
    changes = ChangeList.for_inputs(config.design_database, config.design_netlist, config_path, config.route.threads,
                                    Settings.from_config(config).activity)
    swaps = [edit for edit in engine.routing_edits() if edit.kind == "swap"]
    changes.add_final(swaps)
    outputs = handoff.write_outputs(config.design_database, swaps, config, folder / "output")
    spef = {corner.name: corner.spef for corner in config.corners}
    return engine, changes, start_graphs, outputs["odb"], spef


def _geometric_candidates(engine):
    found = []
    for name in engine.netlist.instances():
        moves, _ = engine.moves_of(name, ("downsize", "remove"))
        if moves:
            found.append(name)
    return sorted(found)


def replay(changes_path, config_path, out_dir):
    """Apply a change list to the start database as the pass ran it, then the router's checker and
    check_placement on the result."""
    config = load_config(config_path)
    check_output_folder(out_dir, config, [("the change list", changes_path)])
    out = Path(out_dir)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rounds, outputs = handoff.replay(changes_path, config, out / "work")
    if not outputs:
        raise CheckFailed(f"{changes_path}: the change list wrote no final database")
    result = handoff.fresh_check(outputs["odb"], config, out / "work" / "check")
    for kind in ("odb", "def", "v"):
        shutil.copyfile(outputs[kind], out / f"final.{kind}")
    if not result.clean:
        raise CheckFailed("replayed database is not clean: " + "; ".join(result.summary()))
    return rounds, outputs
