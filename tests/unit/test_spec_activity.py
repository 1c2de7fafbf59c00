"""Workload activity: pin duties from a SAIF or OpenSTA file weight the leakage states as the judge does."""

import contextlib
import hashlib
import importlib
import io
import json
import os
import pkgutil
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass
from functools import cached_property
from pathlib import Path

import pytest

import strathspey as package
from conftest import LIBERTY, ROOT
from blocks import HEIGHT_UM
from fakes2 import Databases, install
from harness import DFF, base_block, write_config
from strathspey import check, cli
from strathspey.check import DatabaseView
from strathspey.design import Design

REAL_CHECK = check.check_inputs
TINY = ROOT / "tests" / "cases" / "tiny"
BUILD = ROOT / "build" / "tiny"
SCENES = ("func_SS", "func_TT", "func_FF", "test_SS", "test_TT", "test_FF")
DURATION = 10000

# Leakage states by family, as factors of the master's figure. NOR2 keeps its cell_leakage_power, which
# then covers the share of time in which neither state holds. AND2 names only its inputs.
STATES = {
    "AND2": ([("!A * !B", 0.7), ("!A * B", 0.9), ("A * !B", 1.1), ("A * B", 1.3)], False),
    "INV": ([("A * !Y", 0.8), ("!A * Y", 1.2)], False),
    "BUF": ([("A * Y", 0.6), ("!A * !Y", 1.4)], False),
    "NAND2": ([("!A * !B * Y", 0.5), ("!A * B * Y", 1.0), ("A * !B * Y", 1.5), ("A * B * !Y", 2.0)], False),
    "NOR2": ([("!A * !B * Y", 0.5), ("A * !B * !Y", 1.5)], True),
}
CELL = re.compile(r"cell \((?P<name>\w+)\) \{\n(?P<indent> +)area : (?P<area>[0-9.]+);\n"
                  r" +cell_leakage_power : (?P<value>[0-9.eE+-]+);\n")


def family(master):
    return re.match(r"^([A-Za-z0-9]+?)x[0-9]", master).group(1)


@dataclass
class Cells:
    folder: Path
    figure: dict
    area: dict


def activity_liberty(folder):
    """The unit cells, with leakage states on every inverter, buffer, AND2, NAND2 and NOR2."""
    folder.mkdir(parents=True, exist_ok=True)
    figure, area = {}, {}

    def rewrite(match):
        name, value = match["name"], float(match["value"])
        figure[name], area[name] = value, float(match["area"])
        if family(name) not in STATES:
            return match.group(0)
        states, keeps_cell_figure = STATES[family(name)]
        indent = match["indent"]
        lines = [f"cell ({name}) {{", f"{indent}area : {match['area']};"]
        if keeps_cell_figure:
            lines.append(f"{indent}cell_leakage_power : {match['value']};")
        for when, factor in states:
            lines.append(f'{indent}leakage_power () {{ when : "{when}"; value : {factor * value:.9g}; '
                         f'related_pg_pin : VDD; }}')
        if not keeps_cell_figure:
            lines.append(f"{indent}leakage_power () {{ value : {value:.9g}; related_pg_pin : VDD; }}")
        return "\n".join(lines) + "\n"

    for flavor in ("R", "L", "SL"):
        source = (LIBERTY / f"cells_{flavor}.lib").read_text()
        text, count = CELL.subn(rewrite, source)
        assert count == source.count("  cell ("), f"cells_{flavor}.lib: only {count} cells matched"
        (folder / f"cells_{flavor}.lib").write_text(text)
    return Cells(folder, figure, area)


# The judge's rule, worked by hand
def chance(condition, duty):
    """Chance that a product of pins holds, with every pin independent and high for its duty."""
    value = 1.0
    for literal in condition.split("*"):
        literal = literal.strip()
        high = duty[literal.lstrip("!")]
        value *= 1.0 - high if literal.startswith("!") else high
    return value


def judged(cells, master, duty):
    states, keeps_cell_figure = STATES[family(master)]
    figure = cells.figure[master]
    chances = [chance(when, duty) for when, _ in states]
    total = sum(share * factor * figure for share, (_, factor) in zip(chances, states))
    if keeps_cell_figure:
        total += figure * (1.0 - sum(chances))
    return total


# Test block
# Every state cell sits between a launch and a capture register on nets of its own. ck buffers the clock,
# bus\[3\] is a net as the database holds a bit of an escaped identifier, and pb[2] a bit of a bus port. rm
# and rx are buffers with room to go. No file names the output net of rm, and the files give the output net
# of rx another duty than its input net, so that its load sees a different duty once it is removed.
NET_DUTY = {
    "clkb": 0.7, "nd_a": 0.3, "nd_b": 0.85, "nd_y": 0.6, "dv_a": 0.45, "dv_b": 0.2, "pt_a": 0.55,
    "nr_a": 0.25, "nr_b": 0.4, "nr_y": 0.45, "zz_y": 0.5, "bus\\[3\\]": 1.0, "bi_y": 0.0, "po_y": 0.7,
    "pq_y": 0.15, "rm_a": 0.9, "rm_y": 0.35, "ds_a": 0.65, "ds_b": 0.1, "ds_y": 0.75, "an_a": 0.6,
    "an_b": 0.35, "an_y": 0.21, "rx_a": 0.75, "rx_b": 0.5, "rx_y": 0.3,
}
PORT_DUTY = {"clk": 0.8, "pa": 0.25, "pb[2]": 0.65}
NO_DUTY = "zz_a"

