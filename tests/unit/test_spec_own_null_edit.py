import copy
import json
from dataclasses import dataclass
from pathlib import Path

import pytest

from blocks import RAM, ram_liberty
from conftest import LIBERTY
from fakes3 import Databases, install
from harness import DFF, base_block, write_config
from strathspey.config import load_config
from strathspey.handoff import Marker
from test_pass_control import read_rows
from test_post_route_levels import CONFIG_CHANGES, KEEP_PS, RAM_LIBERTY, SCENES, TIMER_PS, checked_with_ram

BUFFER = "BUFx2_ASAP7_75t_R"
EDITED = "sb_capture/D"
START_PS = 40.0
LEVEL_PS = KEEP_PS + TIMER_PS
WORST = "zq"
START_WNS_PS = -10.0
DEFAULT_SPREAD_TIMER_PS = 0.01
NO_SPREAD_FILE = ('null_spread = "spread/null.json"\n', "")
ONE_ROUND = ("rounds = 2", "rounds = 1")


def pass_block(extra=()):
    """ram0 drives sb1 into sb_capture, so once sb1 is removed no flavor can win back what routing takes.

    extra names endpoints of their own: a capture flop fed straight from an input port.
    """
    block = base_block()
    block.port("ram_wd", "input")
    block.cell("ram0", RAM["name"], lef_class="BLOCK", clk="clk", wd_in="ram_wd", rd_out="sb_n0")
    block.cell("sb1", BUFFER, A="sb_n0", Y="sb_n1")
    block.cell("sb_capture", DFF, CLK="clk", D="sb_n1", QN="sb_q")
    for name in extra:
        block.port(f"{name}_in", "input")
        block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_q")
    return block


def start_targets(extra=None):
    return {WORST: (START_WNS_PS, 300.0), EDITED: (START_PS, 300.0), **(extra or {})}


def slack_without_buffer(folder):
    block = pass_block()
    databases = Databases(folder, folder / "start.odb", block, start_targets())
    edited = copy.deepcopy(block)
    edited.remove("sb1")
    databases.record(folder / "edited.odb", edited, False)
    setup, _ = databases.slack(folder / "edited.odb", "func_SS", EDITED)
    return setup


def null_moving(scene_changes):
    """A null edit that moves each scene's listed endpoints by the given setup change."""
    return {scene: {endpoint: (change, 0.0) for endpoint, change in changes.items()}
            for scene, changes in scene_changes.items()}


@dataclass
class Pass:
    out: Path
    databases: Databases
    rows: dict
    changes: str
    summary: dict
    log: list

    @property
    def from_start(self):
        return self.databases.outputs[-1][0] == self.databases.start_database

    @property
    def own_spread(self):
        assert "own_spread" in self.summary, "summary.json has no own_spread"
        return self.summary["own_spread"]

    def slack(self, scene, endpoint):
        return self.databases.slack(self.databases.outputs[-1][1], scene, endpoint)


def run_pass(tmp_path, monkeypatch, rounds, nulls=None, config_changes=(NO_SPREAD_FILE,), spread_file=None,
             extra=(), extra_targets=None, **options):
    """rounds: round -> scene -> endpoint -> setup change against the start."""
    config_path = write_config(tmp_path, CONFIG_CHANGES + tuple(config_changes))
    (tmp_path / RAM_LIBERTY).write_text(ram_liberty())
    if spread_file is not None:
        (tmp_path / "spread" / "null.json").write_text(json.dumps(spread_file))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))

    block = pass_block(extra)
    block.write_verilog(tmp_path / "design" / "block.v")
    routed = {number: null_moving(changes) for number, changes in rounds.items()}
    databases = Databases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block,
                          start_targets(extra_targets), rounds=routed, nulls=nulls, **options)
    module = install(monkeypatch, databases, checked_with_ram)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    assert databases.rounds and [edit.instance for edit in databases.rounds[0]] == ["sb1"]
    summary = json.loads((out / "summary.json").read_text())
    log = (out / "pass.log").read_text().splitlines()
    return Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text(), summary, log)


