import copy
import json
import math
import os
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pytest

import blocks
from conftest import LIBERTY, ROOT
from fakes2 import Databases, install
from harness import DFF, base_block, checked_inputs, libraries_and_families, write_config
from strathspey import check, worker
from strathspey.config import load_config
from strathspey.design import Design, SceneTiming
from strathspey.engine import Engine, Settings
from strathspey.families import build_families
from strathspey.liberty import same_function

BUF_R = "BUFx2_ASAP7_75t_R"
BUF_SL = "BUFx2_ASAP7_75t_SL"
BUF_X4_SL = "BUFx4_ASAP7_75t_SL"
ONLY = "ONLYx1_ASAP7_75t_R"
INV_R = "INVx1_ASAP7_75t_R"
HOLD_MARGIN_PS = 5.0
FAST = ("func_FF", "test_FF")
OTHERS = ("func_SS", "func_TT", "test_SS", "test_TT")
SCENES = OTHERS + FAST
ROOMY = (500.0, 300.0)
TINY_CASE = ROOT / "tests" / "cases" / "tiny"
TINY_BUILD = ROOT / "build" / "tiny"


def at(scenes, values):
    return {scene: dict(values) for scene in scenes}


# Blocks
def buffered(block, name, master=BUF_R, loads=1, driver=None, from_port=False):
    """A launch flop or an input port, an optional driver, the cell and its capture flops.

    Returns the capture endpoints.
    """
    block.port(f"{name}_in", "input")
    net = f"{name}_in"
    if not from_port:
        block.cell(f"{name}_launch", DFF, CLK="clk", D=net, QN=f"{name}_a")
        net = f"{name}_a"
    if driver:
        block.cell(f"{name}_drv", driver, A=net, Y=f"{name}_m")
        net = f"{name}_m"
    block.cell(name, master, A=net, Y=f"{name}_y")
    endpoints = []
    for index in range(loads):
        block.cell(f"{name}_cap{index}", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q{index}")
        endpoints.append(f"{name}_cap{index}/D")
    return endpoints


def own_delay(block, name):
    """The cell's A to Y delay in the tests' timer, the same value that the timing file gives."""
    delays = block.analyse()[5]
    return delays[(f"{name}/A", f"{name}/Y")]


def earliest(path):
    """Rewrite a timing file of the tests' timer with earliest arrivals in the early columns.

    The tests' timer takes the latest arrival for both columns, which is exact only without
    reconvergence. Endpoint hold slack stays as written, and required min and slack min are
    propagated again from it over the early arc delays.
    """
    path = Path(path)
    records = [line.split("\t") for line in path.read_text().splitlines()]
    pins = {fields[1]: fields for fields in records if fields[0] == "pin"}
    holds = {fields[1]: float(fields[3]) for fields in records if fields[0] == "endpoint"}
    fanin, fanout = defaultdict(list), defaultdict(list)
    for fields in records:
        if fields[0] == "arc":
            fanin[fields[2]].append((fields[1], float(fields[4])))
            fanout[fields[1]].append((fields[2], float(fields[4])))

    arrival, required = {}, {}

    def early(pin):
        if pin not in arrival:
            sources = fanin[pin]
            arrival[pin] = min(early(source) + delay for source, delay in sources) if sources \
                else float(pins[pin][3])
        return arrival[pin]

    def need(pin):
        if pin not in required:
            if pin in holds:
                required[pin] = early(pin) - holds[pin]
            else:
                required[pin] = max((need(target) - delay for target, delay in fanout[pin]), default=-float("inf"))
        return required[pin]

    for pin, fields in pins.items():
        fields[3] = f"{early(pin):.4f}"
        if fields[4] != "nan" and need(pin) != -float("inf"):
            fields[5] = f"{need(pin):.4f}"
            fields[7] = f"{early(pin) - need(pin):.4f}"
    path.write_text("\n".join("\t".join(fields) for fields in records) + "\n")


def classify(folder, block, targets, overrides=None, clocks=None, config_changes=()):
    """Snapshot an engine on the block and return its report rows by instance.

    targets: endpoint -> (setup, hold) at every scene; overrides: scene -> endpoint -> (setup, hold);
    clocks: mode -> nets that carry a clock in that mode only.
    """
    folder.mkdir(parents=True, exist_ok=True)
    overrides = overrides or {}
    clocks = clocks or {}
    os.environ["UNIT_LIBERTY"] = str(LIBERTY)
    config = load_config(str(write_config(folder, config_changes)))

    graphs = []
    for mode in config.modes:
        moded = copy.deepcopy(block)
        moded.clock(*clocks.get(mode.name, ()))
        graph = folder / f"graph_{mode.name}.tsv"
        moded.write_graph(graph)
        graphs.append(str(graph))
    design = Design.from_graph_files(graphs)

    timings = {}
    for mode, corner in config.scenes:
        scene = f"{mode.name}_{corner.name}"
        path = folder / f"timing_{scene}.tsv"
        block.write_timing(path, {**targets, **overrides.get(scene, {})})
        earliest(path)
        timings[scene] = SceneTiming.from_file(str(path), scene, mode.name, corner.name)

    libraries, families = libraries_and_families(config)
    engine = Engine(design, libraries, families, Settings.from_config(config))
    engine.snapshot(timings)
    return {row.instance: row for row in engine.records()}, timings


def marked(rows):
    return sorted(name for name, row in rows.items() if row.hold_cell)


# The threshold a < d
def threshold_block():
    block = base_block()
    for name in ("inside", "outside", "roomy"):
        buffered(block, name)
    return block


def test_threshold_just_inside_and_just_outside(tmp_path):
    block = threshold_block()
    d = own_delay(block, "inside")
    assert own_delay(block, "outside") == pytest.approx(d, abs=1e-9)
    targets = {"zq": (0.0, 300.0), "inside_cap0/D": ROOMY, "outside_cap0/D": ROOMY, "roomy_cap0/D": ROOMY}
    # a = h0 - 5 ps against d, at the fast corner only
    fast = {"inside_cap0/D": (500.0, HOLD_MARGIN_PS + d - 0.05), "outside_cap0/D": (500.0, HOLD_MARGIN_PS + d + 0.05)}
    rows, timings = classify(tmp_path, block, targets, overrides=at(FAST, fast))

    arc = [delay_min for source, target, _, delay_min in timings["func_FF"].arcs
           if (source, target) == ("inside/A", "inside/Y")]
    assert arc == [pytest.approx(d, abs=1e-3)]
    assert rows["inside"].hold_cell is True
    assert rows["outside"].hold_cell is False
    assert rows["roomy"].hold_cell is False


@pytest.mark.parametrize("start_hold", [3.0, 0.0, -2.0])
def test_endpoint_under_the_hold_margin_makes_its_buffer_a_hold_cell(tmp_path, start_hold):
    # The floor is the start slack itself, so a is zero and any buffer delay exceeds it
    block = base_block()
    buffered(block, "low")
    rows, _ = classify(tmp_path, block, {"zq": (0.0, 300.0), "low_cap0/D": (500.0, start_hold)})
    assert marked(rows) == ["low"]


class ExampleMaster(blocks.Master):
    """BUFx2_ASAP7_75t_R with the 10.88 ps early delay of the specification's example."""

    def __init__(self, name):
        super().__init__(name)
        if name == BUF_R:
            self.arcs = [(source, target, ((10.88, 10.88), (10.88, 10.88)), transition)
                         for source, target, _, transition in self.arcs]


@pytest.mark.parametrize("start_hold, expected", [(14.15, True), (16.0, False)])
def test_worked_example(tmp_path, monkeypatch, start_hold, expected):
    monkeypatch.setattr(blocks, "Master", ExampleMaster)
    block = base_block()
    buffered(block, "hold4567")
    rows, timings = classify(tmp_path, block, {"zq": (0.0, 300.0), "hold4567_cap0/D": ROOMY},
                             overrides={"func_FF": {"hold4567_cap0/D": (500.0, start_hold)}})
    arcs = [arc for arc in timings["func_FF"].arcs if arc[:2] == ("hold4567/A", "hold4567/Y")]
    assert [arc[3] for arc in arcs] == [pytest.approx(10.88, abs=1e-4)]
    assert timings["func_FF"].endpoints["hold4567_cap0/D"][1] == pytest.approx(start_hold, abs=1e-4)
    assert rows["hold4567"].hold_cell is expected


# Which scenes count
SCENE_BUFFERS = ("slow_only", "typical_only", "test_fast", "func_fast")
# Each buffer's endpoint starts 10 ps above zero hold slack at the scenes named, and 300 ps elsewhere
SCENE_OVERRIDES = {
    "func_SS": {"slow_only_cap0/D": (500.0, 10.0)}, "test_SS": {"slow_only_cap0/D": (500.0, 10.0)},
    "func_TT": {"typical_only_cap0/D": (500.0, 10.0)}, "test_TT": {"typical_only_cap0/D": (500.0, 10.0)},
    "test_FF": {"test_fast_cap0/D": (500.0, 10.0)}, "func_FF": {"func_fast_cap0/D": (500.0, 10.0)},
}


def scenes_block():
    block = base_block()
    for name in SCENE_BUFFERS:
        buffered(block, name)
    return block


def test_need_at_a_slow_or_typical_scene_alone_is_not_counted(tmp_path):
    targets = {"zq": (0.0, 300.0), **{f"{name}_cap0/D": ROOMY for name in SCENE_BUFFERS}}
    rows, _ = classify(tmp_path, scenes_block(), targets, overrides=SCENE_OVERRIDES)
    assert marked(rows) == ["func_fast", "test_fast"]


def test_configuration_without_a_fast_corner_has_no_hold_cells(tmp_path):
    block = scenes_block()
    targets = {"zq": (0.0, 300.0), **{f"{name}_cap0/D": (500.0, 10.0)
                                      for name in SCENE_BUFFERS}}
    rows, _ = classify(tmp_path / "with", block, targets)
    assert marked(rows) == ["func_fast", "slow_only", "test_fast", "typical_only"]
    rows, _ = classify(tmp_path / "without", block, targets, config_changes=[('role = "fast"', 'role = "slow"')])
    assert marked(rows) == []


# Clock nets
def clock_block():
    """A buffer on the clock whose output also feeds a data pin, and a plain data buffer beside it."""
    block = base_block()
    block.cell("cbuf", BUF_R, A="clk", Y="gclk")
    block.port("cg_in", "input")
    block.cell("cg_reg", DFF, CLK="gclk", D="cg_in", QN="cg_q")
    block.cell("cg_cap", DFF, CLK="clk", D="gclk", QN="cg_data")
    buffered(block, "dbuf")
    return block


CLOCK_TARGETS = {"zq": (0.0, 300.0), "cg_reg/D": ROOMY, "cg_cap/D": (500.0, 10.0), "dbuf_cap0/D": (500.0, 10.0)}


@pytest.mark.parametrize("clocks, expected", [
    ({"func": ["gclk"], "test": ["gclk"]}, ["dbuf"]),
    ({"test": ["gclk"]}, ["dbuf"]),
    ({}, ["cbuf", "dbuf"]),
], ids=["both_modes", "one_mode", "no_clock"])
def test_buffer_driving_a_clock_is_not_a_hold_cell(tmp_path, clocks, expected):
    rows, timings = classify(tmp_path, clock_block(), CLOCK_TARGETS, clocks=clocks)
    # The clock buffer's output reaches cg_cap/D with 10 ps of hold slack, so only the clock decides
    assert timings["func_FF"].endpoints["cg_cap/D"][1] == pytest.approx(10.0, abs=1e-3)
    assert own_delay(clock_block(), "cbuf") > 10.0 - HOLD_MARGIN_PS
    assert marked(rows) == expected


# The early path through the buffer against the earliest path into the endpoint
def reconvergent_block(buffered_first):
    """A NAND2 whose B input comes through a buffer; its A input comes straight from a flop, or
    through two inverters so that the buffered input arrives first."""
    block = base_block()
    block.port("rc_a_in", "input")
    block.port("rc_b_in", "input")
    block.cell("rc_a_launch", DFF, CLK="clk", D="rc_a_in", QN="rc_a0")
    block.cell("rc_b_launch", DFF, CLK="clk", D="rc_b_in", QN="rc_b0")
    net = "rc_a0"
    if buffered_first:
        block.cell("rc_i1", INV_R, A="rc_a0", Y="rc_a1")
        block.cell("rc_i2", INV_R, A="rc_a1", Y="rc_a2")
        net = "rc_a2"
    block.cell("rc_buf", BUF_R, A="rc_b0", Y="rc_b1")
    block.cell("rc_gate", "NAND2x1_ASAP7_75t_R", A=net, B="rc_b1", Y="rc_y")
    block.cell("rc_cap", DFF, CLK="clk", D="rc_y", QN="rc_q")
    return block


@pytest.mark.parametrize("buffered_first, expected", [(True, True), (False, False)])
def test_only_the_earliest_path_into_an_endpoint_counts_in_full(tmp_path, buffered_first, expected):
    block = reconvergent_block(buffered_first)
    rows, timings = classify(tmp_path, block, {"zq": (0.0, 300.0), "rc_cap/D": (500.0, 10.0)})
    timing = timings["func_FF"]
    d = own_delay(block, "rc_buf")
    later = timing.pins["rc_gate/B"].arr_min - timing.pins["rc_gate/A"].arr_min
    if buffered_first:
        assert later < 0
    else:
        # through the buffer the endpoint keeps 10 - 5 + later ps above its floor, more than d
        assert 10.0 - HOLD_MARGIN_PS + later > d
        assert 10.0 - HOLD_MARGIN_PS < d
    assert rows["rc_buf"].hold_cell is expected
    assert [name for name in marked(rows) if name != "rc_buf"] == []


# Recognition by function and timing, never by name
MIXED_ROLES = {"tight": BUF_R, "loose": BUF_R, "strong": BUF_X4_SL, "other_family": ONLY, "inverter": INV_R}
MIXED_HOLD = {"tight": 10.0, "loose": 300.0, "strong": 10.0, "other_family": 10.0, "inverter": 10.0}
PLAIN_NAMES = {role: role for role in MIXED_ROLES}
MISLEADING_NAMES = {"tight": "_0042_", "loose": "hold4567", "strong": "u_core/clkbuf_1_0", "other_family": "n_77",
                    "inverter": "hold_inv_9"}


def mixed_block(names):
    block = base_block()
    targets = {"zq": (0.0, 300.0)}
    for role, master in MIXED_ROLES.items():
        for endpoint in buffered(block, names[role], master=master):
            targets[endpoint] = (500.0, MIXED_HOLD[role])
    return block, targets


def test_recognition_uses_function_and_timing(tmp_path):
    block, targets = mixed_block(PLAIN_NAMES)
    rows, _ = classify(tmp_path, block, targets)
    assert marked(rows) == ["other_family", "strong", "tight"]


def test_renamed_instances_and_nets_classify_alike(tmp_path):
    plain, plain_targets = mixed_block(PLAIN_NAMES)
    renamed, renamed_targets = mixed_block(MISLEADING_NAMES)
    first, _ = classify(tmp_path / "plain", plain, plain_targets)
    second, _ = classify(tmp_path / "renamed", renamed, renamed_targets)
    for role in MIXED_ROLES:
        assert second[MISLEADING_NAMES[role]].hold_cell is first[role].hold_cell, role
    assert len(marked(second)) == 3


# Determinism
def test_same_input_gives_the_same_classification(tmp_path):
    block, targets = mixed_block(PLAIN_NAMES)
    first, _ = classify(tmp_path / "first", block, targets)
    again, _ = classify(tmp_path / "again", block, targets)
    reordered = copy.deepcopy(block)
    reordered.instances = dict(reversed(list(reordered.instances.items())))
    reordered.reverse = True
    third, _ = classify(tmp_path / "reordered", reordered, targets)
    expected = {name: row.hold_cell for name, row in first.items()}
    assert {name: row.hold_cell for name, row in again.items()} == expected
    assert {name: row.hold_cell for name, row in third.items()} == expected
    assert len(marked(first)) == 3


CLASSIFY_IN_PROCESS = """
import json, sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
import conftest
import test_spec_hold_cells as case
found = {}
block, targets = case.mixed_block(case.PLAIN_NAMES)
rows, _ = case.classify(Path(sys.argv[2]) / "mixed", block, targets)
found["mixed"] = case.marked(rows)
targets = {"zq": (0.0, 300.0), **{f"{name}_cap0/D": case.ROOMY for name in case.SCENE_BUFFERS}}
rows, _ = case.classify(Path(sys.argv[2]) / "scenes", case.scenes_block(), targets, overrides=case.SCENE_OVERRIDES)
found["scenes"] = case.marked(rows)
print(json.dumps(found, sort_keys=True))
"""


def test_classification_does_not_depend_on_the_process(tmp_path):
    # Set and dictionary orders of names change with the hash seed from one process to the next
    results = []
    for seed in ("1", "2", "3"):
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        environment = dict(os.environ, PYTHONHASHSEED=seed)
        done = subprocess.run([sys.executable, "-c", CLASSIFY_IN_PROCESS, str(Path(__file__).parent), str(folder)],
                              capture_output=True, text=True, env=environment, timeout=300)
        assert done.returncode == 0, done.stderr[-2000:]
        results.append(json.loads(done.stdout.strip().splitlines()[-1]))
    assert results[0] == {"mixed": ["other_family", "strong", "tight"], "scenes": ["func_fast", "test_fast"]}
    assert results[1] == results[0]
    assert results[2] == results[0]


# A whole pass: hold cells removed and kept, and the summary's counts
def directed_block():
    """Hold cells and other buffers, each on a path of its own.

    removed_hold drives eight flops from a weak inverter. Its removal hands 4 fF to the inverter, whose
    extra early delay covers the buffer's own delay, so its endpoints keep margin at the fast corner.
    kept_hold has the same start slack above floor with a single load and nothing to make up for its
    delay. slowed_hold sits behind an SL inverter, whose flavor steps add early delay in the rounds.
    """
    block = base_block()
    ends = {}
    ends["removed_hold"] = buffered(block, "removed_hold", loads=8, driver=INV_R)
    ends["kept_hold"] = buffered(block, "kept_hold", driver=INV_R)
    ends["slowed_hold"] = buffered(block, "slowed_hold", driver="INVx1_ASAP7_75t_SL")
    ends["slower_hold"] = buffered(block, "slower_hold", master=BUF_SL)
    ends["port_hold"] = buffered(block, "port_hold", from_port=True)
    ends["removed_plain"] = buffered(block, "removed_plain")
    ends["kept_plain"] = buffered(block, "kept_plain")
    return block, ends


# Start hold slack above floor less the buffer's own delay d, in ps (negative for a hold cell)
ABOVE_FLOOR = {"removed_hold": -3.0, "kept_hold": -3.0, "slowed_hold": -1.0, "slower_hold": -3.0, "port_hold": -3.0,
               "removed_plain": 250.0, "kept_plain": 0.5}
# The route margin is lowered so that the 9.7 ps that the inverter gains on 4 fF clears the margins
DIRECTED_CONFIG = [('null_spread = "spread/null.json"\n', ""), ("route = 10.0", "route = 2.0")]
DIRECTED_ROWS = {
    "removed_hold": ("remove", "-", "-", "yes"),
    "slowed_hold": ("remove", "-", "-", "yes"),
    "kept_hold": ("none", "hold_margin", BUF_R, "yes"),
    "slower_hold": ("flavor_up", "-", BUF_R, "yes"),
    "port_hold": ("none", "port_buffer", BUF_R, "yes"),
    "removed_plain": ("remove", "-", "-", "no"),
    "kept_plain": ("none", "hold_margin", BUF_R, "no"),
}


def directed_targets(block, ends):
    targets = {"zq": (0.0, 300.0)}
    for name, endpoints in ends.items():
        for endpoint in endpoints:
            targets[endpoint] = (500.0, HOLD_MARGIN_PS + own_delay(block, name) + ABOVE_FLOOR[name])
    return targets


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    assert header[-1] == "hold_cell"
    return {fields[0]: dict(zip(header, fields)) for fields in (line.split("\t") for line in lines[1:])}


def run_directed(folder, monkeypatch):
    folder.mkdir(parents=True, exist_ok=True)
    config_path = write_config(folder, DIRECTED_CONFIG)
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block, ends = directed_block()
    block.write_verilog(folder / "design" / "block.v")
    databases = Databases(folder / "stand_ins", folder / "design" / "block.odb", block,
                          directed_targets(block, ends))
    module = install(monkeypatch, databases, checked_inputs)
    out = folder / "out"
    module.run_pass(str(config_path), str(out))
    return databases, ends, out


@pytest.fixture(scope="module")
def directed(tmp_path_factory):
    # The stand-ins go as soon as the pass is done, so that later tests of the module get the real workers
    monkeypatch = pytest.MonkeyPatch()
    try:
        return run_directed(tmp_path_factory.mktemp("directed"), monkeypatch)
    finally:
        monkeypatch.undo()


@pytest.mark.parametrize("name", sorted(DIRECTED_ROWS))
def test_directed_report_row(directed, name):
    _, _, out = directed
    row = read_rows(out / "report.tsv")[name]
    assert (row["action"], row["reason"], row["final_master"], row["hold_cell"]) == DIRECTED_ROWS[name]


def test_directed_hold_cells_are_exactly_the_marked_rows(directed):
    _, _, out = directed
    rows = read_rows(out / "report.tsv")
    expected = sorted(name for name, values in DIRECTED_ROWS.items() if values[3] == "yes")
    assert sorted(name for name, row in rows.items() if row["hold_cell"] == "yes") == expected
    assert {row["hold_cell"] for row in rows.values()} == {"yes", "no"}


def test_directed_summary_counts(directed):
    _, _, out = directed
    counts = json.loads((out / "summary.json").read_text())["hold_cells"]
    assert counts == {"considered": 5, "removed": 2, "kept": {"flavor_up": 1, "hold_margin": 1, "port_buffer": 1}}


def test_directed_summary_adds_up_to_the_report(directed):
    _, _, out = directed
    counts = json.loads((out / "summary.json").read_text())["hold_cells"]
    assert counts["considered"] == counts["removed"] + sum(counts["kept"].values())
    rows = [row for row in read_rows(out / "report.tsv").values() if row["hold_cell"] == "yes"]
    removed = [row for row in rows if "remove" in row["action"].split("+")]
    kept = Counter(row["reason"] if row["reason"] != "-" else row["action"] for row in rows if row not in removed)
    assert (len(rows), len(removed), dict(kept)) == (counts["considered"], counts["removed"], counts["kept"])
    assert counts["considered"] == 5
    assert set(counts["kept"]) >= {"flavor_up", "port_buffer"}


@pytest.mark.parametrize("name", ["removed_hold", "slowed_hold"])
def test_removed_hold_cell_leaves_its_endpoints_above_floor(directed, name):
    databases, ends, _ = directed
    final = databases.outputs[-1][1]
    final_block, _ = databases.lookup(final)
    assert name not in final_block.instances
    for scene in SCENES:
        for endpoint in ends[name]:
            _, hold = databases.slack(final, scene, endpoint)
            # the start slack is above the 5 ps margin, so the floor is 5 ps, and a pass adds the 1 ps timer margin
            assert hold >= HOLD_MARGIN_PS + 1.0 - 0.1, (scene, endpoint)


def test_kept_hold_cell_would_break_its_floor(directed):
    databases, ends, _ = directed
    start, _ = databases.lookup(databases.start_database)
    trial = copy.deepcopy(start)
    trial.remove("kept_hold")
    path = databases.folder / "trial.odb"
    databases.record(path, trial, False)
    _, hold = databases.slack(path, "func_FF", ends["kept_hold"][0])
    assert hold < HOLD_MARGIN_PS


def test_directed_pass_repeats(directed, tmp_path, monkeypatch):
    _, _, first = directed
    _, _, again = run_directed(tmp_path, monkeypatch)
    assert (again / "report.tsv").read_text() == (first / "report.tsv").read_text()
    first_summary = json.loads((first / "summary.json").read_text())
    again_summary = json.loads((again / "summary.json").read_text())
    assert again_summary["hold_cells"] == first_summary["hold_cells"]
    assert (again / "changes.tcl").read_text() == (first / "changes.tcl").read_text()


# The rule on the tiny block's own start timing, against the rule applied here (needs make tiny)
def spec_hold_cells(config, libraries, design, timings, through_clock_pins=True):
    """Hold cells by the specification's rule, from the graph and the timing files alone."""
    typical = libraries[config.typical_corner.name]
    buffers = {}
    for name, instance in design.instances.items():
        cell = typical.cells.get(instance.master)
        if cell is None or cell.is_sequential:
            continue
        inputs, outputs = cell.inputs(), cell.outputs()
        if len(inputs) == 1 and len(outputs) == 1 and cell.function_of(outputs[0]) \
                and same_function(cell.function_of(outputs[0]), inputs[0]):
            buffers[name] = (inputs[0], outputs[0])
    clock_pins = set()
    for name, instance in design.instances.items():
        cell = typical.cells.get(instance.master)
        if cell is not None:
            clock_pins.update(f"{name}/{pin.name}" for pin in cell.pins.values() if pin.is_clock)
    fast = {corner.name for corner in config.corners if corner.role == "fast"}

    found = {}
    for scene, timing in sorted(timings.items()):
        if timing.corner not in fast:
            continue
        fanout, indegree = defaultdict(list), Counter()
        own = {}
        for source, target, _, delay_min in timing.arcs:
            if not math.isfinite(delay_min) or (not through_clock_pins and source in clock_pins):
                continue
            fanout[source].append((target, delay_min))
            indegree[target] += 1
            own[(source, target)] = delay_min
        pins = set(timing.pins) | set(fanout) | set(indegree)
        order = [pin for pin in sorted(pins) if indegree[pin] == 0]
        for pin in order:
            for target, _ in fanout[pin]:
                indegree[target] -= 1
                if indegree[target] == 0:
                    order.append(target)
        assert len(order) == len(pins), f"{scene}: the timing graph has a loop"

        # least h0 - floor - A(e) + D(p, e) over the hold endpoints reached from each pin
        least = {}
        for pin in reversed(order):
            best = math.inf
            if pin in timing.endpoints:
                hold = timing.endpoints[pin][1]
                if math.isfinite(hold):
                    best = hold - min(hold, config.margins.hold) - timing.pins[pin].arr_min
            for target, delay in fanout[pin]:
                best = min(best, delay + least[target])
            least[pin] = best

        for name, (input_pin, output_pin) in buffers.items():
            output = f"{name}/{output_pin}"
            net = design.pins[output].net if output in design.pins else None
            if net is None or design.nets[net].clock or (f"{name}/{input_pin}", output) not in own:
                continue
            room = timing.pins[output].arr_min + least[output]
            delay = own[(f"{name}/{input_pin}", output)]
            if room < delay:
                found.setdefault(name, []).append((scene, room, delay))
    return found


@pytest.fixture(scope="module")
def tiny_start(tmp_path_factory):
    for path in (TINY_BUILD / "tiny_alu.odb", TINY_BUILD / "tiny_alu.v", TINY_BUILD / "spef" / "FF.spef"):
        assert path.is_file(), f"{path} is missing: run make tiny"
    config = load_config(str(TINY_CASE / "tiny.toml"))
    libraries = check.read_libraries(config)
    single_view = check.single_view_masters(config, libraries)
    families = build_families(libraries[config.typical_corner.name].cells_by_flavor(), config.cells.pattern,
                              config.cells.dont_use, None)
    folder = tmp_path_factory.mktemp("tiny_hold")

    # three workers at a time
    scenes = list(config.scenes)
    graphs, timings = {}, {}
    for group in (scenes[:3], scenes[3:]):
        workers = []
        for mode, corner in group:
            name = f"{mode.name}_{corner.name}"
            settings = worker.scene_settings(config, mode, corner, single_view)
            (folder / name).mkdir()
            worker.write_scene(folder / name / "scene.tcl", name, mode.name, corner.name, settings)
            workers.append(worker.Worker(name, mode.name, corner.name, folder / name, settings))
        pool = worker.WorkerPool(workers)
        try:
            pool.start()
            pool.load()
            for item in workers:
                if item.mode not in graphs:
                    graphs[item.mode] = item.folder / "graph.tsv"
                    item.graph(graphs[item.mode])
                item.timing(item.folder / "start.tsv")
                timings[item.name] = SceneTiming.from_file(str(item.folder / "start.tsv"), item.name, item.mode,
                                                           item.corner)
        finally:
            pool.quit()

    design = Design.from_graph_files([str(graphs[mode.name]) for mode in config.modes])
    engine = Engine(design, libraries, families, Settings.from_config(config), single_view=single_view)
    engine.snapshot(timings)
    rows = {row.instance: row for row in engine.records()}
    return config, libraries, design, timings, rows


def test_tiny_hold_cells_follow_the_rule(tiny_start):
    config, libraries, design, timings, rows = tiny_start
    expected = spec_hold_cells(config, libraries, design, timings)
    assert expected, "the rule finds no hold cell on the tiny block"
    assert marked(rows) == sorted(expected)


def test_tiny_hold_cell_count(tiny_start):
    # The specification's pass on the tiny fixture marks 32 hold cells, 15 of them with a port on a net
    config, libraries, design, timings, rows = tiny_start
    held = marked(rows)
    port_nets = design.port_nets()
    at_ports = [name for name in held if {pin.net for pin in design.instances[name].pins.values()} & port_nets]
    assert (len(held), len(at_ports)) == (32, 15)
