import copy
import dataclasses
import json
from pathlib import Path

import pytest

from conftest import LIBERTY
from fakes2 import Databases, install
from harness import base_block, build, checked_inputs, write_config
from strathspey import handoff, recover
from strathspey.design import SceneTiming
from strathspey.handoff import Marker
from test_pass_control import (BUFFER, SCENES, SPREAD_PS, START, Pass, assert_fell_back, pass_block,
                               read_rows, stage)
from test_post_route_repair import SLACK_TOLERANCE, SPREAD, TIMER_PS

# Pin record fields of the timing file, counted from the record kind
FIELD = {"slew": 8, "cap": 10}
LIMIT_CHECKS = ("max_slew", "max_capacitance", "max_fanout")

# The start slews and loads of the pass block are 8 to 10 ps and 0.5 to 1 fF. ds1_launch/QN (1.0 fF) and
# ds1/A (9.7 ps) are over their limits at the start, and the downsize of ds1 lightens both.
LIMITS = {"rb1_capture/D": {"slew_limit": 20.0}, "ds1_capture/D": {"slew_limit": 20.0},
          "fl1_capture/D": {"slew_limit": 20.0}, "ds1_launch/QN": {"cap_limit": 0.8},
          "ds1/A": {"slew_limit": 9.0}}
PLANNED = [("ds1", "downsize"), ("fl1", "flavor_up"), ("rb1", "remove")]


def patch(path, values):
    """values: pin -> {"slew" | "cap": figure}, written over the pin records."""
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "pin" and fields[1] in values:
            for column, figure in values[fields[1]].items():
                fields[FIELD[column]] = f"{figure:.4f}"
            lines[number] = "\t".join(fields)
    Path(path).write_text("\n".join(lines) + "\n")


class Routed:
    """The pass block after one decision round, timed as routed against the start's required times."""

    def __init__(self, tmp_path, engine, block, required, start_timings, start_graphs):
        self.tmp_path = tmp_path
        self.engine = engine
        self.block = block
        self.required = required
        self.start_timings = start_timings
        self.start_graphs = start_graphs
        self.timed = 0

    def timings(self, values):
        """values: scene -> pin -> column -> figure after routing."""
        self.timed += 1
        timings = {}
        for scene in SCENES:
            path = self.tmp_path / f"routed{self.timed}_{scene}.tsv"
            self.block.write_timing(path, START, limits=LIMITS, required=self.required[scene])
            patch(path, values.get(scene, {}))
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings

    def check(self, values):
        """The endpoints under their levels and the pins over their limits, and the engine's repair."""
        after = self.timings(values)
        endpoints = self.engine.post_route_check(after, SPREAD)
        assert endpoints == [], "routing in these cases moves no endpoint"
        over = [item for item in self.engine.find_broken(after, self.start_graphs) if item.check in LIMIT_CHECKS]
        return after, over, self.engine.repair(endpoints + over, after)

    def start(self, scene, pin, column):
        return getattr(self.start_timings[scene].pins[pin], column)


def plan(tmp_path, start=START):
    block = pass_block()
    engine, timings, _ = build(tmp_path, block, start, limits=LIMITS)
    start_graphs = engine.build_graphs(timings)
    required = {scene: block.write_timing(tmp_path / f"start_{scene}.tsv", start, limits=LIMITS)["required"]
                for scene in SCENES}

    moves = engine.plan_round(timings)
    assert sorted((move.instance, move.kind) for move in moves) == PLANNED
    engine.mark_routed()
    for move in moves:
        if move.kind == "remove":
            block.remove(move.instance)
        else:
            block.instances[move.instance].master = move.new_master
    return Routed(tmp_path, engine, block, required, timings, start_graphs)


@pytest.fixture
def routed(tmp_path):
    return plan(tmp_path)


def over_at(over):
    return sorted((item.scene, item.pin, item.check) for item in over)


def reverted(repair):
    return sorted((move.instance, move.kind) for move in repair.reverts)


def unresolved(repair):
    return sorted((item.pin, item.check) for item in repair.unresolved)


