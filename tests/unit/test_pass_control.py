import json
import os
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

from conftest import LIBERTY, ROOT
from fakes2 import Databases, install
from harness import DFF, base_block, build, checked_inputs, write_config
from judge import changed, start_run, write_run
from strathspey import recover
from strathspey.config import load_config
from strathspey.design import Design
from strathspey.errors import InputError

SCENES = ("func_SS", "func_TT", "func_FF", "test_SS", "test_TT", "test_FF")
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_"


def flavor(master):
    return master.rsplit("_", 1)[1]


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {row["instance"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:])}


def design_of(block, folder):
    Path(folder).mkdir(parents=True, exist_ok=True)
    path = Path(folder) / "graph.tsv"
    block.write_graph(path)
    return Design.from_graph_files([str(path)])


def stage(block, name, master, **pins):
    """A launch flop, one cell and a capture flop, on nets of their own."""
    block.port(f"{name}_in", "input")
    block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_a")
    block.cell(name, master, A=f"{name}_a", Y=f"{name}_y", **pins)
    block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q")


# SDC objects (S2)

FUNC_SDC = """\
create_clock -name core -period 800 [get_ports clk]
set capture_pin u_cap/D

# paths through the named buffers
set_max_delay 300 -through [get_pins u_buf/Y]
set_max_delay 250 -through [get_cells u_mid]
set_false_path -through [get_nets n_tail]
set_multicycle_path 2 -through [get_pins u_glob*/A]
set_false_path -to [get_pins $capture_pin]
# set_max_delay 100 -through [get_pins u_note/Y]
"""

TEST_SDC = """\
create_clock -name scan -period 2000 [get_ports clk]
set_max_delay 400 -from [get_cells {u_left u_right}]
"""

NAMED = {("pins", "u_buf/Y"), ("cells", "u_mid"), ("nets", "n_tail"), ("pins", "u_glob*/A"), ("cells", "u_left"),
         ("cells", "u_right")}


def sdc_block():
    block = base_block()
    block.port("chain_in", "input")
    block.cell("u_launch", DFF, CLK="clk", D="chain_in", QN="n_a")
    block.cell("u_buf", BUFFER, A="n_a", Y="n_b")
    block.cell("u_mid", BUFFER, A="n_b", Y="n_c")
    block.cell("u_tail", BUFFER, A="n_c", Y="n_tail")
    block.cell("u_glob1", INVERTER + "R", A="n_tail", Y="n_g1")
    block.cell("u_glob2", INVERTER + "R", A="n_g1", Y="n_g2")
    block.cell("u_cap", DFF, CLK="clk", D="n_g2", QN="n_q")
    for name in ("u_left", "u_right", "u_note", "u_plain"):
        stage(block, name, BUFFER)
    return block


def write_sdc(folder):
    paths = [Path(folder) / "refs" / "func_refs.sdc", Path(folder) / "refs" / "test_refs.sdc"]
    paths[0].parent.mkdir(parents=True, exist_ok=True)
    paths[0].write_text(FUNC_SDC)
    paths[1].write_text(TEST_SDC)
    return paths


def test_sdc_patterns_find_named_objects(tmp_path):
    found = recover.sdc_patterns(write_sdc(tmp_path))
    assert {item for item in found if item[0] != "ports"} == NAMED


def test_sdc_patterns_skip_variables_and_comments(tmp_path):
    names = [name for _, name in recover.sdc_patterns(write_sdc(tmp_path))]
    assert not [name for name in names if "$" in name or "capture_pin" in name or "u_cap" in name]
    assert not [name for name in names if "u_note" in name]


def test_sdc_patterns_resolve_on_the_design(tmp_path):
    design = design_of(sdc_block(), tmp_path)
    resolved = recover.resolve_patterns(recover.sdc_patterns(write_sdc(tmp_path)), design)
    assert resolved[("pins", "u_buf/Y")] == ["u_buf/Y"]
    assert resolved[("cells", "u_mid")] == ["u_mid"]
    assert resolved[("nets", "n_tail")] == ["n_tail"]
    assert sorted(resolved[("pins", "u_glob*/A")]) == ["u_glob1/A", "u_glob2/A"]
    assert resolved[("cells", "u_left")] == ["u_left"]
    assert resolved[("cells", "u_right")] == ["u_right"]
    assert recover.lost_sdc_objects(resolved, resolved) == []


