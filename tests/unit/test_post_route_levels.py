import json
import os

import pytest

from blocks import RAM, cells, ram_liberty, split
from conftest import LIBERTY
from fakes2 import Databases, install
from harness import DFF, base_block, libraries_and_families, write_config
from strathspey import check
from strathspey.config import load_config
from strathspey.design import Design, SceneTiming
from strathspey.engine import Engine, Settings

SCENES = ("func_SS", "func_TT", "func_FF", "test_SS", "test_TT", "test_FF")
INV_SL = "INVx1_ASAP7_75t_SL"
INV_L = "INVx1_ASAP7_75t_L"
INV_R = "INVx1_ASAP7_75t_R"
NAND_R = "NAND2x2_ASAP7_75t_R"
FLAVOR_STEP_PS = 5.6

KEEP_PS = 3.0
TIMER_PS = 1.0
MACRO_PS = 10.0
HOLD_PS = 5.0
SPREAD_PS = 1.5
SLACK_TOLERANCE = 0.1
SPREAD = {scene: SPREAD_PS for scene in SCENES}

# Every corner reads the same SRAM view, so the SRAM is a single-view master
RAM_LIBERTY = "macro/ram.lib"
CONFIG_CHANGES = (
    ("setup_keep = 0.0", f"setup_keep = {KEEP_PS}"),
    ('macro_liberty = ["macro/ram_SS.lib"]', f'macro_liberty = ["{RAM_LIBERTY}"]'),
    ('macro_liberty = ["macro/ram_TT.lib"]', f'macro_liberty = ["{RAM_LIBERTY}"]'),
    ("macro_liberty = []", f'macro_liberty = ["{RAM_LIBERTY}"]'),
)

RAM_FED = "rf_capture/D"
RAM_INPUT = "ram0/wd_in"
PLAIN = "fl_capture/D"


def leakage_nw(master):
    if master == RAM["name"]:
        return RAM["leakage"]
    family, drive, flavor_name = split(master)
    if family == "DFFHQN":
        return cells.DFF["leakage"][flavor_name]
    return cells.FAMILIES[family]["drives"][drive]["leakage"][flavor_name]


def stage(block, name, master, source=None, target=None, **pins):
    """One cell between a launch flop (or the given net) and a capture flop (or the given net)."""
    if source is None:
        block.port(f"{name}_in", "input")
        block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_n0")
        source = f"{name}_n0"
    block.cell(f"{name}1", master, A=source, Y=target or f"{name}_n1", **pins)
    if target is None:
        block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_n1", QN=f"{name}_q")


def config_with_ram(folder):
    path = write_config(folder, CONFIG_CHANGES)
    (folder / RAM_LIBERTY).write_text(ram_liberty())
    return path


def checked_with_ram(config, *args, **options):
    """What step 1 finds for the unit-test configuration with the SRAM view at every corner."""
    libraries = check.read_libraries(config, jobs=1)
    _, families = libraries_and_families(config)
    single_view = check.single_view_masters(config, libraries)
    return check.CheckResult(lines=["unit-test inputs"], single_view=single_view, libraries=libraries,
                             families=families)


# Engine on a block with SRAMs

def ram_block():
    """ram0 feeds rf1 and takes wr1 on its write data, fl1 is the same step between flops.

    ru1 is fed from ram1 and hu1 sits between flops, and neither has a move. sd1 shares its
    driver's net with sd_x1, whose downsize makes sd1's endpoint count as edited.
    """
    block = base_block()
    block.cell("ram0", RAM["name"], lef_class="BLOCK", clk="clk", wd_in="wr_n1", rd_out="rf_n0")
    stage(block, "rf", INV_SL, source="rf_n0")
    stage(block, "wr", INV_SL, target="wr_n1")
    stage(block, "fl", INV_SL)

    block.port("ram1_wd", "input")
    block.cell("ram1", RAM["name"], lef_class="BLOCK", clk="clk", wd_in="ram1_wd", rd_out="ru_n0")
    stage(block, "ru", INV_L, source="ru_n0")
    stage(block, "hu", INV_R)

    block.port("sd_in", "input")
    block.cell("sd_launch", DFF, CLK="clk", D="sd_in", QN="sd_n0")
    block.cell("sd_driver", INV_R, A="sd_n0", Y="sd_shared")
    stage(block, "sd", INV_R, source="sd_shared")
    stage(block, "sd_x", NAND_R, source="sd_shared", B="sd_shared")
    return block