# A pin over its limit on a net that a geometric edit changed
@pytest.mark.parametrize("pin, column, figure, check, edit", [
    # rb1_capture/D sits on the launch net that the removal merged
    ("rb1_capture/D", "slew", 26.0, "max_slew", ("rb1", "remove")),
    ("rb1_launch/QN", "cap", 45.0, "max_capacitance", ("rb1", "remove")),
    ("ds1_capture/D", "slew", 26.0, "max_slew", ("ds1", "downsize")),
    ("ds1/Y", "cap", 45.0, "max_capacitance", ("ds1", "downsize")),
], ids=["slew_merged_net", "cap_merged_net", "slew_downsized_output", "cap_downsized_output"])
def test_pin_over_its_limit_reverts_the_geometric_edit_on_its_net(routed, pin, column, figure, check, edit):
    after, over, repair = routed.check({"func_SS": {pin: {column: figure}}})
    assert over_at(over) == [("func_SS", pin, check)]

    assert reverted(repair) == [edit]
    assert repair.reasons == {edit[0]: check}
    assert unresolved(repair) == []
    assert repair.flavor == []

    # the pass's own post-route check reports the same pin
    found = recover._routed_failures(routed.engine, after, SPREAD, routed.start_graphs)
    assert over_at(found) == [("func_SS", pin, check)]


# A pin over its limit on an unedited net
def test_pin_over_its_limit_on_an_unedited_net_is_unresolved(routed):
    # hr1 is unedited and its output has the default 40 fF limit
    pin, check = "hr1/Y", "max_capacitance"
    _, over, repair = routed.check({"func_SS": {pin: {"cap": 45.0}}})
    assert over_at(over) == [("func_SS", pin, check)]

    assert reverted(repair) == []
    assert repair.flavor == []
    assert unresolved(repair) == [(pin, check)]


