import importlib
import os
from pathlib import Path

import pytest

from conftest import LIBERTY
from harness import DFF, base_block, build
from strathspey.design import SceneTiming

SCENES = ("func_SS", "func_TT", "func_FF", "test_SS", "test_TT", "test_FF")


def flavor(master):
    return master.rsplit("_", 1)[1]


def repair_block():
    block = base_block()
    for name, master in (("ru1", "INVx1_ASAP7_75t_L"), ("hu1", "INVx1_ASAP7_75t_SL"), ("ed1", "INVx1_ASAP7_75t_SL")):
        block.port(f"{name}_in", "input")
        block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_a")
        block.cell(name, master, A=f"{name}_a", Y=f"{name}_y")
        block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q")
    return block


# The setup endpoint of ru1 starts 2 ps above the scene's WNS, the hold endpoint of hu1 at 3 ps,
# and ed1 has room for its flavor step. hu1 has no setup room at test_SS before routing, so it is
# left alone then, and gains room there after routing.
START = {"zq": (-10.0, 300.0), "ru1_capture/D": (-8.0, 300.0), "hu1_capture/D": (500.0, 3.0),
         "ed1_capture/D": (20.0, 300.0)}
START_OVERRIDES = {"test_SS": {"hu1_capture/D": (-10.0, 300.0)}}
ROUTED = {"test_SS": {"hu1_capture/D": (20.0, 300.0)}}
SPREAD = {scene: 1.0 for scene in SCENES}


def routed(tmp_path, block, changes):
    """Timing after routing: START with the given per-scene changes."""
    timings = {}
    for scene in SCENES:
        mode, corner = scene.split("_")
        path = tmp_path / f"routed_{scene}.tsv"
        block.write_timing(path, {**START, **ROUTED.get(scene, {}), **changes.get(scene, {})})
        timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
    return timings


@pytest.fixture
def planned(tmp_path):
    block = repair_block()
    engine, timings, _ = build(tmp_path, block, START, overrides=START_OVERRIDES)
    moves = engine.plan_round(timings)
    assert [(move.instance, move.kind) for move in moves] == [("ed1", "flavor_up")]
    engine.mark_routed()
    block.instances["ed1"].master = moves[0].new_master
    return engine, block


def test_unedited_setup_drop_repaired_by_faster_flavor(tmp_path, planned):
    engine, block = planned
    after = routed(tmp_path, block, {"func_SS": {"ru1_capture/D": (-10.0, 300.0)}})
    broken = engine.post_route_check(after, SPREAD)
    found = [item for item in broken if item.pin == "ru1_capture/D"]
    assert [(item.scene, item.check, item.edited) for item in found] == [("func_SS", "setup", False)]
    repair = engine.repair(broken, after)
    fixes = [move for move in repair.flavor if move.instance == "ru1"]
    assert len(fixes) == 1
    assert fixes[0].new_master == "INVx1_ASAP7_75t_SL"
    assert not [move for move in repair.reverts if move.instance == "ru1"]
    assert "ru1_capture/D" not in [item.pin for item in repair.unresolved]


def test_unedited_drop_within_spread_is_accepted(tmp_path, planned):
    # ru1 starts below zero, so no spread excuses its 0.5 ps loss after routing
    engine, block = planned
    after = routed(tmp_path, block, {"func_SS": {"ru1_capture/D": (-8.5, 300.0)}})
    found = [item for item in engine.post_route_check(after, SPREAD) if item.pin == "ru1_capture/D"]
    assert [(item.scene, item.check, item.edited) for item in found] == [("func_SS", "setup", False)]