def edited_at(tmp_path, value, with_buffer=False):
    """Setup change at func_SS that puts sb_capture at value after routing."""
    before = START_PS if with_buffer else slack_without_buffer(tmp_path / "probe")
    return {"func_SS": {EDITED: value - before}}


def worst_moved_by(change):
    return [null_moving({"func_SS": {WORST: -change}})]


def assert_kept(result):
    assert not result.from_start
    assert (result.rows["sb1"]["action"], result.rows["sb1"]["reason"]) == ("remove", "-")
    assert "eco_remove_buffer sb1" in result.changes


def assert_sb1_back(result):
    assert result.rows["sb1"]["final_master"] == BUFFER
    assert result.rows["sb1"]["action"] == "none"
    assert "eco_remove_buffer sb1" not in result.changes.split("eco_route 1", 1)[1]


def assert_figures(entry, scene, wns, tns, allow_wns, allow_tns):
    figures = entry["scenes"][scene]
    assert figures["wns_ps"] == pytest.approx(wns, abs=1e-3), scene
    assert figures["tns_ps"] == pytest.approx(tns, abs=1e-3), scene
    assert figures["allow_wns_ps"] == pytest.approx(allow_wns, abs=1e-3), scene
    assert figures["allow_tns_ps"] == pytest.approx(allow_tns, abs=1e-3), scene


def assert_unmoved_scenes(entry, moved=("func_SS",)):
    assert set(entry["scenes"]) == set(SCENES)
    for scene in SCENES:
        if scene not in moved:
            assert_figures(entry, scene, 0.0, 0.0, 0.0, 0.0)


# A round that passes the strict check
def test_round_that_passes_the_strict_check_makes_no_null_edit(tmp_path, monkeypatch):
    # sb_capture lands 0.5 ps above its level, and the scene figures stay those of the start
    result = run_pass(tmp_path, monkeypatch, {1: edited_at(tmp_path, LEVEL_PS + 0.5)},
                      nulls=worst_moved_by(1.0))
    assert_kept(result)
    assert len(result.databases.rounds) == 1
    assert result.databases.null_edits == []
    assert result.own_spread == []
    assert not (result.out / "work" / "null1").exists()


# Own spread wide enough for the shortfall
def test_shortfall_within_the_own_allowance_is_kept(tmp_path, monkeypatch):
    # 0.3 ps under floor plus timer at func_SS, and the null edit moves func_SS WNS by 1.0 ps
    result = run_pass(tmp_path, monkeypatch, {1: edited_at(tmp_path, LEVEL_PS - 0.3)},
                      nulls=worst_moved_by(1.0))
    assert_kept(result)
    assert len(result.databases.rounds) == 1
    setup, _ = result.slack("func_SS", EDITED)
    assert setup == pytest.approx(LEVEL_PS - 0.3, abs=0.05)

    [null] = result.databases.null_edits
    assert null.database == result.databases.start_database
    assert null.nets == result.databases.nets_by_round[1]
    assert null.out_dir.resolve() == (result.out / "work" / "null1").resolve()
    assert null.threads == 2
    null_database = str((null.out_dir / "null.odb").resolve())
    assert {scene for scene, database in result.databases.reloads
            if str(Path(database).resolve()) == null_database} == set(SCENES)

    [entry] = result.own_spread
    assert entry["round"] == 1
    assert entry["clean"] is True
    assert isinstance(entry["seconds"], float) and entry["seconds"] >= 0.0
    assert_figures(entry, "func_SS", 1.0, 1.0, 1.0 - DEFAULT_SPREAD_TIMER_PS, 1.0 - DEFAULT_SPREAD_TIMER_PS)
    assert_unmoved_scenes(entry)


