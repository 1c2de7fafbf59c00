"""Per-cell report and pass summary."""

import json
import math
import os
from collections import Counter
from dataclasses import dataclass, fields
from pathlib import Path

from strathspey.errors import InputError

COLUMNS = ("instance", "start_master", "final_master", "action", "reason", "scene", "slack_ps",
           "leakage_start_nw", "leakage_final_nw", "hold_cell")
# Reports written before the hold_cell column, still read
EARLIER_COLUMNS = COLUMNS[:-1]
ACTIONS = ("flavor_up", "downsize", "remove", "flavor_down", "upsize")
REASONS = ("no_slack", "dont_touch", "clock_network", "max_slew", "max_capacitance", "max_fanout", "hold_margin",
           "reroute_failed", "no_smaller_member", "excluded_class", "sdc_reference", "port_buffer")
EMPTY = "-"


@dataclass(frozen=True)
class ReportRow:
    instance: str
    start_master: str
    final_master: str | None
    action: str
    reason: str | None = None
    scene: str | None = None
    slack_ps: float | None = None
    leakage_start_nw: float = 0.0
    leakage_final_nw: float = 0.0
    hold_cell: bool | None = False

    @property
    def moves(self):
        return () if self.action == "none" else tuple(self.action.split("+"))


def make_row(instance, start_master, final_master, moves=(), reason=None, scene=None, slack_ps=None,
             leakage_start_nw=0.0, leakage_final_nw=0.0, hold_cell=False):
    """A checked row, with its moves put in the report's order."""
    moves = list(moves)
    unknown = [move for move in moves if move not in ACTIONS]
    if unknown or len(set(moves)) != len(moves):
        raise ValueError(f"{instance}: bad moves {moves}")
    action = "+".join(sorted(moves, key=ACTIONS.index)) or "none"
    row = ReportRow(instance, start_master, final_master, action, reason, scene, slack_ps,
                    float(leakage_start_nw), float(leakage_final_nw), hold_cell)
    check_row(row)
    return row


def check_row(row):
    """Raise ValueError when a row breaks the report's rules."""
    def fail(why):
        raise ValueError(f"report row {row.instance!r}: {why}")

    for name in ("instance", "start_master", "final_master", "action", "reason", "scene"):
        value = getattr(row, name)
        if value is not None and (not isinstance(value, str) or not value or value == EMPTY
                                  or any(space in value for space in "\t\n\r ")):
            fail(f"{name} {value!r} is not a plain name")
    if row.instance is None or row.start_master is None:
        fail("instance and start master are required")

    moves = row.moves
    if row.action != "none" and (any(move not in ACTIONS for move in moves) or len(set(moves)) != len(moves)
                                 or list(moves) != sorted(moves, key=ACTIONS.index)):
        fail(f"action {row.action!r} is not 'none' or moves joined by '+' in the report's order")
    if ("remove" in moves) != (row.final_master is None):
        fail("a removed cell, and only a removed cell, has no final master")
    if not moves:
        if row.reason not in REASONS:
            fail(f"a cell left alone needs one of the reasons, not {row.reason!r}")
        if row.final_master != row.start_master:
            fail("a cell left alone keeps its master")
        if row.reason == "no_slack" and row.scene is None:
            fail("no_slack needs the scene")
    elif row.reason is not None:
        fail("a changed cell has no reason")
    if row.slack_ps is not None and (row.scene is None or not _finite(row.slack_ps)):
        fail("a limiting slack needs a scene and a finite value")
    for name in ("leakage_start_nw", "leakage_final_nw"):
        value = getattr(row, name)
        if not _finite(value) or value < 0:
            fail(f"{name} {value!r} is not a leakage")
    if row.final_master is None and row.leakage_final_nw != 0:
        fail("a removed cell leaks nothing at the end")
    if row.hold_cell is not None and not isinstance(row.hold_cell, bool):
        fail(f"hold_cell {row.hold_cell!r} is not true or false")