# WNS0 is -10 ps, so a setup floor is min(s0, 3 ps) and a hold floor min(h0, 5 ps). The SRAM endpoints
# start above their floors plus every margin, and sd_capture at 3.5 ps, under its floor plus the timer margin.
START = {"zq": (-10.0, 300.0), RAM_FED: (30.0, 20.0), RAM_INPUT: (30.0, 20.0), PLAIN: (30.0, 20.0),
         "ru_capture/D": (-8.0, 300.0), "hu_capture/D": (500.0, 3.0), "sd_capture/D": (3.5, 300.0),
         "sd_x_capture/D": (100.0, 300.0)}
PLANNED = [("fl1", "flavor_up"), ("rf1", "flavor_up"), ("sd_x1", "downsize"), ("wr1", "flavor_up")]


class Scenes:
    """Timing of every scene of a block against the start's required times, moved by routing."""

    def __init__(self, folder, block, targets):
        self.folder = folder
        self.block = block
        self.required = {}
        self.count = 0
        for scene in SCENES:
            self.required[scene] = block.write_timing(folder / f"start_{scene}.tsv", targets)["required"]

    def timings(self, changes=None):
        """changes: scene -> endpoint -> (setup change, hold change) in ps."""
        self.count += 1
        timings = {}
        for scene in SCENES:
            required = dict(self.required[scene])
            for endpoint, (setup, hold) in (changes or {}).get(scene, {}).items():
                late, early = required[endpoint]
                required[endpoint] = (late + setup, early - hold)
            path = self.folder / f"timing{self.count}_{scene}.tsv"
            self.block.write_timing(path, {}, required=required)
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings


def build(tmp_path, block, targets):
    os.environ["UNIT_LIBERTY"] = str(LIBERTY)
    config = load_config(str(config_with_ram(tmp_path)))
    checked = checked_with_ram(config)
    assert checked.single_view == {RAM["name"]}

    graphs = []
    for mode in config.modes:
        graph = tmp_path / f"graph_{mode.name}.tsv"
        block.write_graph(graph)
        graphs.append(str(graph))
    engine = Engine(Design.from_graph_files(graphs), checked.libraries, checked.families,
                    Settings.from_config(config), single_view=checked.single_view)
    scenes = Scenes(tmp_path, block, targets)
    timings = scenes.timings()
    engine.snapshot(timings)
    return engine, scenes, timings


@pytest.fixture
def routed(tmp_path):
    """The block after one decision round, ready to be timed as routed."""
    block = ram_block()
    engine, scenes, timings = build(tmp_path, block, START)
    moves = engine.plan_round(timings)
    assert sorted((move.instance, move.kind) for move in moves) == PLANNED
    engine.mark_routed()
    for move in moves:
        block.instances[move.instance].master = move.new_master
    return engine, scenes


def slack_at(timings, scene, endpoint, check_name):
    setup, hold, _ = timings[scene].endpoints[endpoint]
    return setup if check_name == "setup" else hold


def moved_to(engine, scenes, scene, endpoint, check_name, value, spread=SPREAD):
    """Post-route check with the endpoint moved to the given slack by routing."""
    now = slack_at(scenes.timings(), scene, endpoint, check_name)
    change = (value - now, 0.0) if check_name == "setup" else (0.0, value - now)
    timings = scenes.timings({scene: {endpoint: change}})
    assert slack_at(timings, scene, endpoint, check_name) == pytest.approx(value, abs=1e-3)
    return engine.post_route_check(timings, spread)


def found(broken, endpoint):
    return [(item.scene, item.check, item.edited) for item in broken if item.pin == endpoint]


# Edited endpoints on an SRAM after routing
FLOORS = {"setup": KEEP_PS, "hold": HOLD_PS}
SRAM_ENDPOINTS = pytest.mark.parametrize("endpoint", [RAM_FED, RAM_INPUT], ids=["fed_from_sram", "sram_input"])
CHECKS = pytest.mark.parametrize("check_name, scene", [("setup", "func_SS"), ("hold", "func_FF")],
                                 ids=["setup", "hold"])


