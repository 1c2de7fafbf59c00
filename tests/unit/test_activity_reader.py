"""The activity reader's formats, its name matching on a small graph, and the duties it gives the engine."""

import pytest

from harness import libraries_and_families, write_config
from strathspey.activity import read_activity, resolve
from strathspey.config import load_config
from strathspey.design import Design
from strathspey.engine import Engine, Settings
from strathspey.errors import InputError
from strathspey.timing import Netlist
from test_leakage_states import GRAPH, states_liberty

SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ns)
(DURATION 100)
// nets of the block
(INSTANCE "blk" blk
  (NET
    (clk (T0 60) (T1 40) (TX 0) (TC 20) (IG 0))
    (clkb (T0 40) (T1 60))
    (d (T0 75) (T1 25))
    (dy (T0 25) (T1 75))
    (gone (T0 50) (T1 50))
  )
)
)
"""


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return str(path)


# Formats
def test_saif_scopes_escapes_and_empty_nets(tmp_path):
    text = """(SAIFILE (DURATION 10)
(INSTANCE top
  (NET (a_q\\[0\\] (T0 0) (T1 0)) (n1 (T0 3) (T1 1)))
  (PORT (clk (T0 5) (T1 5)))
  (INSTANCE u_core
    (NET (x\\[3\\] (T0 1) (T1 3)))
    (INSTANCE _12_ (PORT (A (T0 1) (T1 1))))
  )
))
"""
    activity = read_activity(write(tmp_path, "a.saif", text))
    assert activity.format == "saif"
    assert [(entry.line, entry.kind, entry.name, entry.duty) for entry in activity.entries] == [
        (3, "net", "a_q[0]", None), (3, "net", "n1", 0.25), (4, "port", "clk", 0.5),
        (6, "net", "u_core.x[3]", 0.75), (7, "net", "u_core._12_.A", 0.5)]


def test_tcl_names_braced_escaped_and_through_getters(tmp_path):
    text = """# duties
set_power_activity -pins {a_q\\[0\\]$_DFF_PN0_/CLK u1/A} -activity 0.2 -duty 0.5

