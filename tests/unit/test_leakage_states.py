"""Leakage states of the Liberty reader and the engine, weighted as the judge's power report weights them."""

import os
import shutil

import pytest

from conftest import LIBERTY
from harness import libraries_and_families, write_config
from strathspey.config import load_config
from strathspey.design import Design
from strathspey.engine import Engine, Settings
from strathspey.errors import InputError
from strathspey.liberty import parse_library, probability, read_liberty
from strathspey.recover import total_leakage

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

HEADER = """library (states) {
  leakage_power_unit : "1pW";
  cell (%s) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "%s"; }
%s
  }
}
"""


def group(value, when=None, supply="VDD"):
    condition = f'when : "{when}"; ' if when else ""
    return f"    leakage_power () {{ {condition}value : {value}; related_pg_pin : {supply}; }}"


def inverter(*groups, extra=""):
    return parse_library(HEADER % ("INVx1_ASAP7_75t_R", "!A", "\n".join(groups) + extra), "states.lib").cells[
        "INVx1_ASAP7_75t_R"]


# Chance of a function
def test_probability_takes_the_pins_as_independent():
    assert probability("A + B", {"A": 0.5, "B": 0.5}) == pytest.approx(0.75)
    assert probability("A ^ B", {"A": 0.2, "B": 0.7}) == pytest.approx(0.2 * 0.3 + 0.8 * 0.7)
    assert probability("(A * !Y)", {"A": 0.9, "Y": 0.1}) == pytest.approx(0.81)
    assert probability("1", {}) == pytest.approx(1.0)


# Weighting of one cell
def test_states_weighted_with_the_output_as_an_independent_pin():
    cell = inverter(group(4000, "A * !Y"), group(0, "A * !Y", "VSS"), group(8000, "!A * Y"),
                    group(0, "!A * Y", "VSS"), group(6000), group(0, supply="VSS"))
    assert cell.leakage == pytest.approx(6.0)
    assert cell.state_pins == {"A", "Y"}
    assert len(cell.leakage_states) == 4
    assert cell.state_leakage({"A": 1.0, "Y": 0.0}) == pytest.approx(4.0)
    assert cell.state_leakage({"A": 0.9, "Y": 0.1}) == pytest.approx(0.81 * 4.0 + 0.01 * 8.0)
    # A clock at one half: each state gets a quarter, so the cell counts half its mean
    assert cell.state_leakage({"A": 0.5, "Y": 0.5}) == pytest.approx(3.0)


def test_cell_leakage_power_covers_the_share_no_state_holds():
    cell = inverter(group(8000, "A"), extra="\n    cell_leakage_power : 5000;")
    assert cell.leakage == pytest.approx(5.0)
    assert cell.state_leakage({"A": 0.25}) == pytest.approx(8.0 * 0.25 + 5.0 * 0.75)


def test_without_states_the_unconditional_groups_add_up():
    cell = inverter(group(3000), group(500, supply="VSS"))
    assert cell.leakage == pytest.approx(3.5)
    assert cell.state_pins == frozenset()
    assert cell.state_leakage({}) == pytest.approx(3.5)


def test_bad_when_names_file_and_line():
    with pytest.raises(InputError) as caught:
        inverter(group(1000, "A * (Y"))
    assert "states.lib:7" in str(caught.value)


# The kit's own cells
def test_kit_clock_buffer_counts_half_its_mean_at_one_half():
    library = read_liberty(os.path.join(NLDM, "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"))
    buffer = library.cells["BUFx12_ASAP7_75t_L"]
    assert buffer.state_pins == {"A", "Y"}
    assert buffer.leakage == pytest.approx(7.04354)
    assert buffer.state_leakage({"A": 0.5, "Y": 0.5}) == pytest.approx(buffer.leakage / 2, rel=1e-4)
    assert buffer.state_leakage({"A": 1.0, "Y": 1.0}) == pytest.approx(7.21686)


def test_kit_register_states_cover_every_combination():
    library = read_liberty(os.path.join(NLDM, "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"))
    register = library.cells["DFFHQx4_ASAP7_75t_L"]
    assert register.state_pins == {"CLK", "D", "Q"}
    half = dict.fromkeys(register.state_pins, 0.5)
    assert register.state_leakage(half) == pytest.approx(register.leakage, rel=1e-4)