def test_unedited_hold_drop_repaired_by_slower_flavor(tmp_path, planned):
    engine, block = planned
    after = routed(tmp_path, block, {"func_FF": {"hu1_capture/D": (500.0, -1.0)}})
    broken = engine.post_route_check(after, SPREAD)
    found = [item for item in broken if item.pin == "hu1_capture/D"]
    assert [(item.scene, item.check, item.edited) for item in found] == [("func_FF", "hold", False)]
    repair = engine.repair(broken, after)
    fixes = [move for move in repair.flavor if move.instance == "hu1"]
    assert len(fixes) == 1
    assert flavor(fixes[0].new_master) in ("L", "R")


def test_edited_endpoint_gets_its_start_flavor_back(tmp_path, planned):
    engine, block = planned
    after = routed(tmp_path, block, {"func_SS": {"ed1_capture/D": (-1.0, 300.0)}})
    broken = engine.post_route_check(after, SPREAD)
    found = [item for item in broken if item.pin == "ed1_capture/D"]
    assert [(item.scene, item.check, item.edited) for item in found] == [("func_SS", "setup", True)]
    repair = engine.repair(broken, after)
    fixes = [move for move in repair.flavor if move.instance == "ed1"]
    assert [move.new_master for move in fixes] == ["INVx1_ASAP7_75t_SL"]


def test_reverted_cells_report_reroute_failed(tmp_path):
    block = base_block()
    block.port("rb_in", "input")
    block.cell("rb_launch", DFF, CLK="clk", D="rb_in", QN="rb_a")
    block.cell("rb1", "BUFx2_ASAP7_75t_R", A="rb_a", Y="rb_y")
    block.cell("rb_capture", DFF, CLK="clk", D="rb_y", QN="rb_q")
    engine, timings, _ = build(tmp_path, block, {"zq": (0.0, 300.0)})
    moves = engine.plan_round(timings)
    assert [(move.instance, move.kind) for move in moves] == [("rb1", "remove")]
    edits = engine.revert(moves, "reroute_failed")
    assert [edit.kind for edit in edits] == ["restore"]
    row = next(row for row in engine.records() if row.instance == "rb1")
    assert (row.final_master, row.action, row.reason) == ("BUFx2_ASAP7_75t_R", "none", "reroute_failed")


# A routing failure left after the last routing round makes the pass fall back to flavor moves
def fallback_block():
    block = base_block()
    for name, master, extra in (("fl1", "INVx1_ASAP7_75t_SL", {}), ("rb1", "BUFx2_ASAP7_75t_R", {}),
                                ("ds1", "NAND2x2_ASAP7_75t_R", {"B": "ds1_a"})):
        block.port(f"{name}_in", "input")
        block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_a")
        block.cell(name, master, A=f"{name}_a", Y=f"{name}_y", **extra)
        block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q")
    return block


def test_routing_failure_falls_back_to_flavor_moves(tmp_path, monkeypatch):
    import fakes
    from harness import checked_inputs, write_config
    from strathspey import check, handoff, worker

    block = fallback_block()
    config_path = write_config(tmp_path, [('null_spread = "spread/null.json"\n', "")])
    os.environ["UNIT_LIBERTY"] = str(LIBERTY)
    block.write_verilog(tmp_path / "design" / "block.v")
    fakes.FakeWorker.block = block
    fakes.FakeWorker.targets = {"zq": (0.0, 300.0)}
    fakes.FakeWorker.calls = []
    start_masters = {name: instance.master for name, instance in block.instances.items()}
    nets_of = {name: set(instance.pins.values()) for name, instance in block.instances.items()}
    route_round = fakes.failing_route_round(start_masters, nets_of)

    recover = importlib.import_module("strathspey.recover")
    for module in (worker, handoff, check, recover):
        for name, value in (("Worker", fakes.FakeWorker), ("route_round", route_round),
                            ("write_outputs", fakes.write_outputs), ("check_inputs", checked_inputs),
                            ("fresh_check", fakes.fresh_check)):
            if hasattr(module, name):
                monkeypatch.setattr(module, name, value)

    out = tmp_path / "out"
    recover.run_pass(str(config_path), str(out))

    assert route_round.rounds, "the pass never routed its geometric edits"
    rows = {row["instance"]: row for row in read_rows(out / "report.tsv")}
    for name in ("rb1", "ds1"):
        assert (rows[name]["final_master"], rows[name]["action"], rows[name]["reason"]) == \
               (start_masters[name], "none", "reroute_failed")
    assert "flavor_up" in rows["fl1"]["action"]

    lists = [path for path in out.rglob("*.tcl") if path.read_text().startswith("# strathspey change list")]
    assert len(lists) == 1
    text = lists[0].read_text()
    assert "eco_route" not in text
    assert "eco_remove_buffer" not in text
    assert "eco_swap_master fl1 INVx1_ASAP7_75t_" in text
    assert "ds1" not in text


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


