import copy
import json

import pytest

from blocks import RAM, ram_liberty
from conftest import LIBERTY
from fakes2 import Databases
from fakes3 import Databases as NullEditDatabases
from fakes3 import install
from harness import DFF, base_block, write_config
from test_pass_control import Pass, read_rows
from test_post_route_levels import (CONFIG_CHANGES, HOLD_PS, KEEP_PS, PLAIN, RAM_LIBERTY, SCENES, SLACK_TOLERANCE,
                                    TIMER_PS, checked_with_ram, found, moved_to, routed, slack_at)

SPREAD_PS = 1.5
SPREAD = {scene: SPREAD_PS for scene in SCENES}

# sd_capture starts at 3.5 ps, under its floor plus the timer margin, and is edited through sd_x1
HELD_AT_START = "sd_capture/D"
START_PS = 3.5
LEVEL_PS = KEEP_PS + TIMER_PS
UNEDITED = "ru_capture/D"
UNEDITED_FLOOR_PS = -8.0
ROUTE_PS = 10.0


def item_at(broken, endpoint, scene):
    return next(item for item in broken if item.pin == endpoint and item.scene == scene)


def moved_at_scenes(engine, scenes, endpoint, values, spread):
    """Post-route check with the endpoint's setup slack moved to values[scene] at each scene given."""
    now = scenes.timings()
    changes = {scene: {endpoint: (value - slack_at(now, scene, endpoint, "setup"), 0.0)}
               for scene, value in values.items()}
    timings = scenes.timings(changes)
    for scene, value in values.items():
        assert slack_at(timings, scene, endpoint, "setup") == pytest.approx(value, abs=1e-3)
    return engine.post_route_check(timings, spread)


# Edited endpoint held to its start slack
def test_start_level_loss_within_spread_is_kept_only_with_a_spread(routed):
    engine, scenes = routed
    value = START_PS - 1.0
    assert START_PS < LEVEL_PS
    assert found(moved_to(engine, scenes, "func_SS", HELD_AT_START, "setup", value), HELD_AT_START) == []

    broken = moved_to(engine, scenes, "func_SS", HELD_AT_START, "setup", value, spread=None)
    assert found(broken, HELD_AT_START) == [("func_SS", "setup", True)]
    assert item_at(broken, HELD_AT_START, "func_SS").required == pytest.approx(START_PS, abs=SLACK_TOLERANCE + 0.01)


def test_start_level_loss_beyond_spread_is_broken(routed):
    engine, scenes = routed
    value = START_PS - SPREAD_PS - 0.5
    broken = moved_to(engine, scenes, "func_SS", HELD_AT_START, "setup", value)
    assert found(broken, HELD_AT_START) == [("func_SS", "setup", True)]
    item = item_at(broken, HELD_AT_START, "func_SS")
    assert item.value == pytest.approx(value, abs=1e-3)
    assert item.required == pytest.approx(START_PS - SPREAD_PS, abs=SLACK_TOLERANCE + 0.01)


# Edited endpoint held to its floor plus the timer margin
@pytest.mark.parametrize("spread, broken_here", [(SPREAD, False), (None, True)], ids=["with_spread", "without"])
def test_timer_level_loss_within_spread(routed, spread, broken_here):
    # fl_capture starts at 30 ps, so its level is floor plus timer margin, and fl1 took a flavor step
    engine, scenes = routed
    broken = moved_to(engine, scenes, "func_SS", PLAIN, "setup", LEVEL_PS - 1.0, spread=spread)
    assert found(broken, PLAIN) == ([("func_SS", "setup", True)] if broken_here else [])
    if broken_here:
        assert item_at(broken, PLAIN, "func_SS").required == pytest.approx(LEVEL_PS, abs=SLACK_TOLERANCE + 0.01)


# Allowance by scene
@pytest.mark.parametrize("tight, loose", [("func_SS", "test_SS"), ("test_SS", "func_SS")])
def test_each_scene_uses_its_own_spread(routed, tight, loose):
    # 1.2 ps under the level at both slow scenes: beyond 0.5 ps of spread, within 2 ps
    engine, scenes = routed
    spread = {**SPREAD, tight: 0.5, loose: 2.0}
    value = LEVEL_PS - 1.2
    broken = moved_at_scenes(engine, scenes, PLAIN, {tight: value, loose: value}, spread)
    assert found(broken, PLAIN) == [(tight, "setup", True)]
    assert item_at(broken, PLAIN, tight).required == pytest.approx(LEVEL_PS - 0.5, abs=SLACK_TOLERANCE + 0.01)


