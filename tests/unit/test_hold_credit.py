import copy

import pytest

import harness
from harness import DFF, base_block, build, decide
from strathspey.estimate import Records, evaluate
from strathspey.liberty import Table

INV_R = "INVx1_ASAP7_75t_R"
BUF_R = "BUFx2_ASAP7_75t_R"
HOLD_MARGIN_PS = 5.0
TIMER_PS = 1.0
ROUTE_PS = 2.0
MARGINS = [("route = 10.0", f"route = {ROUTE_PS}")]
SCENE = "func_FF"


# Blocks
def credit_block(loads, side_load=False):
    """A launch flop, an inverter, the buffer and its capture flops; optionally a flop beside the buffer."""
    block = base_block()
    block.port("data_in", "input")
    block.cell("launch", DFF, CLK="clk", D="data_in", QN="launched")
    block.cell("drive", INV_R, A="launched", Y="driven")
    block.cell("hold_buf", BUF_R, A="driven", Y="held")
    for index in range(loads):
        block.cell(f"capture{index}", DFF, CLK="clk", D="held", QN=f"captured{index}")
    if side_load:
        block.cell("side", DFF, CLK="clk", D="driven", QN="side_q")
    return block


def timer_delay(block, name):
    return block.analyse()[5][(f"{name}/A", f"{name}/Y")]


def driver_slows(block):
    """How much later the inverter's output switches once the buffer is gone, in the tests' timer."""
    merged = copy.deepcopy(block)
    merged.remove("hold_buf")
    return timer_delay(merged, "drive") - timer_delay(block, "drive")


def hold_targets(block, loads, above, side_setup=500.0):
    """Capture flops that start `above` ps over their floor less the buffer's own delay."""
    own = timer_delay(block, "hold_buf")
    targets = {"zq": (0.0, 300.0), "side/D": (side_setup, 300.0)}
    for index in range(loads):
        targets[f"capture{index}/D"] = (500.0, HOLD_MARGIN_PS + own + above)
    return targets


def hold_after_removal(block, targets, loads):
    """Hold slack of every capture flop once the buffer is removed, at the start's required times."""
    arrival = block.analyse()[3]
    merged = copy.deepcopy(block)
    merged.remove("hold_buf")
    later = merged.analyse()[3]
    return [targets[f"capture{index}/D"][1] + later[f"capture{index}/D"] - arrival[f"capture{index}/D"]
            for index in range(loads)]


# Admission
def test_driver_credit_admits_a_hold_cell_removal(tmp_path):
    block = credit_block(loads=8)
    credit = driver_slows(block)
    assert credit == pytest.approx(10.0 * 3.4 / 3.5)
    above = TIMER_PS + ROUTE_PS - credit + 0.5
    assert above < 0.0
    targets = hold_targets(block, 8, above)
    outcome = decide(tmp_path, block, targets, config_changes=MARGINS)
    assert outcome.rows["hold_buf"].hold_cell is True
    assert [move.kind for move in outcome.moved("hold_buf")] == ["remove"]
    # the tests' timer agrees that every capture flop keeps its floor and the timer margin
    for slack in hold_after_removal(block, targets, 8):
        assert slack >= HOLD_MARGIN_PS + TIMER_PS


@pytest.mark.parametrize("loads, above", [(8, None), (2, -3.0)], ids=["just_short", "light_load"])
def test_removal_is_refused_where_the_credit_falls_short(tmp_path, loads, above):
    block = credit_block(loads)
    credit = driver_slows(block)
    if above is None:
        above = TIMER_PS + ROUTE_PS - credit - 0.5
    else:
        # two flops are 1 fF, so the inverter gains about 1.1 ps, and the floor itself would break
        assert credit < -above
    targets = hold_targets(block, loads, above)
    outcome = decide(tmp_path, block, targets, config_changes=MARGINS)
    assert outcome.moved("hold_buf") == []
    row = outcome.rows["hold_buf"]
    assert (row.action, row.reason, row.hold_cell) == ("none", "hold_margin", True)