# An edit that changes a net counts for every endpoint in its driver's fan-out cone
def sibling_block():
    block = base_block()
    block.port("sb_in", "input")
    block.cell("sb_launch", DFF, CLK="clk", D="sb_in", QN="sb_a")
    block.cell("drv", "INVx1_ASAP7_75t_R", A="sb_a", Y="shared")
    block.cell("xds", "NAND2x2_ASAP7_75t_R", A="shared", B="shared", Y="xds_y")
    block.cell("xds_capture", DFF, CLK="clk", D="xds_y", QN="xds_q")
    block.cell("sib", "INVx1_ASAP7_75t_R", A="shared", Y="sib_y")
    block.cell("sib_capture", DFF, CLK="clk", D="sib_y", QN="sib_q")
    block.port("far_in", "input")
    block.cell("far_launch", DFF, CLK="clk", D="far_in", QN="far_a")
    block.cell("far", "INVx1_ASAP7_75t_R", A="far_a", Y="far_y")
    block.cell("far_capture", DFF, CLK="clk", D="far_y", QN="far_q")
    return block


SIBLING_START = {"zq": (0.0, 300.0), "xds_capture/D": (100.0, 300.0), "sib_capture/D": (100.0, 300.0),
                 "far_capture/D": (100.0, 300.0)}


@pytest.fixture
def downsized(tmp_path):
    block = sibling_block()
    engine, timings, _ = build(tmp_path, block, SIBLING_START)
    moves = engine.plan_round(timings)
    assert [(move.instance, move.kind) for move in moves] == [("xds", "downsize")]
    block.instances["xds"].master = moves[0].new_master
    return engine, block, moves


def drop(tmp_path, block, name):
    # Both endpoints lose 100.5 ps at func_SS: 0.5 ps under the floor, inside the null-edit spread
    changes = {"func_SS": {"sib_capture/D": (-0.5, 300.0), "far_capture/D": (-0.5, 300.0)}}
    timings = {}
    for scene in SCENES:
        mode, corner = scene.split("_")
        path = tmp_path / f"{name}_{scene}.tsv"
        block.write_timing(path, {**SIBLING_START, **changes.get(scene, {})})
        timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
    return timings


def test_sibling_of_a_downsized_cell_counts_as_edited(tmp_path, downsized):
    engine, block, _ = downsized
    engine.mark_routed()
    broken = engine.post_route_check(drop(tmp_path, block, "routed"), SPREAD)
    pins = {(item.pin, item.edited) for item in broken}
    assert ("sib_capture/D", True) in pins
    # far_capture starts at 100 ps, so it may not go below zero whatever the spread, and it is unedited
    assert ("far_capture/D", False) in pins
    assert ("far_capture/D", True) not in pins


def test_trim_reverts_the_move_that_changed_a_drivers_net(tmp_path, downsized):
    engine, block, moves = downsized
    after = drop(tmp_path, block, "applied")
    broken = engine.find_broken(after)
    assert "sib_capture/D" in [item.pin for item in broken]
    reverts = engine.trim(broken, after)
    assert [move.instance for move in reverts] == ["xds"]