# Duties that the file gives, or that follow from it, on the state pins
START_DUTY = {
    "ck": {"A": 0.8, "Y": 0.7},
    "nd": {"A": 0.3, "B": 0.85, "Y": 0.6},
    "dv": {"A": 0.45, "B": 0.2, "Y": 1.0 - 0.45 * 0.2},
    "nr": {"A": 0.25, "B": 0.4, "Y": 0.45},
    "bi": {"A": 1.0, "Y": 0.0},
    "po": {"A": 0.25, "Y": 0.7},
    "pq": {"A": 0.65, "Y": 0.15},
    "rm": {"A": 0.9, "Y": 0.9},
    "ds": {"A": 0.65, "B": 0.1, "Y": 0.75},
    "an": {"A": 0.6, "B": 0.35},
    "rx": {"A": 0.75, "Y": 0.5},
    "rx_ld": {"A": 0.5, "Y": 0.3},
}
UNWEIGHTED = ("pt", "zz")
LOAD_OF_REMOVED = "rm_ld"
FINAL_DUTY = {LOAD_OF_REMOVED: {"A": 0.9, "Y": 0.35}, "rx_ld": {"A": 0.75, "Y": 0.3}}


def stage(block, name, master, inputs, output):
    for net in inputs.values():
        if net not in block.ports:
            block.cell(f"launch_{name}_{len(block.instances)}", DFF, CLK="clk", D="din", QN=net)
    block.cell(name, master, **inputs, Y=output)
    block.cell(f"capture_{name}", DFF, CLK="clk", D=output, QN=f"{name}_q")


def activity_block(clock_buffer=True):
    block = base_block()
    block.port("din", "input")
    block.port("pa", "input")
    block.port("pb[2]", "input")
    if clock_buffer:
        block.cell("ck", "BUFx2_ASAP7_75t_L", A="clk", Y="clkb")
        block.clock("clkb")
        block.cell("ffc", DFF, CLK="clkb", D="din", QN="ffc_q")
    stage(block, "nd", "NAND2x1_ASAP7_75t_SL", {"A": "nd_a", "B": "nd_b"}, "nd_y")
    stage(block, "dv", "NAND2x1_ASAP7_75t_SL", {"A": "dv_a", "B": "dv_b"}, "dv_y")
    stage(block, "pt", "NAND2x1_ASAP7_75t_SL", {"A": "pt_a", "B": "pt_b"}, "pt_y")
    stage(block, "nr", "NOR2x1_ASAP7_75t_SL", {"A": "nr_a", "B": "nr_b"}, "nr_y")
    stage(block, "zz", "INVx1_ASAP7_75t_SL", {"A": "zz_a"}, "zz_y")
    stage(block, "bi", "INVx1_ASAP7_75t_SL", {"A": "bus\\[3\\]"}, "bi_y")
    stage(block, "po", "INVx1_ASAP7_75t_SL", {"A": "pa"}, "po_y")
    stage(block, "pq", "INVx1_ASAP7_75t_SL", {"A": "pb[2]"}, "pq_y")
    stage(block, "ds", "NAND2x2_ASAP7_75t_SL", {"A": "ds_a", "B": "ds_b"}, "ds_y")
    stage(block, "an", "AND2x2_ASAP7_75t_SL", {"A": "an_a", "B": "an_b"}, "an_y")
    block.cell("launch_rm", DFF, CLK="clk", D="din", QN="rm_a")
    block.cell("rm", "BUFx2_ASAP7_75t_R", A="rm_a", Y="rm_b")
    block.cell(LOAD_OF_REMOVED, "INVx1_ASAP7_75t_R", A="rm_b", Y="rm_y")
    block.cell("capture_rm", DFF, CLK="clk", D="rm_y", QN="rm_q")
    block.cell("launch_rx", DFF, CLK="clk", D="din", QN="rx_a")
    block.cell("rx", "BUFx2_ASAP7_75t_R", A="rx_a", Y="rx_b")
    block.cell("rx_ld", "INVx1_ASAP7_75t_R", A="rx_b", Y="rx_y")
    block.cell("capture_rx", DFF, CLK="clk", D="rx_y", QN="rx_q")
    return block


# Workload files
def saif_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def saif_times(duty):
    return f"(T0 {round((1 - duty) * DURATION)}) (T1 {round(duty * DURATION)}) (TX 0) (TZ 0) (TC 12) (IG 0)"


