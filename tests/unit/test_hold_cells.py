"""Hold cells: which buffers count as such, and how the report and summary carry them."""

import dataclasses
import importlib
import json
import os

import pytest

from conftest import LIBERTY
from harness import DFF, base_block, decide
from strathspey.errors import InputError
from strathspey.report import hold_cell_counts, make_row, read_report, write_report

BUFFER = "BUFx2_ASAP7_75t_R"
FLOOR = 5.0


def between_flops(block, name, master, dont_touch=False):
    block.port(f"{name}_in", "input")
    block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_a")
    block.cell(name, master, dont_touch=dont_touch, A=f"{name}_a", Y=f"{name}_y")
    block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q")
    return f"{name}_capture/D"


def buffer_delay(block, name):
    _, _, _, _, _, delays, *_ = block.analyse()
    return delays[(f"{name}/A", f"{name}/Y")]


def hold_block():
    block = base_block()
    for name in ("tight", "loose", "slow_only", "kept", "free"):
        between_flops(block, name, BUFFER)
    between_flops(block, "inverter", "INVx1_ASAP7_75t_R")
    between_flops(block, "frozen", BUFFER, dont_touch=True)

    # a clock buffer, whose register launches into a tight hold check
    block.cell("clock_buffer", "BUFx4_ASAP7_75t_SL", A="clk", Y="gclk")
    block.clock("gclk")
    block.port("gated_in", "input")
    block.cell("gated", DFF, CLK="gclk", D="gated_in", QN="gated_q")
    block.cell("gated_capture", DFF, CLK="clk", D="gated_q", QN="gated_out")
    return block


def hold_targets(delay):
    """Endpoint slacks and the slow scenes' overrides.

    tight keeps less than its own delay above the floor at FF, loose a little more, and slow_only is tight
    at the slow corner alone. kept, the inverter, frozen and gated_capture start under the hold
    margin, so their floor is their start slack. free has 500 ps everywhere.
    """
    targets = {"zq": (0.0, 300.0),
               "tight_capture/D": (500.0, FLOOR + delay - 0.5),
               "loose_capture/D": (500.0, FLOOR + delay + 0.5),
               "kept_capture/D": (500.0, 2.0),
               "inverter_capture/D": (500.0, 2.0),
               "frozen_capture/D": (500.0, 2.0),
               "gated_capture/D": (500.0, 1.0)}
    overrides = {scene: {"slow_only_capture/D": (500.0, 2.0)} for scene in ("func_SS", "test_SS")}
    return targets, overrides


@pytest.fixture(scope="module")
def classified(tmp_path_factory):
    block = hold_block()
    delay = buffer_delay(block, "tight")
    targets, overrides = hold_targets(delay)
    return decide(tmp_path_factory.mktemp("hold"), block, targets, overrides=overrides), delay


def test_buffer_delay_is_the_timed_early_arc(classified):
    outcome, delay = classified
    arcs = {(source, target): early for source, target, _, early in outcome.timings["func_FF"].arcs}
    assert arcs[("tight/A", "tight/Y")] == pytest.approx(delay, abs=1e-3)
    assert delay > 1.0


@pytest.mark.parametrize("instance, expected", [
    ("tight", True), ("loose", False), ("slow_only", False), ("kept", True), ("free", False), ("inverter", False),
    ("frozen", True), ("clock_buffer", False)])
def test_hold_cell_flag(classified, instance, expected):
    outcome, _ = classified
    assert (instance in outcome.engine.hold_cells) is expected
    assert outcome.rows[instance].hold_cell is expected


def test_early_delay_decides(tmp_path):
    from harness import build, libraries_and_families
    from strathspey.design import Design
    from strathspey.engine import Engine, Settings

    block = base_block()
    between_flops(block, "early", BUFFER)
    delay = buffer_delay(block, "early")
    _, timings, config = build(tmp_path, block, {"zq": (0.0, 300.0), "early_capture/D": (500.0, FLOOR + 15.0)})
    assert delay > 15.0
    design = Design.from_graph_files([str(tmp_path / f"graph_{mode.name}.tsv") for mode in config.modes])
    libraries, families = libraries_and_families(config)

    def classify(early_ps):
        for scene in ("func_FF", "test_FF"):
            timings[scene].arcs = [(source, target, late, early_ps if source == "early/A" else early)
                                   for source, target, late, early in timings[scene].arcs]
        engine = Engine(design, libraries, families, Settings.from_config(config))
        engine.snapshot(timings)
        return "early" in engine.hold_cells

    # 15 ps above the floor: the late delay would make it a hold cell, the early delay decides
    assert classify(16.0)
    assert not classify(14.0)


def test_without_a_fast_corner_nothing_is_a_hold_cell(tmp_path):
    block = hold_block()
    outcome = decide(tmp_path, block, {"zq": (0.0, 300.0), "tight_capture/D": (500.0, 2.0)},
                     config_changes=[('role = "fast"', 'role = "slow"')])
    assert outcome.engine.hold_cells == frozenset()
    assert not any(row.hold_cell for row in outcome.rows.values())