def test_setup_at_a_side_load_still_refuses_the_removal(tmp_path):
    # Hold has room for the removal, but the inverter's slower late arc breaks a side flop's setup
    block = credit_block(loads=8, side_load=True)
    credit = driver_slows(block)
    targets = hold_targets(block, 8, TIMER_PS + ROUTE_PS - credit + 0.5, side_setup=4.0)
    outcome = decide(tmp_path, block, targets, config_changes=MARGINS)
    assert outcome.moved("hold_buf") == []
    assert outcome.rows["hold_buf"].reason == "no_slack"

    roomy = hold_targets(block, 8, TIMER_PS + ROUTE_PS - credit + 0.5)
    outcome = decide(tmp_path / "roomy", block, roomy, config_changes=MARGINS)
    assert [move.kind for move in outcome.moved("hold_buf")] == ["remove"]


# The estimate
def removal_effect(engine, timings):
    graph = engine.build_graphs(timings)[SCENE]
    moves, _ = engine.moves_of("hold_buf")
    assert [move.kind for move in moves] == ["remove"]
    effect = evaluate(Records(engine.catalog, engine.netlist, moves, engine.single_view), graph, 0.0, 0.0, {})
    index = engine.netlist.index
    arcs, _, hold_loss = effect.move_arcs(0)
    driver = graph.arc_between(index["drive/A"], index["drive/Y"])
    own = graph.arc_between(index["hold_buf/A"], index["hold_buf/Y"])
    low, high = effect.arc_pointer[0], effect.arc_pointer[1]
    delay_min = dict(zip(arcs.tolist(), effect.delay_min[low:high].tolist()))
    loss = dict(zip(arcs.tolist(), hold_loss.tolist()))
    return delay_min[driver], loss[own]


def test_hold_loss_is_the_buffer_delay_less_the_credit(tmp_path):
    block = credit_block(loads=8)
    engine, timings, _ = build(tmp_path, block, hold_targets(block, 8, 100.0))
    slower, loss = removal_effect(engine, timings)
    own = timer_delay(block, "hold_buf")
    assert slower == pytest.approx(driver_slows(block), abs=1e-3)
    assert loss == pytest.approx(own - driver_slows(block), abs=1e-3)


def test_credit_stops_at_the_buffer_delay(tmp_path):
    # The buffer's early arc is cut to 2 ps and its input wire set to 3 ps, below the 9.7 ps that the
    # inverter slows, so only the buffer's own 2 ps is paid back and the wire stays a loss
    block = credit_block(loads=8)
    engine, timings, _ = build(tmp_path, block, hold_targets(block, 8, 100.0))
    early = {("drive/Y", "hold_buf/A"): 3.0, ("hold_buf/A", "hold_buf/Y"): 2.0}
    for timing in timings.values():
        timing.arcs = [(source, target, late, early.get((source, target), delay))
                       for source, target, late, delay in timing.arcs]
    slower, loss = removal_effect(engine, timings)
    assert slower > 2.0
    assert loss == pytest.approx(3.0, abs=1e-9)


def slew_dependent_libraries(extra):
    """The unit libraries with the inverter's delay growing by `extra` ps more over the load axis at the
    high slew, so that its load slope falls toward zero input slew."""
    real = harness.libraries_and_families

    def read(config):
        libraries, families = real(config)
        for library in libraries.values():
            for arc in library.cells[INV_R].arcs:
                for kind in ("cell_rise", "cell_fall"):
                    table = getattr(arc, kind)
                    row_low, row_high = table.values.tolist()
                    values = row_low + [row_high[0], row_high[1] + extra]
                    setattr(arc, kind, Table(table.variables, (table.index_1, table.index_2), values))
        return libraries, families

    return read


def test_credit_is_taken_at_the_lower_of_zero_and_the_pin_slew(tmp_path, monkeypatch):
    extra = 15.0
    monkeypatch.setattr(harness, "libraries_and_families", slew_dependent_libraries(extra))
    block = credit_block(loads=8)
    engine, timings, _ = build(tmp_path, block, hold_targets(block, 8, 100.0))
    cell = engine.catalog.cell(INV_R)
    (arc,) = [item for item in cell.arcs if item.related_pin == "A"]
    table = arc.cell_rise
    pin_slew = timings[SCENE].pins["drive/A"].slew
    assert pin_slew > 0.0

    def slows(slew):
        return table.value_at(slew, 4.0) - table.value_at(slew, 0.6)

    assert slows(0.0) < slows(pin_slew) - 1.0
    _, loss = removal_effect(engine, timings)
    assert loss == pytest.approx(timer_delay(block, "hold_buf") - slows(0.0), abs=1e-3)