# Engine: clock cells weighted, data cells at their master's figure
def states_liberty(folder):
    """The unit cells, with the inverters and buffers given two states of 0.8 and 1.2 times their figure."""
    folder.mkdir()
    for source in LIBERTY.glob("cells_*.lib"):
        text = source.read_text()
        for family, (high, low) in (("INVx", ("A * !Y", "!A * Y")), ("BUFx", ("A * Y", "!A * !Y"))):
            start = 0
            while (start := text.find(f"cell ({family}", start)) >= 0:
                line = text.index("cell_leakage_power", start)
                end = text.index(";", line)
                value = float(text[line:end].split(":")[1])
                states = "\n".join([group(0.8 * value, high).strip(), group(1.2 * value, low).strip(),
                                    group(value).strip()])
                text = text[:line] + states + text[end + 1:]
                start = line
        (folder / source.name).write_text(text)
    return folder


GRAPH = """inst\tck1\tBUFx2_ASAP7_75t_SL\t1000\t1080\tR0\tPLACED\t0\tCORE
inst\tload1\tINVx1_ASAP7_75t_SL\t1216\t1080\tR0\tPLACED\t0\tCORE
inst\tdata1\tINVx1_ASAP7_75t_SL\t1432\t1080\tR0\tPLACED\t0\tCORE
inst\tff1\tDFFHQNx1_ASAP7_75t_R\t1648\t1080\tR0\tPLACED\t0\tCORE
net\tclk\tSIGNAL\t1
net\tclkb\tSIGNAL\t1
net\td\tSIGNAL\t0
net\tdy\tSIGNAL\t0
net\tq\tSIGNAL\t0
pin\tck1\tA\tclk\tinput
pin\tck1\tY\tclkb\toutput
pin\tload1\tA\tclkb\tinput
pin\tload1\tY\t-\toutput
pin\tdata1\tA\td\tinput
pin\tdata1\tY\tdy\toutput
pin\tff1\tCLK\tclkb\tinput
pin\tff1\tD\tdy\tinput
pin\tff1\tQN\tq\toutput
pin\t-\tclk\tclk\tinput
pin\t-\td\td\tinput
pin\t-\tq\tq\toutput
port\tclk\tinput
port\td\tinput
port\tq\toutput
"""


@pytest.fixture
def engine(tmp_path, monkeypatch):
    monkeypatch.setenv("UNIT_LIBERTY", str(states_liberty(tmp_path / "liberty")))
    config = load_config(str(write_config(tmp_path)))
    libraries, families = libraries_and_families(config)
    graph = tmp_path / "graph.tsv"
    graph.write_text(GRAPH)
    return Engine(Design.from_graph_files([str(graph)]), libraries, families, Settings.from_config(config))


def test_engine_weights_only_cells_with_known_duties(engine):
    assert engine.typical["INVx1_ASAP7_75t_SL"].leakage == pytest.approx(10.0)
    assert engine.leakage("INVx1_ASAP7_75t_SL") == pytest.approx(10.0)
    assert engine.leakage("INVx1_ASAP7_75t_SL", "data1") == pytest.approx(10.0)
    # The unconnected balancing load takes its output's duty from its function
    assert engine.leakage("INVx1_ASAP7_75t_SL", "load1") == pytest.approx(5.0)
    assert engine.leakage("BUFx2_ASAP7_75t_SL", "ck1") == pytest.approx(15.0)
    assert engine.leakage("BUFx2_ASAP7_75t_L", "ck1") == pytest.approx(engine.typical["BUFx2_ASAP7_75t_L"].leakage / 2)
    assert engine.exclusion["ck1"] == "clock_network"


def test_sum_and_rows_use_the_weighted_figures(engine):
    masters = dict(engine.start_master)
    register = engine.typical["DFFHQNx1_ASAP7_75t_R"].leakage
    assert total_leakage(engine, masters) == pytest.approx(15.0 + 5.0 + 10.0 + register)
    rows = {row.instance: row for row in engine.records()}
    assert rows["ck1"].leakage_start_nw == pytest.approx(15.0)
    assert rows["data1"].leakage_start_nw == pytest.approx(10.0)


def test_moves_of_data_cells_save_the_master_figures(engine):
    moves, _ = engine.moves_of("data1", kinds=("flavor_up",))
    assert [move.new_master for move in moves] == ["INVx1_ASAP7_75t_L"]
    saved = engine.typical["INVx1_ASAP7_75t_SL"].leakage - engine.typical["INVx1_ASAP7_75t_L"].leakage
    assert moves[0].saved_nw == pytest.approx(saved)