# Hold on an edited endpoint
def test_edited_hold_gets_no_spread(routed):
    # A spread wider than the loss must not reach hold, which keeps floor plus timer margin
    engine, scenes = routed
    value = HOLD_PS
    wide = {scene: 10.0 for scene in SCENES}
    broken = moved_to(engine, scenes, "func_FF", PLAIN, "hold", value, spread=wide)
    assert found(broken, PLAIN) == [("func_FF", "hold", True)]
    assert item_at(broken, PLAIN, "func_FF").required == pytest.approx(HOLD_PS + TIMER_PS,
                                                                       abs=SLACK_TOLERANCE + 0.01)


# Unedited endpoints keep their floor: ru_capture starts below zero, so no spread excuses it, and the route
# margin no longer stands in for a spread
@pytest.mark.parametrize("spread, broken_here", [(SPREAD, True), (None, True)], ids=["with_spread", "without"])
def test_unedited_setup_rule_is_unchanged(routed, spread, broken_here):
    engine, scenes = routed
    value = UNEDITED_FLOOR_PS - 4.0
    assert UNEDITED_FLOOR_PS - ROUTE_PS < value < UNEDITED_FLOOR_PS - SPREAD_PS
    broken = moved_to(engine, scenes, "func_SS", UNEDITED, "setup", value, spread=spread)
    assert found(broken, UNEDITED) == ([("func_SS", "setup", False)] if broken_here else [])
    if broken_here:
        assert item_at(broken, UNEDITED, "func_SS").required == pytest.approx(UNEDITED_FLOOR_PS,
                                                                              abs=SLACK_TOLERANCE + 0.01)


# Whole pass on the stand-ins

BUFFER = "BUFx2_ASAP7_75t_R"
SRAM_BUFFERED = "sb_capture/D"
PASS_START = {"zq": (-10.0, 300.0), SRAM_BUFFERED: (40.0, 300.0)}


def pass_block():
    """ram0 drives sb1, a buffer with room to go, into sb_capture.

    Once sb1 is gone the path holds only the SRAM, so no flavor can win back what routing takes.
    """
    block = base_block()
    block.port("ram_wd", "input")
    block.cell("ram0", RAM["name"], lef_class="BLOCK", clk="clk", wd_in="ram_wd", rd_out="sb_n0")
    block.cell("sb1", BUFFER, A="sb_n0", Y="sb_n1")
    block.cell("sb_capture", DFF, CLK="clk", D="sb_n1", QN="sb_q")
    return block


def slack_without_buffer(folder):
    block = pass_block()
    databases = Databases(folder, folder / "start.odb", block, PASS_START)
    edited = copy.deepcopy(block)
    edited.remove("sb1")
    databases.record(folder / "edited.odb", edited, False)
    setup, _ = databases.slack(folder / "edited.odb", "func_SS", SRAM_BUFFERED)
    return setup


def run_pass(tmp_path, monkeypatch, with_spread):
    # sb_capture lands 1 ps under floor plus timer margin at func_SS after routing. The pass's own null
    # edit moves func_SS WNS by the file's spread and the timer allowance with it, or moves nothing.
    drop = LEVEL_PS - 1.0 - slack_without_buffer(tmp_path / "probe")
    own = {"func_SS": {"zq": (-(SPREAD_PS + 0.1), 0.0)}} if with_spread else {}
    changes = CONFIG_CHANGES if with_spread else CONFIG_CHANGES + (('null_spread = "spread/null.json"\n', ""),)
    config_path = write_config(tmp_path, changes)
    (tmp_path / RAM_LIBERTY).write_text(ram_liberty())
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))

    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = NullEditDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, PASS_START,
                                  routed={"func_SS": {SRAM_BUFFERED: (drop, 0.0)}}, nulls=[own])
    module = install(monkeypatch, databases, checked_with_ram)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    assert databases.rounds and [edit.instance for edit in databases.rounds[0]] == ["sb1"]
    return Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text())


def test_pass_keeps_an_edited_endpoint_within_its_spread(tmp_path, monkeypatch):
    result = run_pass(tmp_path, monkeypatch, with_spread=True)
    assert len(result.databases.rounds) == 1
    assert not result.from_start
    assert (result.rows["sb1"]["action"], result.rows["sb1"]["reason"]) == ("remove", "-")
    assert "eco_remove_buffer sb1" in result.changes
    setup, _ = result.slack("func_SS", SRAM_BUFFERED)
    assert setup == pytest.approx(LEVEL_PS - 1.0, abs=0.05)


def test_pass_without_a_measured_spread_reroutes_and_falls_back(tmp_path, monkeypatch):
    # The revert of sb1 takes a second routing round, and the loss it leaves makes the pass fall back
    result = run_pass(tmp_path, monkeypatch, with_spread=False)
    assert [[edit.instance for edit in edits] for edits in result.databases.rounds] == [["sb1"], ["sb1"]]
    assert result.from_start
    row = result.rows["sb1"]
    assert (row["final_master"], row["action"], row["reason"]) == (BUFFER, "none", "reroute_failed")
    assert "eco_remove_buffer" not in result.changes
