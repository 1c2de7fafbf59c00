"""Leakage headroom of a start database: flavor mix, slack histogram and the one-step bound."""

import json
import math
import shutil
from pathlib import Path

from . import check, timer_margin
from .compare import JudgeRun
from .config import load_config
from .engine import Engine, Settings
from .outputs import check_output_folder
from .recover import macro_masters, read_design, read_timings, sdc_names, start_workers

SLACK_EDGES_PS = (0.0, 25.0, 50.0, 100.0, 200.0, 400.0)


def histogram(values, edges=SLACK_EDGES_PS):
    labels = [f"< {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])] + \
             [f">= {edges[-1]:g}"]
    counts = [0] * len(labels)
    for value in values:
        if not math.isfinite(value):
            continue
        position = 0
        while position < len(edges) and value >= edges[position]:
            position += 1
        counts[position] += 1
    return dict(zip(labels, counts))


def judge_inputs(judge_path):
    """The judge's report and the timing folder beside it, which the timer margin reads."""
    if not judge_path:
        return [], []
    return [("the judge's report", judge_path)], [("the judge's timing folder", Path(judge_path).parent / "timing")]


def survey(config_path, out_dir, judge_path=None):
    config = load_config(config_path)
    check_output_folder(out_dir, config, *judge_inputs(judge_path))
    checked = check.check_inputs(config)
    judge = None
    if judge_path:
        judge = JudgeRun(judge_path)
        timer_margin.check_scenes([f"{mode.name}/{corner.name}" for mode, corner in config.scenes], judge)
        timer_margin.check_database(judge, config.design_database)
    out = Path(out_dir)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    pool = start_workers(config, out / "workers", checked.single_view)
    try:
        design = read_design(pool, config)
        timings = read_timings(pool, "start")
    finally:
        pool.quit()
    agreement = timer_margin.measure(timings, judge) if judge is not None else None

    names, _ = sdc_names(config, design)
    engine = Engine(design, checked.libraries, checked.families, Settings.from_config(config),
                    single_view=checked.single_view, sdc_names=names)
    engine.snapshot(timings)
    families = checked.families

    # Flavor mix of the standard cells in families; the bound is a share of standard-cell leakage, as the bar is
    macros = macro_masters(config, checked.libraries)
    mix = {}
    total_leakage = standard_leakage = 0.0
    for name, master in sorted(engine.start_master.items()):
        leakage = engine.leakage(master, name)
        total_leakage += leakage
        if master not in macros:
            standard_leakage += leakage
        flavor = families.flavor_of(master) if families.family_of(master) is not None else None
        group = flavor or ("macro" if master in macros else "other")
        entry = mix.setdefault(group, {"cells": 0, "leakage_nw": 0.0})
        entry["cells"] += 1
        entry["leakage_nw"] += leakage

    # Worst setup slack of each endpoint over the scenes
    worst = {}
    for timing in timings.values():
        for path, (setup, _, _) in timing.endpoints.items():
            if math.isfinite(setup):
                worst[path] = min(worst.get(path, math.inf), setup)

    # One flavor step on every cell whose move fits on its own
    moves = engine.plan_round(timings, kinds=("flavor_up",), route=False, survey=True)
    fitting = [move for move, failure in moves if failure is None]
    bound = sum(move.saved_nw for move in fitting)

    result = {
        "cells": len(engine.start_master),
        "leakage_nw": total_leakage,
        "standard_cell_leakage_nw": standard_leakage,
        "flavor_mix": mix,
        "endpoint_setup_histogram_ps": histogram(worst.values()),
        "scenes": {name: {"setup_wns": timing.wns, "setup_tns": timing.tns, "hold_wns": timing.hold_wns,
                          "hold_tns": timing.hold_tns} for name, timing in sorted(timings.items())},
        "flavor_step_candidates": len(moves),
        "flavor_step_fit_alone": len(fitting),
        "flavor_step_bound_nw": bound,
        "flavor_step_bound_pct": 100.0 * bound / standard_leakage if standard_leakage else 0.0,
    }
    if engine.activity_figures is not None:
        result["activity"] = engine.activity_figures
    if agreement is not None:
        result["timer"] = agreement.as_dict()
        result["timer"]["configured_ps"] = config.margins.timer
        (out / "timer.tsv").write_text(agreement.table())

    (out / "survey.json").write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    return result