def saif(nets=NET_DUTY, ports=PORT_DUTY, header=False, extra_net_lines=()):
    lines = ["(SAIFILE"]
    if header:
        lines += ['(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(PROGRAM_NAME "testbench")',
                  '(VERSION "1.0")', "(DIVIDER / )", "(TIMESCALE 1 ps)"]
    lines += [f"(DURATION {DURATION})", "(INSTANCE block", "  (PORT"]
    for name, duty in ports.items():
        if name == "pa":
            # 40% of the time unknown, which the duty leaves out
            lines.append(f"    ({saif_name(name)} (T0 4500) (T1 1500) (TX 4000) (TZ 0) (TC 30) (IG 0))")
        else:
            lines.append(f"    ({saif_name(name)} {saif_times(duty)})")
    lines += ["  )", "  (NET"]
    for name, duty in nets.items():
        if name == "nr_y":
            # one entry over three lines, as some simulators write them
            lines += [f"    ({name}", f"      {saif_times(duty)}", "    )"]
        else:
            lines.append(f"    ({saif_name(name)} {saif_times(duty)})")
    lines.append(f"    ({NO_DUTY} (T0 0) (T1 0) (TX {DURATION}) (TZ 0) (TC 0) (IG 0))")
    lines += list(extra_net_lines)
    lines += ["  )", ")", ")"]
    return "\n".join(lines) + "\n"


def opensta(block, nets=NET_DUTY, ports=PORT_DUTY):
    """The same duties as set_power_activity commands on every pin of each net."""
    connections = block.nets()
    lines = ["# workload duties from the power sign-off run", ""]
    for name, duty in ports.items():
        if "[" in name:
            # a bus bit goes by the pins on its net
            pins = connections[name]["loads"]
            lines.append(f"set_power_activity -pins {{{' '.join(pins)}}} -duty {duty:g}")
        else:
            lines.append(f"set_power_activity -input_ports {{{name}}} -activity 0.1 -duty {duty:g}")
    lines.append("")
    for index, (name, duty) in enumerate(nets.items()):
        entry = connections[name]
        pins = [pin for pin in [entry["driver"], *entry["loads"]] if pin and pin not in block.ports]
        activity = f" -activity {0.05 * (index + 1):g}" if index % 2 else ""
        lines.append(f"set_power_activity -pins {{{' '.join(pins)}}}{activity} -duty {duty:g}")
    return "\n".join(lines) + "\n"


# Stand-ins for OpenROAD in step 1, the workers and the router
def database_view(block, cells):
    view = DatabaseView()
    view.masters = {name: (area / HEIGHT_UM, HEIGHT_UM, "CORE", 3) for name, area in cells.area.items()}
    view.instances = {name: (instance.master, "PLACED") for name, instance in block.instances.items()}
    view.pins = {(name, pin): net for name, instance in block.instances.items() for pin, net in instance.pins.items()}
    view.nets = {net: ("SIGNAL", (1 if entry["driver"] else 0) + len(entry["loads"]), True)
                 for net, entry in block.nets().items()}
    view.ports = {name: (name, direction) for name, direction in block.ports.items()}
    return view


def replace_openroad_in_step_one(monkeypatch, view, block, folder):
    """Step 1 runs as it is, except where it would start OpenROAD or read the empty stand-in files."""
    for module_info in pkgutil.iter_modules(package.__path__):
        if module_info.name != "__main__":
            importlib.import_module(f"strathspey.{module_info.name}")

    def constraints(config, single_view, openroad="openroad", graph=False):
        if not graph:
            return None
        with tempfile.TemporaryDirectory() as scratch:
            path = Path(scratch) / "check_graph.tsv"
            block.write_graph(path)
            return Design.from_graph_files([str(path)])

    stand_ins = {
        check.read_database: lambda path, openroad="openroad": view,
        check.check_constraints: constraints,
        check.check_spef: lambda path, database: 1,
        check.check_netlist: lambda path, database: None,
    }
    for name, module in list(sys.modules.items()):
        if name != "strathspey" and not name.startswith("strathspey."):
            continue
        for attribute, value in list(vars(module).items()):
            try:
                replacement = stand_ins.get(value) if callable(value) else None
            except TypeError:
                continue
            if replacement is not None:
                monkeypatch.setattr(module, attribute, replacement)


@dataclass
class Setup:
    folder: Path
    config: Path
    cells: Cells
    block: object
    databases: Databases
    activity: Path | None


def prepare(folder, monkeypatch, activity=None, file_name="activity.saif", block=None):
    """A unit configuration with the state cells, and with [power] naming the activity text if given."""
    folder.mkdir(parents=True, exist_ok=True)
    cells = activity_liberty(folder / "liberty")
    monkeypatch.setenv("UNIT_LIBERTY", str(cells.folder))
    config = write_config(folder, (('macro_liberty = ["macro/ram_SS.lib"]', "macro_liberty = []"),
                                   ('macro_liberty = ["macro/ram_TT.lib"]', "macro_liberty = []")))
    (folder / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": 2.0} for scene in SCENES}))
    path = None
    if activity is not None:
        path = folder / file_name
        if isinstance(activity, bytes):
            path.write_bytes(activity)
        else:
            path.write_text(activity)
        config.write_text(config.read_text() + f'\n[power]\nactivity = "{file_name}"\n')

    block = block or activity_block()
    block.write_verilog(folder / "design" / "block.v")
    replace_openroad_in_step_one(monkeypatch, database_view(block, cells), block, folder / "stand_ins")
    databases = Databases(folder / "stand_ins", folder / "design" / "block.odb", block, {"zq": (0.0, 300.0)})
    install(monkeypatch, databases, REAL_CHECK)
    return Setup(folder, config, cells, block, databases, path)


def strathspey(*args):
    """The command line in this process: exit status and standard error."""
    error, output = io.StringIO(), io.StringIO()
    with contextlib.redirect_stderr(error), contextlib.redirect_stdout(output):
        status = cli.main([str(arg) for arg in args])
    return status, error.getvalue(), output.getvalue()


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {row["instance"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:])}