# A pin over its limit on a net with a flavor edit alone: fl1 went from SL to L
@pytest.mark.parametrize("pin, column", [("fl1_capture/D", "slew"), ("fl1/Y", "cap")], ids=["load", "driver"])
def test_pin_over_its_limit_with_a_flavor_edit_alone_gets_the_start_flavor_back(routed, pin, column):
    check = "max_slew" if column == "slew" else "max_capacitance"
    _, over, repair = routed.check({"func_SS": {pin: {column: 45.0}}})
    assert over_at(over) == [("func_SS", pin, check)]

    assert [(move.instance, move.old_master, move.new_master) for move in repair.flavor] == [
        ("fl1", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL")]
    assert routed.engine.netlist.master["fl1"] == "INVx1_ASAP7_75t_SL"
    assert reverted(repair) == []
    assert repair.reasons == {}
    assert unresolved(repair) == []


def test_pin_over_its_limit_whose_flavor_repair_is_refused_is_unresolved(tmp_path):
    # fl1_capture starts with 3 ps of hold, which is its floor. The SL to L step gave it 5.6 ps, and the
    # start flavor takes them back, under the floor plus the timer margin that admission keeps.
    routed = plan(tmp_path, {**START, "fl1_capture/D": (30.0, 3.0)})
    before = routed.engine.netlist.master["fl1"]
    restored = copy.deepcopy(routed.block)
    restored.instances["fl1"].master = "INVx1_ASAP7_75t_SL"
    (tmp_path / "trial").mkdir()
    trial = Routed(tmp_path / "trial", routed.engine, restored, routed.required, routed.start_timings,
                   routed.start_graphs)
    timings = trial.timings({})
    for scene in SCENES:
        assert timings[scene].endpoints["fl1_capture/D"][1] < 3.0 + TIMER_PS - SLACK_TOLERANCE
    _, over, repair = routed.check({"func_SS": {"fl1_capture/D": {"slew": 26.0}}})
    assert over_at(over) == [("func_SS", "fl1_capture/D", "max_slew")]

    assert repair.flavor == []
    assert routed.engine.netlist.master["fl1"] == before
    assert reverted(repair) == []
    assert unresolved(repair) == [("fl1_capture/D", "max_slew")]


# A pin over its limit at the start
@pytest.mark.parametrize("pin, column, check", [
    ("ds1_launch/QN", "cap", "max_capacitance"),
    ("ds1/A", "slew", "max_slew"),
], ids=["cap", "slew"])
@pytest.mark.parametrize("change, failure", [(0.0, False), (-0.05, False), (0.3, True)],
                         ids=["as_at_start", "better", "worse"])
def test_pin_over_its_limit_at_the_start_fails_only_if_worse(routed, pin, column, check, change, failure):
    start = routed.start("func_SS", pin, column)
    limit = LIMITS[pin]["cap_limit" if column == "cap" else "slew_limit"]
    assert start > limit
    after, over, repair = routed.check({"func_SS": {pin: {column: start + change}}})
    found = recover._routed_failures(routed.engine, after, SPREAD, routed.start_graphs)

    if failure:
        assert over_at(over) == [("func_SS", pin, check)]
        assert over_at(found) == [("func_SS", pin, check)]
        assert reverted(repair) == [("ds1", "downsize")]
    else:
        assert over == []
        assert found == []
        assert reverted(repair) == []
        assert unresolved(repair) == []


# Whole passes on the stand-ins
class MergedNetDatabases(Databases):
    """Stand-in databases in which the merged net of rb1's removal comes back from the router over a limit.

    limits apply to every database. merged gives the pin figures (scene -> pin -> column -> figure) of a
    routed database in which rb1_capture/D is on the launch net, as a long merged wire would.
    """

    def __init__(self, *args, limits, merged, **options):
        super().__init__(*args, **options)
        self.limits = limits
        self.merged = merged

    def timing(self, block, scene, routed, path):
        block.write_timing(path, self.targets, limits=self.limits, required=self.required_times(scene, routed))
        capture, launch = block.instances["rb1_capture"], block.instances["rb1_launch"]
        if routed and capture.pins["D"] == launch.pins["QN"]:
            patch(path, self.merged.get(scene, {}))


def merged_pass(tmp_path, monkeypatch, limits, merged, rounds):
    config_path = write_config(tmp_path, (("rounds = 2", f"rounds = {rounds}"),))
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = MergedNetDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START,
                                   limits=limits, merged=merged)
    module = install(monkeypatch, databases, checked_inputs)
    out = tmp_path / "out"
    summary = module.run_pass(str(config_path), str(out))
    assert databases.rounds, "the pass never routed its geometric edits"
    assert ("remove", "rb1") in [(edit.kind, edit.instance) for edit in databases.rounds[0]]
    return summary, databases, out


VIOLATIONS = {
    "slew": ({"rb1_capture/D": {"slew_limit": 20.0}}, {"func_SS": {"rb1_capture/D": {"slew": 26.0}}}),
    "capacitance": ({}, {"func_SS": {"rb1_launch/QN": {"cap": 45.0}}}),
}


@pytest.mark.parametrize("violation", sorted(VIOLATIONS))
def test_limit_on_merged_net_after_round_one_restores_the_buffer_in_round_two(tmp_path, monkeypatch, violation):
    limits, merged = VIOLATIONS[violation]
    summary, databases, out = merged_pass(tmp_path, monkeypatch, limits, merged, rounds=2)

    assert len(databases.rounds) == 2
    assert [(edit.kind, edit.instance) for edit in databases.rounds[1]] == [("restore", "rb1")]
    assert summary["routing_rounds"] == 2
    assert databases.outputs[-1][0] != databases.start_database

    changes = (out / "changes.tcl").read_text()
    first, second = changes.split("eco_route 1\n", 1)
    assert "eco_remove_buffer rb1" in first
    assert "eco_route 2" in second
    assert "eco_restore rb1 " in second.split("eco_route 2", 1)[0]

    rows = read_rows(out / "report.tsv")
    assert rows["rb1"]["final_master"] == BUFFER
    assert rows["rb1"]["action"] == "none"
    assert rows["rb1"]["reason"] == {"slew": "max_slew", "capacitance": "max_capacitance"}[violation]
    assert rows["ds1"]["action"] == "downsize"

    # the written database has rb1 back, so the merged net and its violation are gone
    final, _ = databases.lookup(databases.outputs[-1][1])
    assert final.instances["rb1"].master == BUFFER
    assert final.instances["rb1_capture"].pins["D"] != final.instances["rb1_launch"].pins["QN"]


# The S4 test in the pass-control tests covers an unedited pin with one round. Here the pin has a geometric
# edit to revert, but no routing round is left for it.
@pytest.mark.parametrize("violation", sorted(VIOLATIONS))
def test_limit_on_merged_net_after_the_only_round_falls_back(tmp_path, monkeypatch, violation):
    limits, merged = VIOLATIONS[violation]
    summary, databases, out = merged_pass(tmp_path, monkeypatch, limits, merged, rounds=1)

    assert len(databases.rounds) == 1
    assert_fell_back(Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text()))


class FlavorNetDatabases(Databases):
    """Stand-in databases in which fl1's output net comes back from the router over its slew limit unless
    fl1 is in its start flavor, as a slower driver on a longer wire would."""

    def timing(self, block, scene, routed, path):
        block.write_timing(path, self.targets, limits=LIMITS, required=self.required_times(scene, routed))
        if routed and scene == "func_SS" and block.instances["fl1"].master != "INVx1_ASAP7_75t_SL":
            patch(path, {"fl1_capture/D": {"slew": 26.0}})