# Own spread too narrow for the shortfall
def test_shortfall_beyond_the_own_allowance_is_reverted(tmp_path, monkeypatch):
    # The null edit moves func_SS WNS by 0.2 ps, so 0.1 ps of allowance against 0.3 ps of shortfall
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 0.3), 2: edited_at(tmp_path, START_PS - 0.5, with_buffer=True)}
    result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(0.2))
    assert [[edit.instance for edit in edits] for edits in result.databases.rounds] == [["sb1"], ["sb1"]]
    assert not result.from_start
    assert_sb1_back(result)
    assert "eco_route 2" in result.changes

    [entry] = result.own_spread
    assert entry["round"] == 1
    assert_figures(entry, "func_SS", 0.2, 0.2, 0.2 - DEFAULT_SPREAD_TIMER_PS, 0.2 - DEFAULT_SPREAD_TIMER_PS)
    assert len(result.databases.null_edits) == 1


def test_allowance_is_not_carried_to_the_next_round(tmp_path, monkeypatch):
    # Round 1 leaves sb_capture 2.0 ps short against 1.59 ps of allowance, so sb1 comes back for round 2.
    # Round 2 leaves p1, unedited with no cell on its path, at 2.7 ps against its floor of 3 ps: within
    # round 1's allowance, but round 2's own null edit moves nothing, so the pass falls back.
    endpoint = "p1_capture/D"
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 2.0),
              2: {"func_SS": {**edited_at(tmp_path, START_PS - 0.5, with_buffer=True)["func_SS"],
                              endpoint: 2.7 - 10.0}}}
    nulls = worst_moved_by(1.6) + [{}]
    result = run_pass(tmp_path, monkeypatch, rounds, nulls=nulls, extra=("p1",),
                      extra_targets={endpoint: (10.0, 300.0)}, extra_nets={1: ["zin"], 2: ["ram_wd"]})
    assert [[edit.instance for edit in edits] for edits in result.databases.rounds] == [["sb1"], ["sb1"]]
    assert result.from_start
    assert result.rows["sb1"]["reason"] == "reroute_failed"

    first, second = result.databases.null_edits
    nets = result.databases.nets_by_round
    assert first.nets == nets[1]
    assert second.nets == sorted(set(nets[1]) | set(nets[2]))
    assert {"zin", "ram_wd"} <= set(second.nets)
    assert second.database == result.databases.start_database
    assert second.out_dir.resolve() == (result.out / "work" / "null2").resolve()

    assert [entry["round"] for entry in result.own_spread] == [1, 2]
    assert_figures(result.own_spread[0], "func_SS", 1.6, 1.6, 1.6 - DEFAULT_SPREAD_TIMER_PS, 1.6 - DEFAULT_SPREAD_TIMER_PS)
    assert_figures(result.own_spread[1], "func_SS", 0.0, 0.0, 0.0, 0.0)


# Upper bound from margins.null_spread
@pytest.mark.parametrize("bound, kept", [(None, True), (0.5, False)], ids=["unbounded", "bounded"])
def test_null_spread_file_bounds_the_wns_allowance(tmp_path, monkeypatch, bound, kept):
    # 0.7 ps short: within 0.99 ps of own allowance, beyond the 0.5 ps bound
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 0.7), 2: edited_at(tmp_path, START_PS - 0.5, with_buffer=True)}
    if bound is None:
        result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(1.0))
    else:
        spread_file = {scene: {"wns_ps": bound, "tns_ps": 10.0} for scene in SCENES}
        result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(1.0), config_changes=(),
                          spread_file=spread_file)
    if kept:
        assert_kept(result)
        assert len(result.databases.rounds) == 1
    else:
        assert len(result.databases.rounds) == 2
        assert_sb1_back(result)
    entry = result.own_spread[0]
    assert entry["scenes"]["func_SS"]["wns_ps"] == pytest.approx(1.0, abs=1e-3)
    assert entry["scenes"]["func_SS"]["allow_wns_ps"] == pytest.approx(1.0 - DEFAULT_SPREAD_TIMER_PS if bound is None else bound, abs=1e-3)