def _finite(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def _as_row(row):
    if isinstance(row, ReportRow):
        return row
    if isinstance(row, dict):
        unknown = set(row) - {field.name for field in fields(ReportRow)}
        if unknown:
            raise ValueError(f"report row has unknown fields {sorted(unknown)}")
        return ReportRow(**row)
    raise TypeError(f"a report row is a ReportRow or a dict, not {type(row).__name__}")


def _number(value, digits=None):
    if value is None:
        return EMPTY
    text = f"{value:.{digits}f}" if digits is not None else f"{value:.6g}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def format_row(row):
    if row.hold_cell is None:
        raise ValueError(f"report row {row.instance!r}: a row read from an earlier report has no hold_cell")
    return "\t".join((row.instance, row.start_master, row.final_master or EMPTY, row.action, row.reason or EMPTY,
                      row.scene or EMPTY, _number(row.slack_ps, 2), _number(row.leakage_start_nw),
                      _number(row.leakage_final_nw), "yes" if row.hold_cell else "no"))


def write_report(path, rows, instances=None):
    """Write report.tsv, one row per cell sorted by instance.

    With instances (every standard cell that was considered), a cell without a row or a row for another cell is an
    error, so that a cell can never drop out of the report unnoticed.
    """
    rows = [_as_row(row) for row in rows]
    for row in rows:
        check_row(row)
    names = Counter(row.instance for row in rows)
    if twice := sorted(name for name, count in names.items() if count > 1):
        raise ValueError(f"report has several rows for {', '.join(twice[:5])}")
    if instances is not None:
        expected = set(instances)
        if missing := sorted(expected - names.keys()):
            raise ValueError(f"report misses {len(missing)} considered cells: {', '.join(missing[:5])}")
        if extra := sorted(names.keys() - expected):
            raise ValueError(f"report has {len(extra)} cells that were not considered: {', '.join(extra[:5])}")

    lines = ["\t".join(COLUMNS)] + [format_row(row) for row in sorted(rows, key=lambda row: row.instance)]
    _write_text(path, "\n".join(lines) + "\n")


def read_report(path):
    """Read report.tsv back into rows; a malformed file raises InputError naming the line."""
    path = Path(path)
    try:
        lines = path.read_text(encoding="utf-8").split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read the report ({error})") from None
    if lines[-1] != "":
        raise InputError(f"{path}:{len(lines)}: the report does not end with a newline")
    columns = next((columns for columns in (COLUMNS, EARLIER_COLUMNS) if lines[0] == "\t".join(columns)), None)
    if columns is None:
        raise InputError(f"{path}:1: the header is not {' '.join(COLUMNS)}")

    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        values = line.split("\t")
        if len(values) != len(columns):
            raise InputError(f"{path}:{number}: {len(values)} fields, not {len(columns)}")
        text = dict(zip(columns, values))
        held = text.get("hold_cell")
        if held not in (None, "yes", "no"):
            raise InputError(f"{path}:{number}: hold_cell {held!r} is not yes or no")
        try:
            row = ReportRow(
                instance=text["instance"],
                start_master=text["start_master"],
                final_master=_optional(text["final_master"]),
                action=text["action"],
                reason=_optional(text["reason"]),
                scene=_optional(text["scene"]),
                slack_ps=_optional(text["slack_ps"], float),
                leakage_start_nw=float(text["leakage_start_nw"]),
                leakage_final_nw=float(text["leakage_final_nw"]),
                hold_cell=None if held is None else held == "yes")
            check_row(row)
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}") from None
        if rows and row.instance <= rows[-1].instance:
            raise InputError(f"{path}:{number}: {row.instance} is out of order or repeated")
        rows.append(row)
    return rows


def _optional(text, kind=str):
    return None if text == EMPTY else kind(text)


def hold_cell_counts(rows):
    """The hold cells of a report: how many, how many were removed, and the others by reason.

    A hold cell changed but not removed has no reason, so its action counts in its place.
    """
    held = [row for row in (_as_row(row) for row in rows) if row.hold_cell]
    removed = [row for row in held if "remove" in row.moves]
    kept = Counter(row.reason or row.action for row in held if "remove" not in row.moves)
    return {"considered": len(held), "removed": len(removed), "kept": dict(sorted(kept.items()))}


def build_summary(rows, scenes_start, scenes_final, area_start_um2, area_final_um2, routing_rounds, step_seconds):
    """The content of summary.json.

    scenes_start and scenes_final map each scene name to its figures in ps (setup_wns, setup_tns, hold_wns,
    hold_tns); step_seconds maps each step to its elapsed time.
    """
    rows = [_as_row(row) for row in rows]
    if set(scenes_start) != set(scenes_final):
        raise ValueError("the scenes before and after differ")
    wanted = {"setup_wns", "setup_tns", "hold_wns", "hold_tns"}
    scenes = {}
    for name in scenes_start:
        before, after = scenes_start[name], scenes_final[name]
        if set(before) != wanted or set(after) != wanted:
            raise ValueError(f"scene {name} needs exactly the figures {sorted(wanted)}")
        scenes[name] = {"start": dict(before), "final": dict(after)}
    return {
        "cells": len(rows),
        "leakage_nw": {"start": math.fsum(row.leakage_start_nw for row in rows),
                       "final": math.fsum(row.leakage_final_nw for row in rows)},
        "area_um2": {"start": area_start_um2, "final": area_final_um2},
        "scenes": scenes,
        "by_action": dict(Counter(row.action for row in rows)),
        "by_reason": dict(Counter(row.reason for row in rows if row.reason)),
        "hold_cells": hold_cell_counts(rows),
        "routing_rounds": routing_rounds,
        "step_seconds": dict(step_seconds),
    }


def write_summary(path, summary):
    """Write summary.json with sorted keys; NaN, infinity and non-string keys are refused."""
    try:
        text = json.dumps(summary, sort_keys=True, indent=1, allow_nan=False)
    except (TypeError, ValueError) as error:
        raise ValueError(f"summary cannot be written as JSON: {error}") from None
    _write_text(path, text + "\n")


def _write_text(path, text):
    # Written beside and renamed, so that a crash never leaves half a report behind.
    path = Path(path)
    partial = path.with_name(path.name + ".partial")
    partial.write_text(text, encoding="utf-8")
    os.replace(partial, path)