def test_classification_changes_no_decision(tmp_path, classified):
    _, delay = classified
    targets, overrides = hold_targets(delay)
    with_fast = decide(tmp_path / "with", hold_block(), targets, overrides=overrides)
    # The slow role leaves the FF scenes in place but takes them out of the classification
    without = decide(tmp_path / "without", hold_block(), targets, overrides=overrides,
                     config_changes=[('role = "fast"', 'role = "slow"')])
    assert with_fast.engine.hold_cells and not without.engine.hold_cells
    assert [(move.instance, move.kind, move.new_master) for move in with_fast.moves] == \
           [(move.instance, move.kind, move.new_master) for move in without.moves]
    assert {name: dataclasses.replace(row, hold_cell=False) for name, row in with_fast.rows.items()} == \
           {name: dataclasses.replace(row, hold_cell=False) for name, row in without.rows.items()}


def test_counts_add_up(classified):
    outcome, _ = classified
    rows = list(outcome.rows.values())
    counts = hold_cell_counts(rows)
    assert counts["considered"] == sum(row.hold_cell for row in rows) == 3
    assert counts["considered"] == counts["removed"] + sum(counts["kept"].values())
    assert counts["kept"]["dont_touch"] == 1
    assert counts["kept"]["hold_margin"] >= 1
    assert outcome.rows["kept"].reason == "hold_margin"
    assert outcome.rows["free"].action == "remove"
    # The timer and router margins refuse loose's removal although its own delay fits above the floor
    assert outcome.rows["loose"].reason == "hold_margin"


def test_changed_hold_cell_counts_by_action():
    rows = [make_row("a", BUFFER, None, ["remove"], leakage_start_nw=1.0, hold_cell=True),
            make_row("b", BUFFER, "BUFx2_ASAP7_75t_L", ["flavor_up"], leakage_start_nw=1.0, leakage_final_nw=0.5,
                     hold_cell=True),
            make_row("c", BUFFER, BUFFER, [], "hold_margin", "func_FF", 0.5, 1.0, 1.0, hold_cell=True),
            make_row("d", BUFFER, None, ["remove"], leakage_start_nw=1.0)]
    assert hold_cell_counts(rows) == {"considered": 3, "removed": 1, "kept": {"flavor_up": 1, "hold_margin": 1}}


# report.tsv

def test_column_is_written_last_and_read_back(tmp_path):
    rows = [make_row("a", BUFFER, None, ["remove"], leakage_start_nw=1.0, hold_cell=True),
            make_row("b", BUFFER, BUFFER, [], "no_slack", "func_SS", 0.2, 1.0, 1.0)]
    path = tmp_path / "report.tsv"
    write_report(path, rows)
    lines = path.read_text().splitlines()
    assert lines[0].split("\t")[-1] == "hold_cell"
    assert [line.split("\t")[-1] for line in lines[1:]] == ["yes", "no"]
    assert [row.hold_cell for row in read_report(path)] == [True, False]


def test_earlier_report_is_still_read(tmp_path):
    path = tmp_path / "report.tsv"
    write_report(path, [make_row("b", BUFFER, BUFFER, [], "no_slack", "func_SS", 0.2, 1.0, 1.0)])
    earlier = ["\t".join(line.split("\t")[:-1]) for line in path.read_text().splitlines()]
    path.write_text("\n".join(earlier) + "\n")
    (row,) = read_report(path)
    assert (row.instance, row.reason, row.hold_cell) == ("b", "no_slack", None)
    with pytest.raises(ValueError):
        write_report(tmp_path / "again.tsv", [row])


def test_bad_hold_cell_value_is_refused(tmp_path):
    path = tmp_path / "report.tsv"
    write_report(path, [make_row("b", BUFFER, BUFFER, [], "no_slack", "func_SS", 0.2, 1.0, 1.0)])
    path.write_text(path.read_text().replace("\tno\n", "\tmaybe\n"))
    with pytest.raises(InputError, match="hold_cell"):
        read_report(path)
    with pytest.raises(ValueError):
        make_row("c", BUFFER, BUFFER, [], "no_slack", "func_SS", 0.2, 1.0, 1.0, hold_cell="yes")


# summary.json of a pass that falls back

def test_summary_counts_hold_cells_of_a_fallback(tmp_path, monkeypatch):
    import fakes
    from harness import checked_inputs, write_config
    from strathspey import check, handoff, worker

    block = base_block()
    between_flops(block, "held", BUFFER)
    between_flops(block, "spare", BUFFER)
    config_path = write_config(tmp_path, [('null_spread = "spread/null.json"\n', "")])
    os.environ["UNIT_LIBERTY"] = str(LIBERTY)
    block.write_verilog(tmp_path / "design" / "block.v")
    fakes.FakeWorker.block = block
    fakes.FakeWorker.targets = {"zq": (0.0, 300.0), "held_capture/D": (500.0, 2.0)}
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

    assert route_round.rounds, "the pass never routed the removal of spare"
    rows = {row.instance: row for row in read_report(out / "report.tsv")}
    assert (rows["held"].hold_cell, rows["spare"].hold_cell) == (True, False)
    assert rows["held"].reason == rows["spare"].reason == "reroute_failed"
    summary = json.loads((out / "summary.json").read_text())
    assert summary["hold_cells"] == {"considered": 1, "removed": 0, "kept": {"reroute_failed": 1}}