set_power_activity -input_ports [get_ports {a\\[3\\]}] -duty 0.25 ;# a port
"""
    activity = read_activity(write(tmp_path, "a.tcl", text))
    assert activity.format == "tcl"
    assert [(entry.line, entry.kind, entry.name, entry.duty) for entry in activity.entries] == [
        (2, "pin", "a_q[0]$_DFF_PN0_.CLK", 0.5), (2, "pin", "u1.A", 0.5), (4, "port", "a[3]", 0.25)]


@pytest.mark.parametrize("name, text, message", [
    ("high.tcl", "set_power_activity -pins {u1/A} -duty 1.5\n", "high.tcl:1: duty 1.5 lies outside 0 to 1"),
    ("judge.tcl", "\nset ::so::activity(u1.A) {1e9 0.5}\n", "judge.tcl:2: set is not read"),
    ("bare.tcl", "set_power_activity -pins a_q[0]/CLK -duty 0.5\n", "bare.tcl:1: '[' inside a word"),
    ("global.tcl", "set_power_activity -global -duty 0.5\n", "global.tcl:1: -global is not read"),
    ("noduty.tcl", "set_power_activity -pins {u1/A}\n", "noduty.tcl:1: set_power_activity without -duty"),
    ("empty.tcl", "# nothing\n", "empty.tcl:1: the file holds no set_power_activity command"),
    ("negative.saif", "(SAIFILE\n(INSTANCE top\n (NET (a (T0 -1) (T1 3)))))\n", "negative.saif:3: T0 of a is -1"),
    ("other.saif", "(SAIFILE\n(INSTANCE top\n (NET (a (T0 1) (TQ 3)))))\n", "other.saif:3: TQ of a is not read"),
    ("open.saif", "(SAIFILE\n(INSTANCE top\n (NET (a (T0 1) (T1 3))))\n", "open.saif:4: expected a record"),
])
def test_unreadable_records_stop_with_file_and_line(tmp_path, name, text, message):
    with pytest.raises(InputError) as caught:
        read_activity(write(tmp_path, name, text))
    assert message in str(caught.value)


# Names on the design
@pytest.fixture
def netlist(tmp_path):
    graph = tmp_path / "graph.tsv"
    graph.write_text(GRAPH)
    return Netlist(Design.from_graph_files([str(graph)]))


def test_a_net_gives_every_pin_on_it_and_a_pin_of_its_own_wins(tmp_path, netlist):
    text = SAIF.replace("(INSTANCE \"blk\" blk", "(INSTANCE \"blk\" blk\n  (INSTANCE data1 (PORT (A (T0 1) (T1 1))))")
    resolved = resolve(read_activity(write(tmp_path, "a.saif", text)), netlist)
    assert resolved.duties == {"ck1/A": 0.4, "clk": 0.4, "ck1/Y": 0.6, "load1/A": 0.6, "ff1/CLK": 0.6,
                               "d": 0.25, "data1/A": 0.5, "data1/Y": 0.75, "ff1/D": 0.75}
    assert (resolved.named, resolved.found) == (6, 5)


def test_an_input_port_gives_its_net(tmp_path, netlist):
    text = "set_power_activity -input_ports {d} -duty 0.1\nset_power_activity -pins {ff1/QN nowhere/A} -duty 0.3\n"
    resolved = resolve(read_activity(write(tmp_path, "a.tcl", text)), netlist)
    assert resolved.duties == {"d": 0.1, "data1/A": 0.1, "ff1/QN": 0.3}
    assert (resolved.named, resolved.found) == (3, 2)


# Engine
def engine_with(tmp_path, monkeypatch, activity=None):
    monkeypatch.setenv("UNIT_LIBERTY", str(states_liberty(tmp_path / "liberty")))
    path = write_config(tmp_path)
    if activity is not None:
        with open(path, "a") as stream:
            stream.write(f'\n[power]\nactivity = "{activity}"\n')
    config = load_config(str(path))
    libraries, families = libraries_and_families(config)
    graph = tmp_path / "graph.tsv"
    graph.write_text(GRAPH)
    return Engine(Design.from_graph_files([str(graph)]), libraries, families, Settings.from_config(config))


def test_the_files_duties_weight_the_states_and_win_over_the_clock(tmp_path, monkeypatch):
    engine = engine_with(tmp_path, monkeypatch, write(tmp_path, "a.saif", SAIF))
    # States of 0.8 and 1.2 times the figure: INVx1 SL 8 nW at A * !Y and 12 nW at !A * Y
    assert engine.leakage("INVx1_ASAP7_75t_SL", "data1") == pytest.approx(8 * 0.25 * 0.25 + 12 * 0.75 * 0.75)
    # The balancing load's output follows from its input, which the file puts at 0.6
    assert engine.leakage("INVx1_ASAP7_75t_SL", "load1") == pytest.approx(8 * 0.6 * 0.6 + 12 * 0.4 * 0.4)
    # BUFx2 SL is 24 nW at A * Y and 36 nW at !A * !Y, here at 0.4 and 0.6 rather than the clock's 0.5
    assert engine.leakage("BUFx2_ASAP7_75t_SL", "ck1") == pytest.approx(24 * 0.4 * 0.6 + 36 * 0.6 * 0.4)
    assert engine.activity_figures["names"] == 5
    assert engine.activity_figures["names_found"] == 4
    assert engine.activity_figures["state_pins_from_file"] == 5
    assert engine.activity_figures["instances_weighted"] == 3


def test_without_activity_nothing_changes(tmp_path, monkeypatch):
    engine = engine_with(tmp_path, monkeypatch)
    assert engine.activity_figures is None
    assert engine.leakage("INVx1_ASAP7_75t_SL", "data1") == pytest.approx(10.0)
    assert engine.leakage("BUFx2_ASAP7_75t_SL", "ck1") == pytest.approx(15.0)