def test_null_spread_file_bounds_the_tns_allowance(tmp_path, monkeypatch):
    spread_file = {scene: {"wns_ps": 10.0, "tns_ps": 0.4} for scene in SCENES}
    result = run_pass(tmp_path, monkeypatch, {1: edited_at(tmp_path, LEVEL_PS - 0.3)}, nulls=worst_moved_by(1.0),
                      config_changes=(), spread_file=spread_file)
    assert_kept(result)
    entry = result.own_spread[0]
    assert_figures(entry, "func_SS", 1.0, 1.0, 1.0 - DEFAULT_SPREAD_TIMER_PS, 0.4)


# Scene TNS
NEGATIVE = ("n1", "n2", "n3")
NEGATIVE_PS = -5.0


@pytest.mark.parametrize("loss, tns_change, kept", [
    # Each endpoint within the 0.1 ps slack tolerance, 0.24 ps of TNS against 0.19 ps and 0.39 ps of allowance
    (0.08, 0.2, False),
    (0.08, 0.4, True),
    # Each endpoint within the WNS allowance of 0.99 ps, 1.5 ps of TNS against 0.29 ps
    (0.5, 0.3, False),
], ids=["tolerance_beyond_tns", "tolerance_within_tns", "wns_allowance_beyond_tns"])
def test_scene_tns_is_held_to_its_own_allowance(tmp_path, monkeypatch, loss, tns_change, kept):
    # The null edit moves func_SS WNS by 1.0 ps and its TNS by tns_change, as zq loses 1.0 ps and n1 gains
    # the difference; routing takes loss from each of n1 to n3, which start at -5 ps
    extra_targets = {f"{name}_capture/D": (NEGATIVE_PS, 300.0) for name in NEGATIVE}
    routed = {"func_SS": {f"{name}_capture/D": -loss for name in NEGATIVE}}
    nulls = [null_moving({"func_SS": {WORST: -1.0, "n1_capture/D": 1.0 - tns_change}})]
    result = run_pass(tmp_path, monkeypatch, {1: routed}, nulls=nulls, config_changes=(NO_SPREAD_FILE, ONE_ROUND),
                      extra=NEGATIVE, extra_targets=extra_targets)
    assert result.from_start != kept
    if kept:
        assert_kept(result)
        final = result.summary["scenes_final"]["func_SS"]["setup_tns"]
        start = result.summary["scenes_start"]["func_SS"]["setup_tns"]
        assert final == pytest.approx(start - len(NEGATIVE) * loss, abs=0.01)

    # Endpoints that start below zero and lose more than the tolerance may fail before a null edit is made
    entries = result.own_spread
    if loss < 0.1:
        assert len(entries) == 1
    for entry in entries:
        assert_figures(entry, "func_SS", 1.0, tns_change, 1.0 - DEFAULT_SPREAD_TIMER_PS, tns_change - DEFAULT_SPREAD_TIMER_PS)


# Endpoints at or above zero at the start
@pytest.mark.parametrize("start, value, kept", [
    (0.5, -0.3, False),
    (0.0, -0.3, False),
    (0.5, 0.2, True),
], ids=["above_zero_to_below", "at_zero_to_below", "above_zero_stays_above"])
def test_endpoint_at_or_above_zero_never_goes_below_zero(tmp_path, monkeypatch, start, value, kept):
    # p1 is unedited with its floor at its start slack, and the null edit gives 1.99 ps of allowance
    endpoint = "p1_capture/D"
    result = run_pass(tmp_path, monkeypatch, {1: {"func_SS": {endpoint: value - start}}}, nulls=worst_moved_by(2.0),
                      config_changes=(NO_SPREAD_FILE, ONE_ROUND), extra=("p1",),
                      extra_targets={endpoint: (start, 300.0)})
    assert result.from_start != kept
    if kept:
        assert_kept(result)
        setup, _ = result.slack("func_SS", endpoint)
        assert setup == pytest.approx(value, abs=0.05)
    if kept:
        [entry] = result.own_spread
        assert entry["scenes"]["func_SS"]["allow_wns_ps"] == pytest.approx(2.0 - DEFAULT_SPREAD_TIMER_PS, abs=1e-3)
    else:
        # a shortfall that takes an endpoint below zero is one that no spread excuses, so no null edit is made
        assert result.own_spread == []