@pytest.mark.parametrize("removed, lost", [("u_buf", ("pins", "u_buf/Y")), ("u_mid", ("cells", "u_mid")),
                                          ("u_tail", ("nets", "n_tail"))])
def test_removed_buffer_loses_its_sdc_object(tmp_path, removed, lost):
    block = sdc_block()
    patterns = recover.sdc_patterns(write_sdc(tmp_path))
    start = recover.resolve_patterns(patterns, design_of(block, tmp_path / "start"))
    block.remove(removed)
    now = recover.resolve_patterns(patterns, design_of(block, tmp_path / "now"))
    assert recover.lost_sdc_objects(start, now) == [lost]


def sdc_engine(tmp_path, with_sdc):
    changes = (('sdc = "sdc/func.sdc"', 'sdc = "refs/func_refs.sdc"'),
               ('sdc = "sdc/test.sdc"', 'sdc = "refs/test_refs.sdc"'))
    block = sdc_block()
    names = set()
    if with_sdc:
        write_config(tmp_path, changes)
        write_sdc(tmp_path)
        os.environ["UNIT_LIBERTY"] = str(LIBERTY)
        config = load_config(str(tmp_path / "strathspey.toml"))
        names, _ = recover.sdc_names(config, design_of(block, tmp_path))
    engine, timings, _ = build(tmp_path, block, {"zq": (0.0, 300.0)}, sdc_names=names)
    moves = engine.plan_round(timings)
    return {move.instance for move in moves if move.kind == "remove"}, {row.instance: row for row in engine.records()}


def test_buffer_named_by_an_sdc_is_never_removed(tmp_path):
    removed, rows = sdc_engine(tmp_path, with_sdc=True)
    named = ("u_buf", "u_mid", "u_tail", "u_left", "u_right")
    assert not removed.intersection(named)
    for name in named:
        assert (rows[name].action, rows[name].reason) == ("none", "sdc_reference"), name
    assert {"u_note", "u_plain"} <= removed


def test_same_buffers_are_removed_without_the_sdc(tmp_path):
    removed, _ = sdc_engine(tmp_path, with_sdc=False)
    assert {"u_buf", "u_left", "u_right", "u_note", "u_plain"} <= removed


# Whole passes on the stand-ins

def pass_block():
    """Three cells with room (a removal, a downsize, a flavor step) and three unedited paths.

    ru1 sits at its setup floor with a faster flavor, hu1 at 3 ps of hold with a slower flavor,
    and hr1 at 2 ps of hold with every cell of its path already in R.
    """
    block = base_block()
    stage(block, "rb1", BUFFER)
    stage(block, "ds1", "NAND2x2_ASAP7_75t_R", B="ds1_a")
    stage(block, "fl1", INVERTER + "SL")
    stage(block, "ru1", INVERTER + "L")
    stage(block, "hu1", INVERTER + "SL")
    stage(block, "hr1", INVERTER + "R")
    return block


# WNS0 is -10 ps, so the setup floor of ru1 and hu1 is their start slack
START = {"zq": (-10.0, 300.0), "ru1_capture/D": (-8.0, 300.0), "hu1_capture/D": (-8.0, 3.0),
         "hr1_capture/D": (300.0, 2.0), "fl1_capture/D": (30.0, 300.0)}
GEOMETRIC = ("rb1", "ds1")
SPREAD_PS = 2.0


@dataclass
class Pass:
    out: Path
    databases: Databases
    rows: dict
    changes: str

    @property
    def final_database(self):
        return self.databases.outputs[-1][1]

    @property
    def from_start(self):
        """The written database holds no routing round: the flavor-only fallback."""
        return self.databases.outputs[-1][0] == self.databases.start_database

    def slack(self, scene, endpoint):
        return self.databases.slack(self.final_database, scene, endpoint)


def run_pass(tmp_path, monkeypatch, routed=None, routed_loads=None, config_changes=(), sdc=None, after_route=None):
    config_path = write_config(tmp_path, config_changes)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    if sdc:
        (tmp_path / "sdc" / "func.sdc").write_text(sdc)
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = Databases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START, routed=routed,
                          routed_loads=routed_loads)
    databases.after_route = after_route
    module = install(monkeypatch, databases, checked_inputs)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    assert databases.rounds, "the pass never routed its geometric edits"
    assert {edit.instance for edit in databases.rounds[0]} >= set(GEOMETRIC)
    assert databases.reloads, "the workers never read the routed database"
    return Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text())