def test_limit_on_a_flavor_edited_net_is_repaired_without_a_second_round(tmp_path, monkeypatch):
    config_path = write_config(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = FlavorNetDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START)
    module = install(monkeypatch, databases, checked_inputs)
    out = tmp_path / "out"
    summary = module.run_pass(str(config_path), str(out))

    assert len(databases.rounds) == 1
    assert ("swap", "fl1") in [(edit.kind, edit.instance) for edit in databases.rounds[0]]
    assert summary["routing_rounds"] == 1
    assert databases.outputs[-1][0] != databases.start_database
    assert any("1 flavor repairs, 0 geometric reverts, 0 unresolved" in line for line in summary["log"])

    rows = read_rows(out / "report.tsv")
    assert rows["fl1"]["final_master"] == rows["fl1"]["start_master"] == "INVx1_ASAP7_75t_SL"
    assert rows["rb1"]["action"] == "remove"
    assert rows["ds1"]["action"] == "downsize"
    final, _ = databases.lookup(databases.outputs[-1][1])
    assert final.instances["fl1"].master == "INVx1_ASAP7_75t_SL"


def test_reverts_after_a_router_marker_and_a_limit_keep_their_own_reasons(tmp_path, monkeypatch):
    # Round 1 leaves a router marker on ds1 and the merged net of rb1 over its slew limit
    limits, merged = VIOLATIONS["slew"]
    config_path = write_config(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = MergedNetDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START,
                                   limits=limits, merged=merged)
    module = install(monkeypatch, databases, checked_inputs)
    route_round = handoff.route_round

    def marked_round(*args, **options):
        result = route_round(*args, **options)
        if result.round == 1:
            marker = Marker("Metal2Short", "M2", (1.0, 1.0, 1.2, 1.2), ("ds1_y",), ("ds1",), ("net:ds1_y",))
            result = dataclasses.replace(result, markers=[marker])
        return result

    monkeypatch.setattr(handoff, "route_round", marked_round)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    assert len(databases.rounds) == 2
    assert sorted((edit.kind, edit.instance) for edit in databases.rounds[1]) == [("restore", "rb1"),
                                                                                  ("swap", "ds1")]
    rows = read_rows(out / "report.tsv")
    assert (rows["rb1"]["action"], rows["rb1"]["reason"]) == ("none", "max_slew")
    assert (rows["ds1"]["action"], rows["ds1"]["reason"]) == ("none", "reroute_failed")


# A revert's reason outlasts a later refusal of the same cell
def test_limit_reason_of_a_revert_stays_after_the_final_round_refuses_a_flavor_step(tmp_path):
    # The SL buffer goes in round 1. Its merged net comes back over the slew limit, so the buffer is
    # restored, and with 2 ps left at its capture flop the final round refuses its SL to L step.
    block = base_block()
    stage(block, "sb", "BUFx2_ASAP7_75t_SL")
    start = {"zq": (-10.0, 300.0), "sb_capture/D": (40.0, 300.0)}
    limits = {"sb_capture/D": {"slew_limit": 20.0}}
    engine, timings, _ = build(tmp_path, copy.deepcopy(block), start, limits=limits)
    start_graphs = engine.build_graphs(timings)
    moves = engine.plan_round(timings)
    assert [(move.instance, move.kind) for move in moves] == [("sb", "remove")]
    engine.mark_routed()

    def timed(design, tag, targets, values):
        found = {}
        for scene in SCENES:
            path = tmp_path / f"{tag}_{scene}.tsv"
            design.write_timing(path, targets, limits=limits)
            patch(path, values.get(scene, {}))
            mode, corner = scene.split("_")
            found[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return found

    merged = copy.deepcopy(block)
    merged.remove("sb")
    after = timed(merged, "routed", start, {"func_SS": {"sb_capture/D": {"slew": 26.0}}})
    over = [item for item in engine.find_broken(after, start_graphs) if item.check in LIMIT_CHECKS]
    assert over_at(over) == [("func_SS", "sb_capture/D", "max_slew")]
    repair = engine.repair(over, after)
    assert reverted(repair) == [("sb", "remove")]
    engine.revert(repair.reverts, "no_slack", repair.reasons)

    tight = timed(block, "final", {**start, "sb_capture/D": (2.0, 300.0)}, {})
    survey = engine.plan_round(tight, kinds=("flavor_up",), route=False, survey=True)
    assert [(move.instance, failure[0]) for move, failure in survey if move.instance == "sb"] == [
        ("sb", "no_slack")]
    assert engine.plan_round(tight, kinds=("flavor_up",), route=False) == []

    row = {row.instance: row for row in engine.records()}["sb"]
    assert (row.final_master, row.action, row.reason) == ("BUFx2_ASAP7_75t_SL", "none", "max_slew")