# Failures that need a geometric revert come first
def marker_on_sb1():
    return {1: [Marker("Short", "M2", (0.0, 0.0, 0.1, 0.1), ("sb_n0",), ("sb1",), ("fake",))]}


@pytest.mark.parametrize("failure", ["capacitance", "marker"])
def test_round_that_needs_a_geometric_revert_makes_no_null_edit(tmp_path, monkeypatch, failure):
    # Besides 0.3 ps of setup shortfall at sb_capture, round 1 puts ram0/rd_out at 45 fF against its
    # 40 fF limit or leaves a router marker on sb1's net; round 2 with sb1 back is clean
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 0.3), 2: edited_at(tmp_path, START_PS - 0.5, with_buffer=True)}
    if failure == "capacitance":
        options = {"round_loads": {1: {"func_SS": {"ram0/rd_out": 45.0}}}}
    else:
        options = {"round_markers": marker_on_sb1()}
    result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(1.0), **options)
    assert [[edit.instance for edit in edits] for edits in result.databases.rounds] == [["sb1"], ["sb1"]]
    assert result.databases.null_edits == []
    assert not result.from_start
    assert_sb1_back(result)
    assert result.own_spread == []


# A null edit that is not clean
def test_null_edit_with_a_marker_gives_no_allowance(tmp_path, monkeypatch):
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 0.3), 2: edited_at(tmp_path, START_PS - 0.5, with_buffer=True)}
    result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(1.0), null_markers=(0,))
    assert len(result.databases.null_edits) == 1
    assert not result.databases.null_edits[0].result.clean
    assert [[edit.instance for edit in edits] for edits in result.databases.rounds] == [["sb1"], ["sb1"]]
    assert_sb1_back(result)

    [entry] = result.own_spread
    assert entry["round"] == 1
    assert entry["clean"] is False
    for scene in SCENES:
        figures = entry["scenes"][scene]
        assert (figures["allow_wns_ps"], figures["allow_tns_ps"]) == (0.0, 0.0), scene
    lines = [line.lower() for line in result.log if "null" in line.lower()]
    assert any(word in line for line in lines for word in ("not clean", "marker", "dirty", "zero")), result.log


# margins.spread_timer
def test_spread_timer_defaults_to_a_hundredth_of_a_ps(tmp_path, monkeypatch):
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    config = load_config(str(write_config(tmp_path)))
    assert config.margins.spread_timer == pytest.approx(DEFAULT_SPREAD_TIMER_PS)


def test_spread_timer_is_read_from_the_configuration(tmp_path, monkeypatch):
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    config = load_config(str(write_config(tmp_path, (("hold = 5.0", "hold = 5.0\nspread_timer = 0.35"),))))
    assert config.margins.spread_timer == pytest.approx(0.35)


@pytest.mark.parametrize("spread_timer, kept", [(0.2, True), (0.6, False)])
def test_pass_takes_the_configured_spread_timer_off_the_own_spread(tmp_path, monkeypatch, spread_timer, kept):
    # 0.65 ps under floor plus timer, and the null edit moves func_SS WNS by 1.0 ps
    rounds = {1: edited_at(tmp_path, LEVEL_PS - 0.65), 2: edited_at(tmp_path, START_PS - 0.5, with_buffer=True)}
    changes = (NO_SPREAD_FILE, ("hold = 5.0", f"hold = 5.0\nspread_timer = {spread_timer}"))
    result = run_pass(tmp_path, monkeypatch, rounds, nulls=worst_moved_by(1.0), config_changes=changes)
    if kept:
        assert_kept(result)
        assert len(result.databases.rounds) == 1
    else:
        assert len(result.databases.rounds) == 2
        assert_sb1_back(result)
    entry = result.own_spread[0]
    assert_figures(entry, "func_SS", 1.0, 1.0, 1.0 - spread_timer, 1.0 - spread_timer)