@SRAM_ENDPOINTS
@CHECKS
def test_edited_sram_endpoint_under_the_macro_margin_is_kept(routed, endpoint, check_name, scene):
    # 5 ps above floor plus timer margin, and 5 ps under the level the decision rounds used
    engine, scenes = routed
    value = FLOORS[check_name] + TIMER_PS + 5.0
    assert value < FLOORS[check_name] + TIMER_PS + MACRO_PS
    assert found(moved_to(engine, scenes, scene, endpoint, check_name, value), endpoint) == []


@SRAM_ENDPOINTS
@CHECKS
def test_edited_sram_endpoint_under_floor_plus_timer_is_broken(routed, endpoint, check_name, scene):
    # Above the floor itself, but 0.5 ps short of the floor plus the timer margin, with no measured spread
    engine, scenes = routed
    value = FLOORS[check_name] + 0.5
    broken = moved_to(engine, scenes, scene, endpoint, check_name, value, spread=None)
    assert found(broken, endpoint) == [(scene, check_name, True)]
    item = next(item for item in broken if item.pin == endpoint)
    assert item.value == pytest.approx(value, abs=1e-3)
    assert item.required == pytest.approx(FLOORS[check_name] + TIMER_PS, abs=SLACK_TOLERANCE + 0.01)


@pytest.mark.parametrize("value, broken_here", [(3.45, False), (3.2, True)], ids=["kept", "broken"])
def test_edited_endpoint_below_floor_plus_timer_at_start_keeps_its_start_slack(routed, value, broken_here):
    # sd_capture started at 3.5 ps, under its floor of 3 ps plus the timer margin, and counts as edited
    # through the downsize on its driver's net; no measured spread
    engine, scenes = routed
    broken = moved_to(engine, scenes, "func_SS", "sd_capture/D", "setup", value, spread=None)
    assert found(broken, "sd_capture/D") == ([("func_SS", "setup", True)] if broken_here else [])
    if broken_here:
        item = next(item for item in broken if item.pin == "sd_capture/D")
        assert item.required == pytest.approx(3.5, abs=SLACK_TOLERANCE + 0.01)


# Unedited endpoints after routing
@pytest.mark.parametrize("spread, value, broken_here", [
    # The floor is the start slack of -8 ps, below zero, so no spread excuses a loss
    (SPREAD, -9.2, True),
    (SPREAD, -9.9, True),
    # Without an allowance the check is strict, and the route margin no longer stands in
    (None, -15.0, True),
    (None, -18.6, True),
], ids=["within_spread", "beyond_spread", "within_route_margin", "beyond_route_margin"])
def test_unedited_setup_is_held_to_floor_less_spread(routed, spread, value, broken_here):
    # ru_capture is fed from ram1, which takes neither the macro nor the timer margin here
    engine, scenes = routed
    broken = moved_to(engine, scenes, "func_SS", "ru_capture/D", "setup", value, spread=spread)
    assert found(broken, "ru_capture/D") == ([("func_SS", "setup", False)] if broken_here else [])


@pytest.mark.parametrize("value, broken_here", [(0.4, False), (-0.4, True)], ids=["above_zero", "below_zero"])
def test_unedited_hold_is_held_to_zero(routed, value, broken_here):
    # hu_capture started at 3 ps of hold, its floor
    engine, scenes = routed
    broken = moved_to(engine, scenes, "func_FF", "hu_capture/D", "hold", value)
    assert found(broken, "hu_capture/D") == ([("func_FF", "hold", False)] if broken_here else [])


# Moves near an SRAM in the decision rounds and the final flavor round
def decided(tmp_path, slack, final_round):
    block = ram_block()
    targets = {**START, RAM_FED: (slack, 300.0), RAM_INPUT: (slack, 300.0), PLAIN: (slack, 300.0)}
    engine, _, timings = build(tmp_path, block, targets)
    if final_round:
        engine.mark_routed()
        moves = engine.plan_round(timings, kinds=("flavor_up",), route=False)
    else:
        moves = engine.plan_round(timings)
    rows = {row.instance: row for row in engine.records()}
    return {move.instance for move in moves if move.kind == "flavor_up"}, rows


ROUNDS = pytest.mark.parametrize("final_round", [False, True], ids=["decision_round", "final_flavor_round"])