@dataclass
class Pass:
    """A pass on the stand-ins. Its report and summary are read in the test, which fails there if it did not run."""
    setup: Setup
    status: int
    stderr: str
    out: Path

    @property
    def cells(self):
        return self.setup.cells

    @cached_property
    def rows(self):
        assert self.status == 0, f"recover exited {self.status}: {self.stderr}"
        return read_rows(self.out / "report.tsv")

    @cached_property
    def summary(self):
        assert self.status == 0, f"recover exited {self.status}: {self.stderr}"
        return json.loads((self.out / "summary.json").read_text())


def run_pass(folder, monkeypatch, activity=None, file_name="activity.saif", block=None):
    setup = prepare(folder, monkeypatch, activity, file_name, block)
    out = folder / "out"
    status, stderr, _ = strathspey("recover", setup.config, "--out", out)
    return Pass(setup, status, stderr, out)


def start_figure(result, name, duty=None):
    """What the report must give at the start: weighted where every state pin has a duty, else the master's."""
    row = result.rows[name]
    master = row["start_master"]
    if duty is not None and family(master) in STATES:
        return judged(result.cells, master, duty)
    return result.cells.figure[master]


def expected_start(result):
    """Every row's start figure, with the load of the removed buffer as its row gives it (see below)."""
    expected = {}
    for name in result.rows:
        if name == LOAD_OF_REMOVED:
            continue
        expected[name] = start_figure(result, name, START_DUTY.get(name))
    return expected


def assert_load_of_removed_at_start(result):
    # Its input net is in no file. Whether the buffer's derived output duty reaches the loads on its net is
    # not settled, so either reading is accepted here.
    value = float(result.rows[LOAD_OF_REMOVED]["leakage_start_nw"])
    master = result.rows[LOAD_OF_REMOVED]["start_master"]
    readings = [result.cells.figure[master], judged(result.cells, master, FINAL_DUTY[LOAD_OF_REMOVED])]
    assert any(value == pytest.approx(reading, rel=1e-5) for reading in readings), (value, readings)
    return value


# Passes shared by the tests below
@pytest.fixture(scope="module")
def saif_pass(tmp_path_factory):
    # The SAIF text goes to a file named like a Tcl script, so that only its content tells the format
    with pytest.MonkeyPatch.context() as monkeypatch:
        yield run_pass(tmp_path_factory.mktemp("saif"), monkeypatch, saif(), "workload.tcl")


@pytest.fixture(scope="module")
def opensta_pass(tmp_path_factory):
    with pytest.MonkeyPatch.context() as monkeypatch:
        yield run_pass(tmp_path_factory.mktemp("opensta"), monkeypatch, opensta(activity_block()), "workload.saif")


# SAIF
def test_saif_net_and_port_duties_weight_the_states(saif_pass):
    for name in ("nd", "nr", "bi", "po", "pq", "an"):
        assert float(saif_pass.rows[name]["leakage_start_nw"]) == pytest.approx(
            start_figure(saif_pass, name, START_DUTY[name]), rel=1e-5), name


