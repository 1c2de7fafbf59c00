"""Development checks of the timing graph, the estimator and the engine on small netlists."""

import math
import re

import numpy as np
import pytest

from conftest import LIBERTY
from strathspey.design import Design, Instance, Net, Pin, PinTiming, SceneTiming
from strathspey.engine import ESTIMATE_TOLERANCE, Engine, Settings
from strathspey.estimate import Records, TableBank, evaluate
from strathspey.families import build_families
from strathspey.liberty import LibrarySet, Table, read_liberty
from strathspey.timing import Batch

PATTERN = re.compile(r"^(?P<family>[A-Za-z0-9]+?)(?P<drive>x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
INPUT_SLEW = 10.0
PORT_LOAD = 0.5


@pytest.fixture(scope="module")
def kit():
    libraries = {flavor: read_liberty(str(LIBERTY / f"cells_{flavor}.lib")) for flavor in ("R", "L", "SL")}
    merged = LibrarySet()
    for flavor, library in libraries.items():
        merged.add(library, flavor)
    families = build_families({flavor: dict(library.cells) for flavor, library in libraries.items()}, PATTERN,
                              ["*x1p*_ASAP7*"])
    return {"TT": merged}, families


class Block:
    """A netlist of unit-library cells with a small static timer of its own."""

    def __init__(self, library):
        self.library = library
        self.instances = {}
        self.ports = {}
        self.clock_nets = set()

    def port(self, name, direction):
        self.ports[name] = direction

    def cell(self, name, master, dont_touch=False, **pins):
        self.instances[name] = (master, dict(pins), dont_touch)

    def design(self):
        design = Design()
        for index, (name, (master, pins, dont_touch)) in enumerate(sorted(self.instances.items())):
            design.instances[name] = Instance(name, master, 1000 + 216 * index, 1080, "R0", "PLACED", dont_touch,
                                              "CORE")
            cell = self.library[master]
            for pin, net in pins.items():
                design.pins[f"{name}/{pin}"] = Pin(f"{name}/{pin}", name, pin, net, cell.pins[pin].direction)
        for name, direction in self.ports.items():
            design.pins[name] = Pin(name, None, name, name, direction)
            design.ports[name] = direction
        for pin in design.pins.values():
            if pin.net not in design.nets:
                design.nets[pin.net] = Net(pin.net, "SIGNAL", pin.net in self.clock_nets)
        design._connect()
        return design

    def timing(self, design, targets, derate=0.05, name="func_TT", default=(500.0, 500.0), limits=None):
        """Scene timing with each endpoint's setup and hold slack set by targets."""
        library = self.library
        limits = limits or {}
        pins = sorted(design.pins)
        load = {}
        arcs = []
        for net in design.nets.values():
            if net.driver is None:
                continue
            total = 0.0
            for path in net.loads:
                pin = design.pins[path]
                total += PORT_LOAD if pin.instance is None else \
                    library[design.instances[pin.instance].master].pins[pin.name].capacitance
                arcs.append((net.driver, path, None))
            load[net.driver] = total
        for instance in design.instances.values():
            cell = library[instance.master]
            for arc in cell.arcs:
                if arc.cell_rise is None or arc.related_pin not in instance.pins or arc.pin not in instance.pins:
                    continue
                arcs.append((f"{instance.name}/{arc.related_pin}", f"{instance.name}/{arc.pin}", arc))
        fanin = {path: [] for path in pins}
        fanout = {path: [] for path in pins}
        for arc in arcs:
            fanin[arc[1]].append(arc)
            fanout[arc[0]].append(arc)
        order, seen = [], set()

        def visit(path):
            if path in seen:
                return
            seen.add(path)
            for arc in fanin[path]:
                visit(arc[0])
            order.append(path)

        for path in pins:
            visit(path)
        late, early, slew, delays = {}, {}, {}, {}
        for path in order:
            if not fanin[path]:
                late[path] = early[path] = 0.0
                slew[path] = INPUT_SLEW
                continue
            late[path], early[path], slew[path] = -math.inf, math.inf, 0.0
            for source, target, arc in fanin[path]:
                if arc is None:
                    value, new_slew = 0.0, slew[source]
                else:
                    rise, fall = arc.delay(slew[source], load.get(target, 0.0))
                    value = max(rise, fall)
                    new_slew = max(arc.slew(slew[source], load.get(target, 0.0)))
                delays[(source, target)] = (value * (1 + derate), value * (1 - derate))
                late[path] = max(late[path], late[source] + value * (1 + derate))
                early[path] = min(early[path], early[source] + value * (1 - derate))
                slew[path] = max(slew[path], new_slew)
        endpoints = sorted([path for path in pins if design.pins[path].instance is not None
                            and design.pins[path].name == "D"]
                           + [name for name, direction in self.ports.items() if direction == "output"])
        required_max = {path: math.inf for path in pins}
        required_min = {path: -math.inf for path in pins}
        for endpoint in endpoints:
            setup, hold = targets.get(endpoint, default)
            required_max[endpoint] = late[endpoint] + setup
            required_min[endpoint] = early[endpoint] - hold
        for path in reversed(order):
            for source, target, _ in fanout[path]:
                required_max[path] = min(required_max[path], required_max[target] - delays[(source, target)][0])
                required_min[path] = max(required_min[path], required_min[target] - delays[(source, target)][1])
        timing = SceneTiming(name, name.split("_")[0], name.split("_")[1])
        for path in pins:
            constrained = math.isfinite(required_max[path])
            extra = limits.get(path, {})
            driver = path in load
            timing.pins[path] = PinTiming(
                late[path], early[path], required_max[path] if constrained else math.nan,
                required_min[path] if constrained else math.nan,
                required_max[path] - late[path] if constrained else math.nan,
                early[path] - required_min[path] if constrained else math.nan, slew[path],
                extra.get("slew_limit", math.inf), load[path] if driver else 0.0,
                extra.get("cap_limit", 40.0 if driver else math.inf), float(len(fanout[path])) if driver else 0.0,
                extra.get("fanout_limit", math.inf))
        for (source, target), (delay_max, delay_min) in sorted(delays.items()):
            timing.arcs.append((source, target, delay_max, delay_min))
        for endpoint in endpoints:
            timing.endpoints[endpoint] = (required_max[endpoint] - late[endpoint],
                                          early[endpoint] - required_min[endpoint], "clk")
        setups = [value[0] for value in timing.endpoints.values()]
        holds = [value[1] for value in timing.endpoints.values()]
        timing.wns, timing.tns = min(setups), sum(min(value, 0.0) for value in setups)
        timing.hold_wns, timing.hold_tns = min(holds), sum(min(value, 0.0) for value in holds)
        timing.endpoint_count = len(endpoints)
        return timing


def engine_for(kit, block, targets, timer=1.0, route=10.0, sdc=(), **settings):
    # a second path at zero slack sets WNS0, so the other endpoints' floors are zero
    if "out2" not in block.ports:
        block.port("in2", "input")
        block.port("out2", "output")
        block.cell("other", "INVx1_ASAP7_75t_R", dont_touch=True, A="in2", Y="out2")
    targets = {"out2": (0.0, 500.0), **targets}
    libraries, families = kit
    design = block.design()
    options = dict(scenes=[("func_TT", "TT")], typical_corner="TT", timer=timer, route=route, macro=10.0,
                   hold=5.0, setup_keep=0.0, derate_cell=0.05, derate_single_view=0.1, dont_use=("*x1p*_ASAP7*",))
    options.update(settings)
    engine = Engine(design, libraries, families, Settings(**options), sdc_names=sdc)
    timing = block.timing(design, targets)
    engine.snapshot({"func_TT": timing})
    return engine, design, timing


def chain(kit, stages, master="INVx1_ASAP7_75t_SL", keep=()):
    block = Block(kit[0]["TT"])
    block.port("in", "input")
    block.port("out", "output")
    net = "in"
    for stage in range(stages):
        block.cell(f"u{stage:02d}", master, dont_touch=stage not in keep if keep else False, A=net, Y=f"n{stage}")
        net = f"n{stage}"
    block.cell("sink", "BUFx2_ASAP7_75t_R", dont_touch=True, A=net, Y="out")
    return block


# Tables

def test_bank_matches_table_lookup(kit):
    libraries, _ = kit
    bank = TableBank()
    tables = []
    for cell in sorted(libraries["TT"].cells.values(), key=lambda cell: cell.name):
        for arc in cell.arcs:
            for kind in ("cell_rise", "rise_transition", "rise_constraint"):
                table = getattr(arc, kind)
                if table is not None:
                    tables.append((bank.add(table, cell.name), table))
    generator = np.random.default_rng(7)
    ids, xs, ys, expected = [], [], [], []
    for position, table in tables:
        for x, y in generator.uniform(-20.0, 80.0, size=(5, 2)):
            ids.append(position)
            xs.append(x)
            ys.append(y / 10.0 if "constraint" not in str(table.variables) else y)
            named = dict(zip(table.variables, (x, ys[-1])))
            expected.append(table.lookup(**named))
    found = bank.lookup(np.array(ids), np.array(xs), np.array(ys))
    assert np.allclose(found, expected, atol=1e-9)
    assert np.isnan(bank.lookup(np.array([-1]), np.array([1.0]), np.array([1.0])))[0]


def test_bank_matches_larger_tables():
    # Unit-library tables are 2x2, where every query falls in the one segment; these are not
    slews, loads = (5.0, 10.0, 20.0, 40.0, 80.0), (0.5, 1.0, 2.0, 4.0)
    grid = [[3.0 * slew ** 0.5 + 7.0 * load ** 1.3 + 0.1 * slew * load for load in loads] for slew in slews]
    tables = [Table(("input_net_transition", "total_output_net_capacitance"), (slews, loads), sum(grid, [])),
              Table(("total_output_net_capacitance", "input_net_transition"), (loads, slews),
                    [row[column] for column in range(len(loads)) for row in grid]),
              Table(("input_net_transition",), (slews,), [row[0] for row in grid])]
    bank = TableBank()
    ids = [bank.add(table, "made-up") for table in tables]
    generator = np.random.default_rng(3)
    queries = generator.uniform((-10.0, -1.0), (120.0, 6.0), size=(200, 2))
    for position, table in zip(ids, tables):
        found = bank.lookup(np.full(len(queries), position), queries[:, 0], queries[:, 1])
        expected = [table.lookup(in_slew=x, load=y) for x, y in queries]
        assert np.allclose(found, expected, atol=1e-9)


def test_bank_lookup_fails_on_wrong_answer(kit):
    # The check above must be able to fail: a shifted query gives other values
    libraries, _ = kit
    bank = TableBank()
    table = libraries["TT"]["INVx1_ASAP7_75t_SL"].arcs[0].cell_rise
    position = bank.add(table, "INVx1")
    assert not np.isclose(bank.lookup(np.array([position]), np.array([20.0]), np.array([1.0]))[0],
                          table.lookup(in_slew=25.0, load=1.0))


# Graph

def test_rooms_follow_floors_and_side_paths(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("side", "input")
    block.port("out", "output")
    for stage in range(6):
        block.cell(f"c{stage}", "INVx1_ASAP7_75t_SL", A="in" if stage == 0 else f"n{stage - 1}", Y=f"n{stage}")
    block.cell("s0", "INVx1_ASAP7_75t_SL", A="side", Y="m0")
    block.cell("join", "NAND2x1_ASAP7_75t_SL", A="n5", B="m0", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (0.0, 50.0)})
    graph = engine.build_graphs({"func_TT": timing})["func_TT"]
    index = engine.netlist.index
    # endpoint at its floor: the room is the timer margin below zero
    assert graph.setup.room[index["out"]] == pytest.approx(-1.0)
    # the short side path keeps the gap to the long path
    side = graph.setup.room[index["s0/Y"]]
    delay = {(source, target): late for source, target, late, _ in timing.arcs}
    gap = timing.pins["out"].arr_max - timing.pins["join/B"].arr_max - delay[("join/B", "join/Y")]
    assert side == pytest.approx(gap - 1.0, abs=1e-6)
    assert side > 50.0


# Batch admission

def test_chain_budget_is_shared(kit):
    # 15 stages, 18 ps of room, five candidates: each flavor step costs 5.6 ps plus the derate
    block = chain(kit, 15, keep=(1, 4, 7, 10, 13))
    engine, design, timing = engine_for(kit, block, {"out": (18.0, 500.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert [move.kind for move in moves] == ["flavor_up"] * len(moves)
    step = 5.6 * 1.05
    assert len(moves) == int((18.0 - 1.0) // step) == 2
    # with 5 ps more, three fit
    engine, design, timing = engine_for(kit, chain(kit, 15, keep=(1, 4, 7, 10, 13)), {"out": (23.0, 500.0)})
    assert len(engine.plan_round({"func_TT": timing})) == 3


def test_side_path_is_not_charged(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("side", "input")
    block.port("out", "output")
    for stage in range(8):
        block.cell(f"c{stage}", "INVx1_ASAP7_75t_R", dont_touch=True,
                   A="in" if stage == 0 else f"n{stage - 1}", Y=f"n{stage}")
    block.cell("s0", "INVx1_ASAP7_75t_SL", A="side", Y="m0")
    block.cell("join", "NAND2x1_ASAP7_75t_R", dont_touch=True, A="n7", B="m0", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (0.0, 500.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert [(move.instance, move.kind) for move in moves] == [("s0", "flavor_up")]


def test_port_and_sdc_buffers_are_kept(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("drive", "INVx2_ASAP7_75t_R", dont_touch=True, A="in", Y="a")
    block.cell("hold1", "BUFx2_ASAP7_75t_R", A="a", Y="b")
    block.cell("named", "BUFx2_ASAP7_75t_R", A="b", Y="c")
    block.cell("outbuf", "BUFx2_ASAP7_75t_R", A="c", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 300.0)}, sdc=("named/Y",))
    moves = engine.plan_round({"func_TT": timing})
    assert [(move.instance, move.kind) for move in moves] == [("hold1", "remove")]
    rows = {row.instance: row for row in engine.records()}
    assert rows["outbuf"].reason == "port_buffer"
    assert rows["named"].reason == "sdc_reference"
    assert rows["hold1"].action == "remove" and rows["hold1"].final_master is None


def test_hold_margin_refuses_removal(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("drive", "INVx2_ASAP7_75t_R", dont_touch=True, A="in", Y="a")
    block.cell("hold1", "BUFx2_ASAP7_75t_R", A="a", Y="b")
    block.cell("load", "INVx2_ASAP7_75t_R", dont_touch=True, A="b", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 12.0)})
    assert engine.plan_round({"func_TT": timing}) == []
    rows = {row.instance: row for row in engine.records()}
    assert rows["hold1"].reason == "hold_margin"
    assert rows["hold1"].scene == "func_TT"
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 60.0)})
    assert [move.kind for move in engine.plan_round({"func_TT": timing})] == ["remove"]


def test_clock_network_excluded_register_kept(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("clk", "input")
    block.port("in", "input")
    block.port("out", "output")
    block.clock_nets.update({"clk", "clk_buf"})
    block.cell("ckbuf", "BUFx2_ASAP7_75t_SL", A="clk", Y="clk_buf")
    block.cell("reg", "DFFHQNx1_ASAP7_75t_SL", CLK="clk_buf", D="in", QN="q")
    block.cell("use", "INVx1_ASAP7_75t_R", dont_touch=True, A="q", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 300.0), "reg/D": (300.0, 300.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert [(move.instance, move.kind) for move in moves] == [("reg", "flavor_up")]
    assert {row.instance: row.reason for row in engine.records()}["ckbuf"] == "clock_network"


def test_flavor_ranked_before_downsize(kit):
    # Both moves of one INVx2 compete; the flavor step saves more per picosecond
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("a", "INVx2_ASAP7_75t_SL", A="in", Y="n")
    block.cell("b", "INVx1_ASAP7_75t_R", dont_touch=True, A="n", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (30.0, 500.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert [(move.instance, move.kind) for move in moves] == [("a", "flavor_up")]


def test_decisions_repeat(kit):
    results = []
    for _ in range(2):
        block = chain(kit, 12)
        engine, design, timing = engine_for(kit, block, {"out": (40.0, 500.0)})
        results.append([(move.instance, move.kind, move.new_master) for move in engine.plan_round(
            {"func_TT": timing})])
    assert results[0] == results[1] and results[0]


def test_trim_reverts_largest_loss_in_cone(kit):
    block = chain(kit, 6)
    # stages of different size lose different amounts, so the order of reverts shows
    block.instances["u02"] = ("INVx2_ASAP7_75t_SL", *block.instances["u02"][1:])
    engine, design, timing = engine_for(kit, block, {"out": (40.0, 500.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert moves
    # the worker finds the endpoint 3 ps under its floor and timer margin after the batch
    for move in moves:
        master, pins, dont_touch = block.instances[move.instance]
        block.instances[move.instance] = (move.new_master, pins, dont_touch)
    after = block.timing(block.design(), {"out": (-2.0, 500.0), "out2": (0.0, 500.0)})
    broken = engine.find_broken({"func_TT": after})
    assert [(item.pin, item.check) for item in broken] == [("out", "setup")]
    reverts = engine.trim(broken, {"func_TT": after})
    assert reverts
    assert broken[0].shortfall == pytest.approx(3.0 - ESTIMATE_TOLERANCE)
    total = sum(move.loss["func_TT"][0] for move in reverts)
    assert total >= broken[0].shortfall
    assert len(reverts) < len(moves)
    largest = max(move.loss["func_TT"][0] for move in moves)
    assert reverts[0].loss["func_TT"][0] == largest
    assert min(move.loss["func_TT"][0] for move in moves) < largest
    assert all(engine.netlist.master[move.instance] == move.old_master for move in reverts)
    rows = {row.instance: row for row in engine.records()}
    assert all(rows[move.instance].reason == "no_slack" for move in reverts)


def test_batch_counts_shared_paths_once(kit):
    block = chain(kit, 6)
    engine, design, timing = engine_for(kit, block, {"out": (10.0, 500.0)})
    graph = engine.build_graphs({"func_TT": timing})["func_TT"]
    batch = Batch([graph], route=0.0)
    index = engine.netlist.index
    arcs = [graph.arc_between(index["u01/A"], index["u01/Y"]), graph.arc_between(index["u04/A"], index["u04/Y"])]
    first, second = batch.union_arcs(0, np.array(arcs))
    none = np.zeros(0, dtype=np.int64)
    empty = np.zeros((0, 2))

    def added(value):
        return np.array([[value, 0.0]])

    assert batch.fits(np.array([first]), added(4.0), none, empty, False) is None
    assert batch.fits(np.array([second]), added(4.0), none, empty, False) is None
    batch.flush()
    assert batch.arrival_change(index["out"]) == pytest.approx(8.0)
    # 10 ps of slack less the 1 ps timer margin leaves 1 ps after the first two moves
    column, pin, shortfall = batch.fits(np.array([second]), added(1.5), none, empty, False)
    assert (column, shortfall) == (0, pytest.approx(0.5))
    assert batch.fits(np.array([second]), added(0.9), none, empty, False) is None
    # a geometric move must leave the router margin as well
    batch = Batch([graph], route=10.0)
    assert batch.fits(np.array([first]), added(0.5), none, empty, True) is not None


def test_batch_takes_latest_fan_in(kit):
    # Two delayed inputs of one NAND: its output moves by the later one, not by their sum
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("p", "INVx1_ASAP7_75t_R", dont_touch=True, A="in", Y="m")
    block.cell("q", "INVx1_ASAP7_75t_R", dont_touch=True, A="in", Y="n")
    block.cell("join", "NAND2x1_ASAP7_75t_R", dont_touch=True, A="m", B="n", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (50.0, 500.0)})
    graph = engine.build_graphs({"func_TT": timing})["func_TT"]
    index = engine.netlist.index
    batch = Batch([graph], route=0.0)
    none, empty = np.zeros(0, dtype=np.int64), np.zeros((0, 2))
    for name in ("p", "q"):
        arc = batch.union_arcs(0, np.array([graph.arc_between(index[f"{name}/A"], index[f"{name}/Y"])]))
        assert batch.fits(arc, np.array([[6.0, 0.0]]), none, empty, False) is None
    batch.flush()
    # both inputs are 6 ps later, so the output is exactly 6 ps later
    assert batch.arrival_change(index["join/A"]) == pytest.approx(6.0)
    assert batch.arrival_change(index["join/B"]) == pytest.approx(6.0)
    assert batch.arrival_change(index["out"]) == pytest.approx(6.0)


def test_slew_limit_refuses_flavor_step(kit):
    # In the unit library only AND2 has slower transitions in its slower flavors
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("in_b", "input")
    block.port("out", "output")
    block.cell("a", "AND2x2_ASAP7_75t_SL", A="in", B="in_b", Y="n")
    block.cell("b", "INVx1_ASAP7_75t_R", dont_touch=True, A="n", Y="out")
    engine, design, loose = engine_for(kit, block, {"out": (200.0, 200.0)})
    assert [move.kind for move in engine.plan_round({"func_TT": loose})] == ["flavor_up"]
    targets = {"out": (200.0, 200.0), "out2": (0.0, 500.0)}
    tight = block.timing(design, targets, limits={"b/A": {"slew_limit": loose.pins["b/A"].slew + 5.0}})
    engine, design, _ = engine_for(kit, block, {"out": (200.0, 200.0)})
    assert engine.plan_round({"func_TT": tight}) == []
    assert {row.instance: row.reason for row in engine.records()}["a"] == "max_slew"
    # a pin already over its limit may not get worse either
    over = block.timing(design, targets, limits={"b/A": {"slew_limit": loose.pins["b/A"].slew - 1.0}})
    engine, design, _ = engine_for(kit, block, {"out": (200.0, 200.0)})
    assert engine.plan_round({"func_TT": over}) == []


def test_routing_edits_and_restore(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.port("in4", "input")
    block.port("out4", "output")
    block.cell("drive", "INVx2_ASAP7_75t_R", dont_touch=True, A="in", Y="a")
    block.cell("hold1", "BUFx2_ASAP7_75t_R", A="a", Y="b")
    block.cell("use", "INVx2_ASAP7_75t_R", dont_touch=True, A="b", Y="out")
    block.cell("load", "INVx2_ASAP7_75t_SL", A="in4", Y="out4")
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 300.0), "out4": (300.0, 300.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert sorted(move.kind for move in moves) == ["flavor_up", "remove"]
    assert [edit.line() for edit in engine.routing_edits()] == ["remove hold1", "swap load INVx2_ASAP7_75t_L"]
    assert engine.netlist.pin_net["use/A"] == "a"
    removal = next(move for move in moves if move.kind == "remove")
    edits = engine.revert([removal])
    assert [edit.line() for edit in edits] == ["restore hold1 BUFx2_ASAP7_75t_R 1216 1080 R0 a b use/A"]
    assert engine.netlist.pin_net["use/A"] == "b"
    assert [edit.line() for edit in engine.routing_edits()] == ["swap load INVx2_ASAP7_75t_L"]
    engine.mark_routed()
    assert engine.routing_edits() == []
    rows = {row.instance: row for row in engine.records()}
    assert rows["hold1"].reason == "reroute_failed" and rows["load"].action == "flavor_up"


def test_post_route_repairs(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.port("in3", "input")
    block.port("out3", "output")
    block.cell("a", "INVx1_ASAP7_75t_SL", A="in", Y="n")
    block.cell("b", "INVx1_ASAP7_75t_R", dont_touch=True, A="n", Y="out")
    block.cell("c", "INVx1_ASAP7_75t_L", A="in3", Y="out3")
    engine, design, timing = engine_for(kit, block, {"out": (20.0, 500.0), "out3": (20.0, 500.0)})
    moves = engine.plan_round({"func_TT": timing}, kinds=("flavor_up",))
    assert sorted(move.instance for move in moves) == ["a", "c"]
    engine.mark_routed()
    # hold c back as if the router had reverted it, so out3 is unedited
    engine.revert([move for move in moves if move.instance == "c"])
    block.instances["a"] = ("INVx1_ASAP7_75t_L", *block.instances["a"][1:])
    # after routing both endpoints drop below their floors by more than the spread
    after = block.timing(block.design(), {"out": (0.5, 500.0), "out3": (-3.0, 500.0), "out2": (0.0, 500.0)})
    broken = engine.post_route_check({"func_TT": after}, spread={"func_TT": 0.25})
    found = {(item.pin, item.check, item.edited) for item in broken}
    assert found == {("out", "setup", True), ("out3", "setup", False)}
    repair = engine.repair(broken)
    assert sorted((move.instance, move.new_master) for move in repair.flavor) == [
        ("a", "INVx1_ASAP7_75t_SL"), ("c", "INVx1_ASAP7_75t_SL")]
    assert repair.unresolved == []


def test_parallel_arcs_are_charged_once(kit):
    # Both input arcs of a NAND2 get 10.5 ps slower; no path takes both, so 13 ps of room is enough
    # (without the router margin)
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("in_b", "input")
    block.port("out", "output")
    block.cell("d", "NAND2x2_ASAP7_75t_R", A="in", B="in_b", Y="n")
    block.cell("e", "INVx1_ASAP7_75t_R", dont_touch=True, A="n", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (14.0, 500.0)}, route=0.0)
    moves = engine.plan_round({"func_TT": timing})
    assert [(move.instance, move.kind) for move in moves] == [("d", "downsize")]
    assert moves[0].loss["func_TT"][0] == pytest.approx(2 * 10.5)


def test_refused_moves_wait_for_a_change(kit):
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("a", "INVx1_ASAP7_75t_SL", A="in", Y="n")
    block.cell("b", "INVx1_ASAP7_75t_R", dont_touch=True, A="n", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (3.0, 500.0)})
    assert engine.plan_round({"func_TT": timing}) == []
    assert engine.counts == {"candidates": 1, "still_refused": 0, "evaluated": 1, "admitted": 0}
    # nothing near it changed and its room did not grow, so it is not evaluated again
    assert engine.plan_round({"func_TT": timing}) == []
    assert engine.counts == {"candidates": 1, "still_refused": 1, "evaluated": 0, "admitted": 0}
    assert {row.instance: row.reason for row in engine.records()}["a"] == "no_slack"
    # more room brings it back
    roomy = block.timing(block.design(), {"out": (30.0, 500.0), "out2": (0.0, 500.0)})
    assert [move.instance for move in engine.plan_round({"func_TT": roomy})] == ["a"]


def test_removal_can_speed_up_its_driver(kit):
    # The buffer's output net carries 3 fF of wire. The merged net may lose it, so the driver may get
    # faster, and that is a hold loss on the driver's arc.
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("out", "output")
    block.cell("drive", "INVx2_ASAP7_75t_R", dont_touch=True, A="in", Y="a")
    block.cell("hold1", "BUFx2_ASAP7_75t_R", A="a", Y="b")
    block.cell("use", "INVx2_ASAP7_75t_R", dont_touch=True, A="b", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (300.0, 300.0)})
    timing.pins["hold1/Y"].cap += 3.0
    graph = engine.build_graphs({"func_TT": timing})["func_TT"]
    moves, _ = engine.moves_of("hold1")
    effect = evaluate(Records(engine.catalog, engine.netlist, moves), graph, 0.05, 0.1, {})
    index = engine.netlist.index
    driver_arc = graph.arc_between(index["drive/A"], index["drive/Y"])
    arcs, setup_loss, hold_loss = effect.move_arcs(0)
    position = list(arcs).index(driver_arc)
    assert setup_loss[position] > 0.0
    assert hold_loss[position] > 0.0


def test_trim_makes_progress_on_a_break_it_cannot_explain(kit):
    block = chain(kit, 6)
    engine, design, timing = engine_for(kit, block, {"out": (40.0, 3.0)})
    moves = engine.plan_round({"func_TT": timing})
    assert len(moves) == 3 and all(move.loss["func_TT"][1] == 0.0 for move in moves)
    for move in moves:
        master, pins, dont_touch = block.instances[move.instance]
        block.instances[move.instance] = (move.new_master, pins, dont_touch)
    # flavor steps only slow the path, yet the worker reports the hold endpoint 2 ps worse
    after = block.timing(block.design(), {"out": (40.0, 1.0), "out2": (0.0, 500.0)})
    broken = engine.find_broken({"func_TT": after})
    assert [(item.pin, item.check) for item in broken] == [("out", "hold")]
    # No move is charged a hold loss, so the first trim takes the whole trace at once
    reverts = engine.trim(broken, {"func_TT": after})
    assert [move.instance for move in reverts] == sorted(move.instance for move in moves)
    assert engine.trim(engine.find_broken({"func_TT": after}), {"func_TT": after}) == []


def test_trim_falls_back_on_any_move_that_reaches_the_endpoint(kit):
    # The hold path is short and untouched; the one move is on the long path into the same endpoint
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("in_b", "input")
    block.port("out", "output")
    block.cell("p", "INVx1_ASAP7_75t_R", dont_touch=True, A="in", Y="short")
    block.cell("s0", "INVx1_ASAP7_75t_SL", A="in_b", Y="m0")
    for stage in range(1, 5):
        block.cell(f"s{stage}", "INVx1_ASAP7_75t_R", dont_touch=True, A=f"m{stage - 1}", Y=f"m{stage}")
    block.cell("join", "NAND2x1_ASAP7_75t_R", dont_touch=True, A="short", B="m4", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (200.0, 3.0)})
    assert [move.instance for move in engine.plan_round({"func_TT": timing})] == ["s0"]
    # No arrival or slew moves near the break (as when a capture clock changes), so nothing traces back
    after = block.timing(block.design(), {"out": (200.0, 1.0), "out2": (0.0, 500.0)})
    broken = engine.find_broken({"func_TT": after})
    assert [(item.pin, item.check) for item in broken] == [("out", "hold")]
    assert [move.instance for move in engine.trim(broken, {"func_TT": after})] == ["s0"]


def test_hold_trim_takes_back_what_made_paths_faster(kit):
    # A flavor step on the short path only slowed it (an AND2, whose slew grows with the step too), so
    # taking it back would make hold worse; the removal on the long path is the one to take back
    libraries, _ = kit
    block = Block(libraries["TT"])
    block.port("in", "input")
    block.port("in_b", "input")
    block.port("out", "output")
    block.port("in_c", "input")
    block.cell("p0", "AND2x2_ASAP7_75t_SL", A="in", B="in_c", Y="short")
    block.cell("d0", "INVx1_ASAP7_75t_R", dont_touch=True, A="in_b", Y="g0")
    block.cell("hb", "BUFx2_ASAP7_75t_R", A="g0", Y="h0")
    for stage in range(1, 5):
        block.cell(f"s{stage}", "INVx1_ASAP7_75t_R", dont_touch=True, A=f"h{stage - 1}", Y=f"h{stage}")
    block.cell("join", "NAND2x1_ASAP7_75t_R", dont_touch=True, A="short", B="h4", Y="out")
    engine, design, timing = engine_for(kit, block, {"out": (200.0, 3.0)}, route=0.0)
    moves = engine.plan_round({"func_TT": timing})
    assert sorted((move.instance, move.kind) for move in moves) == [("hb", "remove"), ("p0", "flavor_up")]
    del block.instances["hb"]
    master, pins, dont_touch = block.instances["s1"]
    block.instances["s1"] = (master, {**pins, "A": "g0"}, dont_touch)
    master, pins, dont_touch = block.instances["p0"]
    block.instances["p0"] = ("AND2x2_ASAP7_75t_L", pins, dont_touch)
    after = block.timing(block.design(), {"out": (200.0, 1.0), "out2": (0.0, 500.0)})
    broken = engine.find_broken({"func_TT": after})
    assert [move.instance for move in engine.trim(broken, {"func_TT": after})] == ["hb"]