def assert_fell_back(result):
    assert result.from_start
    for name in GEOMETRIC:
        row = result.rows[name]
        assert (row["final_master"], row["action"], row["reason"]) == (row["start_master"], "none",
                                                                        "reroute_failed"), name
    assert "eco_route" not in result.changes
    assert "eco_remove_buffer" not in result.changes
    assert "ds1" not in result.changes
    assert "flavor_up" in result.rows["fl1"]["action"]
    assert "eco_swap_master fl1 " in result.changes


def assert_routed_result_kept(result):
    assert not result.from_start
    assert result.rows["rb1"]["action"] == "remove"
    assert result.rows["ds1"]["action"] == "downsize"
    assert "eco_route 1" in result.changes
    assert "eco_remove_buffer rb1" in result.changes


# A failure after the only routing round that no flavor can repair (S4)
@pytest.mark.parametrize("failure", ["hold", "capacitance"])
def test_unrepairable_failure_after_last_round_falls_back(tmp_path, monkeypatch, failure):
    if failure == "hold":
        planted = {"routed": {"func_FF": {"hr1_capture/D": (0.0, -5.0)}}}
    else:
        planted = {"routed_loads": {"func_SS": {"hr1/Y": 45.0}}}
    result = run_pass(tmp_path, monkeypatch, config_changes=(("rounds = 2", "rounds = 1"),), **planted)
    assert len(result.databases.rounds) == 1
    assert_fell_back(result)


def test_clean_route_keeps_the_routed_result(tmp_path, monkeypatch):
    result = run_pass(tmp_path, monkeypatch, config_changes=(("rounds = 2", "rounds = 1"),))
    assert_routed_result_kept(result)


# Unedited endpoints after routing (R2)
# ru1 starts below zero, so no spread excuses a setup loss there and its faster flavor repairs it, while
# hu1 keeps a hold slack above zero
@pytest.mark.parametrize("endpoint, scene, change, repaired", [
    ("ru1_capture/D", "func_SS", (-1.5, 0.0), True),
    ("hu1_capture/D", "func_FF", (0.0, -2.5), False),
])
def test_unedited_drop_within_spread_is_kept(tmp_path, monkeypatch, endpoint, scene, change, repaired):
    result = run_pass(tmp_path, monkeypatch, routed={scene: {endpoint: change}})
    assert_routed_result_kept(result)
    name = endpoint.split("_")[0]
    setup, hold = result.slack(scene, endpoint)
    start_setup, start_hold = START[endpoint]
    if repaired:
        assert result.rows[name]["action"] == "flavor_down"
        assert flavor(result.rows[name]["final_master"]) == "SL"
        assert setup >= start_setup - 0.1 - 0.01
        return
    assert result.rows[name]["final_master"] == result.rows[name]["start_master"]
    assert setup == pytest.approx(start_setup + change[0], abs=0.05)
    assert hold == pytest.approx(start_hold + change[1], abs=0.05)


def test_unedited_setup_drop_beyond_spread_is_repaired_by_flavor(tmp_path, monkeypatch):
    # ru1 falls 2 ps under its floor less the spread, and its faster flavor gains 5.6 ps
    result = run_pass(tmp_path, monkeypatch, routed={"func_SS": {"ru1_capture/D": (-4.0, 0.0)}})
    assert_routed_result_kept(result)
    assert result.rows["ru1"]["action"] == "flavor_down"
    assert flavor(result.rows["ru1"]["final_master"]) == "SL"
    assert "eco_swap_master ru1 INVx1_ASAP7_75t_SL" in result.changes.split("eco_route 1", 1)[1]
    setup, _ = result.slack("func_SS", "ru1_capture/D")
    assert setup >= START["ru1_capture/D"][0] - SPREAD_PS - 0.01


def test_unedited_hold_drop_without_a_repair_falls_back(tmp_path, monkeypatch):
    # hu1 goes to -1 ps of hold, and its slower flavor does not fit under its setup floor at SS
    result = run_pass(tmp_path, monkeypatch, routed={"func_FF": {"hu1_capture/D": (0.0, -4.0)}})
    assert_fell_back(result)
    _, hold = result.slack("func_FF", "hu1_capture/D")
    assert hold == pytest.approx(START["hu1_capture/D"][1], abs=0.05)