def test_saif_nand_worked_by_hand(saif_pass):
    # NAND2x1 in SL leaks 500 nW as a master; A, B and Y are high 0.3, 0.85 and 0.6 of the time
    a, b, y = 0.3, 0.85, 0.6
    figure = saif_pass.cells.figure["NAND2x1_ASAP7_75t_SL"]
    expected = figure * (0.5 * (1 - a) * (1 - b) * y + 1.0 * (1 - a) * b * y + 1.5 * a * (1 - b) * y
                         + 2.0 * a * b * (1 - y))
    assert figure == pytest.approx(500.0)
    assert float(saif_pass.rows["nd"]["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)


def test_saif_nor_keeps_cell_figure_for_the_time_no_state_holds(saif_pass):
    a, b, y = 0.25, 0.4, 0.45
    figure = saif_pass.cells.figure["NOR2x1_ASAP7_75t_SL"]
    first, second = (1 - a) * (1 - b) * y, a * (1 - b) * (1 - y)
    expected = 0.5 * figure * first + 1.5 * figure * second + figure * (1 - first - second)
    assert float(saif_pass.rows["nr"]["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)


def test_saif_duty_leaves_out_unknown_time(saif_pass):
    # pa: T0 4500, T1 1500 and TX 4000 give 0.25, not 1500 / DURATION
    figure = saif_pass.cells.figure["INVx1_ASAP7_75t_SL"]
    expected = figure * (0.8 * 0.25 * (1 - 0.7) + 1.2 * (1 - 0.25) * 0.7)
    assert float(saif_pass.rows["po"]["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)


def test_saif_escaped_names_are_found(saif_pass):
    # bus\[3\] is held escaped by the database, pb[2] is a bus bit; both are written escaped in the SAIF
    figure = saif_pass.cells.figure["INVx1_ASAP7_75t_SL"]
    assert float(saif_pass.rows["bi"]["leakage_start_nw"]) == pytest.approx(0.8 * figure, rel=1e-5)
    expected = figure * (0.8 * 0.65 * (1 - 0.15) + 1.2 * (1 - 0.65) * 0.15)
    assert float(saif_pass.rows["pq"]["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)


def test_file_duty_wins_over_the_clock_half(saif_pass):
    figure = saif_pass.cells.figure["BUFx2_ASAP7_75t_L"]
    expected = figure * (0.6 * 0.8 * 0.7 + 1.4 * 0.2 * 0.3)
    assert expected != pytest.approx(figure / 2, rel=1e-3)
    row = saif_pass.rows["ck"]
    assert row["reason"] == "clock_network"
    assert float(row["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)


def test_output_duty_derived_when_all_inputs_have_duties(saif_pass):
    # dv: A 0.45 and B 0.2 from the file, so Y is high 1 - 0.45 * 0.2 of the time
    a, b = 0.45, 0.2
    y = 1 - a * b
    figure = saif_pass.cells.figure["NAND2x1_ASAP7_75t_SL"]
    expected = figure * (0.5 * (1 - a) * (1 - b) * y + 1.0 * (1 - a) * b * y + 1.5 * a * (1 - b) * y
                         + 2.0 * a * b * (1 - y))
    assert float(saif_pass.rows["dv"]["leakage_start_nw"]) == pytest.approx(expected, rel=1e-5)
    # pt has B without a duty, so it keeps its master's figure
    assert float(saif_pass.rows["pt"]["leakage_start_nw"]) == pytest.approx(figure, rel=1e-5)


def test_net_without_time_gets_no_duty(saif_pass):
    # zz_a has T0 + T1 of zero: the pass runs, and zz keeps its master's figure
    assert saif_pass.status == 0, saif_pass.stderr
    figure = saif_pass.cells.figure[saif_pass.rows["zz"]["start_master"]]
    assert float(saif_pass.rows["zz"]["leakage_start_nw"]) == pytest.approx(figure, rel=1e-5)


def test_summary_sums_use_the_file_duties(saif_pass):
    expected = expected_start(saif_pass)
    for name, value in expected.items():
        assert float(saif_pass.rows[name]["leakage_start_nw"]) == pytest.approx(value, rel=1e-5), name
    total = sum(expected.values()) + assert_load_of_removed_at_start(saif_pass)
    assert saif_pass.summary["standard_cell_leakage_start_nw"] == pytest.approx(total, rel=1e-6)
    assert saif_pass.summary["leakage_start_nw"] == pytest.approx(total, rel=1e-6)


def test_saif_summary_gives_the_file_hash(saif_pass):
    activity = saif_pass.summary.get("activity")
    assert isinstance(activity, dict), f"summary.json has no activity: {sorted(saif_pass.summary)}"
    digest = hashlib.sha256(saif_pass.setup.activity.read_bytes()).hexdigest()
    assert digest in [str(value).lower() for value in activity.values()]


# Moves keep the duties
def test_flavor_step_and_downsize_priced_with_the_same_duties(saif_pass):
    moved = 0
    for name in ("nd", "nr", "bi", "po", "pq", "dv", "ds", "an"):
        row = saif_pass.rows[name]
        expected = judged(saif_pass.cells, row["final_master"], START_DUTY[name])
        assert float(row["leakage_final_nw"]) == pytest.approx(expected, rel=1e-5), name
        moved += row["action"] != "none"
    assert "flavor_up" in saif_pass.rows["nd"]["action"]
    assert "downsize" in saif_pass.rows["ds"]["action"] or "flavor_up" in saif_pass.rows["ds"]["action"]
    assert moved >= 5


def test_removed_buffer_loads_see_its_input_net_duty(saif_pass):
    assert saif_pass.rows["rm"]["action"] == "remove"
    assert float(saif_pass.rows["rm"]["leakage_start_nw"]) == pytest.approx(
        judged(saif_pass.cells, "BUFx2_ASAP7_75t_R", START_DUTY["rm"]), rel=1e-5)
    row = saif_pass.rows[LOAD_OF_REMOVED]
    assert row["final_master"] == "INVx1_ASAP7_75t_R"
    expected = judged(saif_pass.cells, "INVx1_ASAP7_75t_R", FINAL_DUTY[LOAD_OF_REMOVED])
    assert expected != pytest.approx(saif_pass.cells.figure["INVx1_ASAP7_75t_R"], rel=1e-3)
    assert float(row["leakage_final_nw"]) == pytest.approx(expected, rel=1e-5)


def test_removed_buffer_loads_leave_their_own_net_duty(saif_pass):
    # rx_b is high half the time by the file and rx_a 0.75, so the load of rx leaks less once rx is gone
    assert saif_pass.rows["rx"]["action"] == "remove"
    row = saif_pass.rows["rx_ld"]
    start = judged(saif_pass.cells, "INVx1_ASAP7_75t_R", START_DUTY["rx_ld"])
    final = judged(saif_pass.cells, "INVx1_ASAP7_75t_R", FINAL_DUTY["rx_ld"])
    assert final != pytest.approx(start, rel=1e-3)
    assert float(row["leakage_start_nw"]) == pytest.approx(start, rel=1e-5)
    assert row["final_master"] == "INVx1_ASAP7_75t_R"
    assert float(row["leakage_final_nw"]) == pytest.approx(final, rel=1e-5)


def test_final_sum_uses_the_same_duties(saif_pass):
    total = 0.0
    for name, row in saif_pass.rows.items():
        master = row["final_master"]
        if master == "-":
            assert float(row["leakage_final_nw"]) == 0.0
            continue
        duty = FINAL_DUTY.get(name, START_DUTY.get(name))
        expected = judged(saif_pass.cells, master, duty) if duty and family(master) in STATES \
            else saif_pass.cells.figure[master]
        assert float(row["leakage_final_nw"]) == pytest.approx(expected, rel=1e-5), name
        total += expected
    assert saif_pass.summary["standard_cell_leakage_final_nw"] == pytest.approx(total, rel=1e-6)


# OpenSTA set_power_activity
def test_opensta_pins_and_input_ports_weight_the_states(opensta_pass):
    expected = expected_start(opensta_pass)
    for name, value in expected.items():
        assert float(opensta_pass.rows[name]["leakage_start_nw"]) == pytest.approx(value, rel=1e-5), name
    weighted = [name for name in START_DUTY if abs(expected[name] - opensta_pass.cells.figure[
        opensta_pass.rows[name]["start_master"]]) > 1e-6]
    assert len(weighted) >= 8


def test_both_formats_give_the_same_figures(saif_pass, opensta_pass):
    columns = ("start_master", "leakage_start_nw")
    assert {name: [row[column] for column in columns] for name, row in saif_pass.rows.items()} == \
        {name: [row[column] for column in columns] for name, row in opensta_pass.rows.items()}
    assert saif_pass.summary["standard_cell_leakage_start_nw"] == pytest.approx(
        opensta_pass.summary["standard_cell_leakage_start_nw"], rel=1e-9)


def count_block():
    return activity_block(clock_buffer=False)


COUNT_FILE = """\
# nd, zz and an fully, pt only on A
set_power_activity -pins {nd/A nd/B nd/Y} -duty 0.5
set_power_activity -pins {an/A an/B an/Y} -activity 0.3 -duty 0.5
set_power_activity -pins {zz/A zz/Y} -activity 0.2 -duty 0.4

set_power_activity -pins {pt/A} -duty 0.3
set_power_activity -pins {capture_nd/D} -activity 0.01 -duty 0.5
# names that the design does not hold
set_power_activity -pins {ghost/A nd/Q} -duty 0.5
"""


def activity_figure(activity, words, value):
    """The figure whose key holds one of words equals value, where the key names it; value is there anyway."""
    keyed = [key for key in activity if any(word in key.lower() for word in words)]
    if len(keyed) == 1:
        assert activity[keyed[0]] == value, (keyed[0], activity)
    assert value in activity.values(), (value, activity)


def test_summary_activity_figures(tmp_path, monkeypatch):
    result = run_pass(tmp_path, monkeypatch, COUNT_FILE, "counts.tcl", count_block())
    activity = result.summary.get("activity")
    assert isinstance(activity, dict), f"summary.json has no activity: {sorted(result.summary)}"
    digest = hashlib.sha256(COUNT_FILE.encode()).hexdigest()
    assert digest in [str(value).lower() for value in activity.values()]
    # 12 pins named and 10 of them in the design. 8 of those are state pins (the output of an is named in no
    # state, and capture_nd has none), and 3 instances (nd, zz and an) are weighted.
    activity_figure(activity, ("named",), 12)
    activity_figure(activity, ("found",), 10)
    activity_figure(activity, ("state",), 8)
    activity_figure(activity, ("weighted", "instances"), 3)
    figure = result.cells.figure
    assert float(result.rows["nd"]["leakage_start_nw"]) == pytest.approx(
        judged(result.cells, "NAND2x1_ASAP7_75t_SL", {"A": 0.5, "B": 0.5, "Y": 0.5}), rel=1e-5)
    assert float(result.rows["zz"]["leakage_start_nw"]) == pytest.approx(
        judged(result.cells, "INVx1_ASAP7_75t_SL", {"A": 0.4, "Y": 0.4}), rel=1e-5)
    assert float(result.rows["pt"]["leakage_start_nw"]) == pytest.approx(figure["NAND2x1_ASAP7_75t_SL"])


# Without a workload
def test_no_power_table_gives_todays_figures(tmp_path, monkeypatch):
    today = run_pass(tmp_path / "without", monkeypatch)
    for name, row in today.rows.items():
        # Only the clock buffer is weighted, at one half on both pins
        for column, master in (("leakage_start_nw", row["start_master"]), ("leakage_final_nw", row["final_master"])):
            if master == "-":
                continue
            expected = judged(today.cells, master, {"A": 0.5, "Y": 0.5}) if name == "ck" \
                else today.cells.figure[master]
            assert float(row[column]) == pytest.approx(expected, rel=1e-5), (name, column)

    # A file that names nothing the design holds changes no figure
    nothing = run_pass(tmp_path / "nothing", monkeypatch, "set_power_activity -pins {ghost/A} -duty 0.9\n",
                       "nothing.tcl")
    for key in ("leakage_start_nw", "standard_cell_leakage_start_nw", "leakage_final_nw",
                "standard_cell_leakage_final_nw"):
        assert nothing.summary[key] == today.summary[key], key
    columns = ("final_master", "leakage_start_nw", "leakage_final_nw")
    assert {name: [row[column] for column in columns] for name, row in nothing.rows.items()} == \
        {name: [row[column] for column in columns] for name, row in today.rows.items()}


def test_survey_uses_the_file_duties(tmp_path, monkeypatch):
    setup = prepare(tmp_path, monkeypatch, saif(), "workload.saif")
    out = tmp_path / "survey"
    status, stderr, _ = strathspey("survey", setup.config, "--out", out)
    assert status == 0, stderr
    result = json.loads((out / "survey.json").read_text())
    rows = {name: {"start_master": instance.master} for name, instance in setup.block.instances.items()}
    expected = 0.0
    for name, row in rows.items():
        master = row["start_master"]
        duty = START_DUTY.get(name)
        expected += judged(setup.cells, master, duty) if duty and family(master) in STATES else setup.cells.figure[master]
    load = setup.cells.figure["INVx1_ASAP7_75t_R"]
    readings = [expected, expected - load + judged(setup.cells, "INVx1_ASAP7_75t_R", FINAL_DUTY[LOAD_OF_REMOVED])]
    assert any(result["leakage_nw"] == pytest.approx(reading, rel=1e-6) for reading in readings), \
        (result["leakage_nw"], readings)


# Nested scopes and the simulator's header
HIERARCHY_SAIF = """\
(SAIFILE
(DURATION 1000)
(INSTANCE block
  (NET
    (din (T0 500) (T1 500))
  )
  (INSTANCE u_sub
    (NET
      (a (T0 300) (T1 700) (TX 0))
      (y (T0 700) (T1 300) (TX 0))
    )
    (INSTANCE u_leaf
      (NET
        (a (T0 900) (T1 100))
        (y (T0 100) (T1 900))
      )
    )
  )
  (INSTANCE u_regs\\[3\\]
    (NET
      (a (T0 400) (T1 600))
      (y (T0 600) (T1 400))
    )
  )
)
)
"""


def hierarchy_block():
    block = base_block()
    block.port("din", "input")
    for scope in ("u_sub", "u_sub/u_leaf", "u_regs\\[3\\]"):
        block.cell(f"{scope}/launch", DFF, CLK="clk", D="din", QN=f"{scope}/a")
        block.cell(f"{scope}/inv", "INVx1_ASAP7_75t_R", A=f"{scope}/a", Y=f"{scope}/y")
        block.cell(f"{scope}/capture", DFF, CLK="clk", D=f"{scope}/y", QN=f"{scope}/q")
    return block


def test_saif_nested_scopes_name_hierarchical_nets(tmp_path, monkeypatch):
    result = run_pass(tmp_path, monkeypatch, HIERARCHY_SAIF, "hierarchy.saif", hierarchy_block())
    for scope, duty in (("u_sub", {"A": 0.7, "Y": 0.3}), ("u_sub/u_leaf", {"A": 0.1, "Y": 0.9}),
                        ("u_regs\\[3\\]", {"A": 0.6, "Y": 0.4})):
        row = result.rows[f"{scope}/inv"]
        assert float(row["leakage_start_nw"]) == pytest.approx(
            judged(result.cells, "INVx1_ASAP7_75t_R", duty), rel=1e-5), scope


def test_saif_with_a_simulators_header(tmp_path, monkeypatch):
    result = run_pass(tmp_path, monkeypatch, saif(header=True), "header.saif")
    for name, value in expected_start(result).items():
        assert float(result.rows[name]["leakage_start_nw"]) == pytest.approx(value, rel=1e-5), name


# Bad workload files
def bad_files():
    block = activity_block()
    good = opensta(block).splitlines()
    return {
        "opensta_other_record": ("tcl", good[:3] + ["set_load 2.0 [get_ports pa]"] + good[3:], "set_load"),
        "opensta_duty_above_one": ("tcl", good[:4] + ["set_power_activity -pins {nd/A} -duty 1.5"] + good[4:],
                                   "-duty 1.5"),
        "opensta_duty_below_zero": ("tcl", good + ["set_power_activity -pins {nd/B} -activity 0.1 -duty -0.2"],
                                    "-duty -0.2"),
        "saif_other_record": ("saif", saif(extra_net_lines=["  )", "  (WIRE", "    (nd_a (T0 1) (T1 1))"]
                                           ).splitlines(), "(WIRE"),
        "saif_duty_above_one": ("saif", saif(extra_net_lines=["    (pt_b (T0 -2000) (T1 12000))"]).splitlines(),
                                "(T0 -2000)"),
    }


BAD = bad_files()


@pytest.mark.parametrize("command", ["check", "recover"])
@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_record_stops_with_file_and_line(tmp_path, monkeypatch, command, case):
    suffix, lines, marker = BAD[case]
    number = next(index for index, line in enumerate(lines, 1) if marker in line)
    setup = prepare(tmp_path, monkeypatch, "\n".join(lines) + "\n", f"workload.{suffix}")
    before = setup.activity.read_bytes()
    out = tmp_path / "out"
    arguments = ["check", setup.config] if command == "check" else ["recover", setup.config, "--out", out]
    status, stderr, _ = strathspey(*arguments)
    assert status == 2, stderr
    message = stderr.strip().splitlines()
    assert len(message) == 1 and message[0].startswith("strathspey: error: "), stderr
    assert f"workload.{suffix}:{number}" in message[0], (number, message[0])
    assert not out.exists()
    assert not setup.databases.outputs and not setup.databases.rounds
    assert setup.activity.read_bytes() == before


@pytest.mark.parametrize("command", ["check", "recover"])
@pytest.mark.parametrize("case", ["missing", "folder"])
def test_unreadable_file_stops_with_its_name(tmp_path, monkeypatch, command, case):
    setup = prepare(tmp_path, monkeypatch, saif(), "workload.saif")
    setup.activity.unlink()
    if case == "folder":
        setup.activity.mkdir()
    out = tmp_path / "out"
    arguments = ["check", setup.config] if command == "check" else ["recover", setup.config, "--out", out]
    status, stderr, _ = strathspey(*arguments)
    assert status == 2, stderr
    message = stderr.strip().splitlines()
    assert len(message) == 1 and message[0].startswith("strathspey: error: "), stderr
    assert "workload.saif" in message[0], message[0]
    assert not out.exists()


def test_check_accepts_a_net_without_time_and_writes_nothing(tmp_path, monkeypatch):
    setup = prepare(tmp_path, monkeypatch, saif(), "workload.saif")
    before = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*"))
    status, stderr, output = strathspey("check", setup.config)
    assert status == 0, stderr
    assert output.strip()
    assert sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*")) == before


def test_opensta_names_the_design_lacks_are_not_fatal(tmp_path, monkeypatch):
    text = opensta(activity_block()) + "set_power_activity -pins {no_such_cell/A nd/Z} -duty 0.5\n" \
        "set_power_activity -input_ports {no_such_port} -duty 0.5\n"
    setup = prepare(tmp_path, monkeypatch, text, "workload.tcl")
    status, stderr, _ = strathspey("check", setup.config)
    assert status == 0, stderr


# The tiny block, with the real database, Liberty and SDC (needs make tiny)
def tiny_config(folder, activity_name):
    """The tiny configuration at its typical corner and in mode func, to keep the check short."""
    text = (TINY / "tiny.toml").read_text()
    text = text.replace('"../../../build/', f'"{BUILD.parent}/').replace('"sdc/', f'"{TINY}/sdc/')
    parts = re.split(r"(?m)^(?=\[\[corner\]\]|\[\[mode\]\]|\[derate\])", text)
    kept = [part for part in parts
            if not (part.startswith("[[corner]]") and 'name = "TT"' not in part)
            and not (part.startswith("[[mode]]") and 'name = "func"' not in part)]
    path = folder / "tiny.toml"
    path.write_text("".join(kept) + f'\n[power]\nactivity = "{activity_name}"\n')
    return path


def tiny_run(*args):
    for path in (BUILD / "tiny_alu.odb", BUILD / "tiny_alu.v", BUILD / "spef" / "TT.spef"):
        assert path.is_file(), f"{path} is missing: run make tiny"
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    return subprocess.run([sys.executable, "-m", "strathspey", *map(str, args)], capture_output=True, text=True,
                          env=environment, cwd=ROOT, timeout=300)


TINY_SAIF = """\
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 100000)
(INSTANCE tiny_alu
  (PORT
    (clk (T0 50000) (T1 50000) (TX 0) (TZ 0) (TC 200) (IG 0))
    (a\\[3\\] (T0 70000) (T1 30000) (TX 0) (TZ 0) (TC 40) (IG 0))
  )
  (NET
    (a_q\\[3\\] (T0 65000) (T1 35000) (TX 0) (TZ 0) (TC 30) (IG 0))
    (a_q\\[4\\] (T0 0) (T1 0) (TX 100000) (TZ 0) (TC 0) (IG 0))
  )
)
)
"""


def test_tiny_check_reads_a_saif_of_real_names(tmp_path):
    (tmp_path / "workload.saif").write_text(TINY_SAIF)
    config = tiny_config(tmp_path, "workload.saif")
    before = sorted(path.name for path in tmp_path.iterdir())
    finished = tiny_run("check", config)
    assert finished.returncode == 0, finished.stderr
    assert sorted(path.name for path in tmp_path.iterdir()) == before


TINY_TCL = """\
# register inputs of the a operand
set_power_activity -pins {a_q\\[3\\]$_DFF_PN0_/D a_q\\[4\\]$_DFF_PN0_/D} -activity 0.1 -duty 0.35
set_power_activity -input_ports {clk} -duty 0.5
set_power_activity -pins {no_such_cell/A} -duty 0.5
set_power_activity -pins {a_q\\[5\\]$_DFF_PN0_/D} -duty 1.25
"""


def test_tiny_recover_refuses_a_duty_above_one(tmp_path):
    (tmp_path / "workload.tcl").write_text(TINY_TCL)
    config = tiny_config(tmp_path, "workload.tcl")
    out = tmp_path / "out"
    finished = tiny_run("recover", config, "--out", out)
    assert finished.returncode == 2, finished.stderr
    lines = finished.stderr.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("strathspey: error: "), finished.stderr
    assert "workload.tcl:5" in lines[0], lines[0]
    assert not out.exists()