@ROUNDS
def test_flavor_step_that_would_cross_the_macro_margin_is_refused(tmp_path, final_round):
    # 18 ps less the 5.6 ps step leaves 12.4 ps: enough for floor plus timer (4 ps), not with the macro margin
    stepped, rows = decided(tmp_path, 18.0, final_round)
    assert KEEP_PS + TIMER_PS <= 18.0 - FLAVOR_STEP_PS < KEEP_PS + TIMER_PS + MACRO_PS
    assert "fl1" in stepped
    assert not stepped & {"rf1", "wr1"}
    for name in ("rf1", "wr1"):
        assert (rows[name].final_master, rows[name].action, rows[name].reason) == (INV_SL, "none", "no_slack")


@ROUNDS
def test_flavor_step_within_the_macro_margin_is_taken(tmp_path, final_round):
    # 20 ps less the step leaves 14.4 ps, above floor plus timer and macro margins (14 ps)
    stepped, rows = decided(tmp_path, 20.0, final_round)
    assert {"fl1", "rf1", "wr1"} <= stepped
    assert rows["rf1"].final_master == INV_L


# Whole pass on the stand-ins
def pass_block():
    block = base_block()
    block.cell("ram0", RAM["name"], lef_class="BLOCK", clk="clk", wd_in="wr_n1", rd_out="rf_n0")
    stage(block, "rf", INV_SL, source="rf_n0")
    stage(block, "wr", INV_SL, target="wr_n1")
    stage(block, "ds", NAND_R, B="ds_n0")
    return block


# rf1 and wr1 have room for one flavor step with the macro margin (22 - 5.6 = 16.4 ps against 14 ps).
# Routing then takes rf_capture to 8 ps at func_SS, as with the two SRAM-fed registers of the reduced core.
PASS_START = {"zq": (-10.0, 300.0), RAM_FED: (22.0, 300.0), RAM_INPUT: (22.0, 300.0), "ds_capture/D": (40.0, 300.0)}
PASS_ROUTED = {"func_SS": {RAM_FED: (-8.4, 0.0)}}


def run_pass(tmp_path, monkeypatch):
    config_path = config_with_ram(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = Databases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, PASS_START,
                          routed=PASS_ROUTED)
    module = install(monkeypatch, databases, checked_with_ram)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    lines = (out / "report.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    rows = {row["instance"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:])}
    return out, databases, rows


def test_pass_keeps_an_sram_fed_endpoint_between_timer_and_macro_levels(tmp_path, monkeypatch):
    out, databases, rows = run_pass(tmp_path, monkeypatch)
    assert [sorted(edit.instance for edit in edits) for edits in databases.rounds] == [["ds1", "rf1", "wr1"]]
    start, final = databases.outputs[-1]
    assert start != databases.start_database, "the pass fell back to the start database"
    assert rows["ds1"]["action"] == "downsize"
    assert (rows["rf1"]["final_master"], rows["rf1"]["action"]) == (INV_L, "flavor_up")

    setup, _ = databases.slack(final, "func_SS", RAM_FED)
    assert setup == pytest.approx(22.0 - FLAVOR_STEP_PS - 8.4, abs=0.05)
    assert KEEP_PS + TIMER_PS < setup < KEEP_PS + TIMER_PS + MACRO_PS


def test_summary_gives_leakage_with_and_without_the_sram(tmp_path, monkeypatch):
    out, databases, _ = run_pass(tmp_path, monkeypatch)
    summary = json.loads((out / "summary.json").read_text())
    start_block, _ = databases.lookup(databases.start_database)
    final_block, _ = databases.lookup(databases.outputs[-1][1])
    expected = {}
    for label, block in (("start", start_block), ("final", final_block)):
        masters = [instance.master for instance in block.instances.values()]
        standard = sum(leakage_nw(master) for master in masters if master != RAM["name"])
        expected[f"standard_cell_leakage_{label}_nw"] = standard
        expected[f"leakage_{label}_nw"] = standard + RAM["leakage"]
    for key, value in expected.items():
        assert isinstance(summary.get(key), (int, float)), f"summary.json lacks {key}"
        assert summary[key] == pytest.approx(value, rel=1e-9, abs=1e-6), key
    assert summary["standard_cell_leakage_final_nw"] < summary["standard_cell_leakage_start_nw"]