# An SDC object lost in routing makes the pass fall back
def rename_net(old, new):
    def after_route(block):
        for instance in block.instances.values():
            for pin, net in instance.pins.items():
                if net == old:
                    instance.pins[pin] = new
    return after_route


def test_sdc_object_lost_in_routing_falls_back(tmp_path, monkeypatch):
    sdc = "create_clock -name core -period 800 [get_ports clk]\nset_false_path -through [get_nets fl1_y]\n"
    result = run_pass(tmp_path, monkeypatch, sdc=sdc, after_route=rename_net("fl1_y", "fl1_y_1"))
    assert_fell_back(result)


# Nothing is written when step 1 fails
def test_failed_check_writes_nothing(tmp_path, monkeypatch):
    config_path = write_config(tmp_path)
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))

    def refuse(config, *args, **options):
        raise InputError("corner SS: flavor SL missing")

    def no_worker(*args, **options):
        raise AssertionError("a worker was started after a failed check")

    from strathspey import check, worker

    monkeypatch.setattr(check, "check_inputs", refuse)
    monkeypatch.setattr(worker, "Worker", no_worker)
    out = tmp_path / "out"
    with pytest.raises(InputError, match="flavor SL missing"):
        recover.run_pass(str(config_path), str(out))
    assert not out.exists()


def strathspey(*args):
    environment = dict(os.environ, PYTHONPATH=str(ROOT), UNIT_LIBERTY=str(LIBERTY))
    return subprocess.run([sys.executable, "-m", "strathspey", *map(str, args)], capture_output=True, text=True,
                          env=environment, cwd=ROOT, timeout=300)


def test_recover_with_bad_input_exits_2_and_writes_nothing(tmp_path):
    # The macro Liberty stand-in is empty, which step 1 refuses
    config_path = write_config(tmp_path)
    out = tmp_path / "out"
    finished = strathspey("recover", config_path, "--out", out)
    assert finished.returncode == 2, finished.stderr
    lines = finished.stderr.splitlines()
    assert len(lines) == 1, finished.stderr
    assert lines[0].startswith("strathspey: error: ")
    assert "ram_SS.lib" in lines[0]
    assert not out.exists()


def test_recover_with_bad_input_leaves_an_existing_out_alone(tmp_path):
    config_path = write_config(tmp_path)
    out = tmp_path / "out"
    out.mkdir()
    (out / "earlier.txt").write_text("kept\n")
    finished = strathspey("recover", config_path, "--out", out)
    assert finished.returncode == 2, finished.stderr
    assert sorted(path.name for path in out.iterdir()) == ["earlier.txt"]
    assert (out / "earlier.txt").read_text() == "kept\n"


# strathspey compare
def passing_end():
    run = start_run()
    for index in range(8):
        run["cells"][f"u{index}"] = ("INVx1_ASAP7_75t_SL", 80e-9)
    run["cell_area_um2"] = 118.0
    return run


@pytest.mark.parametrize("end, status", [
    (passing_end(), 0),
    (changed(passing_end(), cell_area_um2=120.5), 1),
    (start_run(), 1),
], ids=["all_pass", "area_fails", "leakage_fails"])
def test_compare_exit_status(tmp_path, end, status):
    start_json = write_run(tmp_path, "block-start", start_run())
    null_json = write_run(tmp_path, "block-null", start_run())
    end_json = write_run(tmp_path, "block-end", end)
    finished = strathspey("compare", start_json, end_json, "--spread", null_json)
    assert finished.returncode == status, finished.stdout + finished.stderr
    assert ("FAIL" in finished.stdout) == (status == 1)


def test_compare_unreadable_report_exits_2(tmp_path):
    start_json = write_run(tmp_path, "block-start", start_run())
    null_json = write_run(tmp_path, "block-null", start_run())
    end_json = write_run(tmp_path, "block-end", passing_end())
    end_json.write_text('{"figures": ')
    finished = strathspey("compare", start_json, end_json, "--spread", null_json)
    assert finished.returncode == 2
    assert finished.stderr.startswith("strathspey: error: ")
