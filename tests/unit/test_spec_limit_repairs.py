import copy
import json
from dataclasses import dataclass, field
from pathlib import Path

import pytest

from conftest import LIBERTY
from fakes2 import Databases, install
from harness import DFF, base_block, build, checked_inputs, write_config
from strathspey.design import SceneTiming
from test_pass_control import BUFFER, SCENES, pass_block, read_rows, stage
from test_pass_control import START as PASS_START
from test_post_route_repair import SPREAD
from test_spec_repair_admission import fork

AND_SL = "AND2x2_ASAP7_75t_SL"
AND_L = "AND2x2_ASAP7_75t_L"
INV_SL = "INVx1_ASAP7_75t_SL"
NAND_X2 = "NAND2x2_ASAP7_75t_R"
NAND_X1 = "NAND2x1_ASAP7_75t_R"
LIMIT_CHECKS = ("max_slew", "max_capacitance", "max_fanout")

# Pin record fields of the timing file, counted from the record kind
FIELD = {"slew": 8, "cap": 10, "fanout": 12}


@dataclass
class Routing:
    """What the router does at one scene of a routed database while when(block) holds.

    endpoints: endpoint -> (setup change, hold change) in ps. pins: pin -> column -> amount added to the
    figure that the block's own timer gives, so that a later flavor change still shows through.
    """
    scene: str
    when: object
    endpoints: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)


def always(block):
    return True


def downsized(name, master):
    return lambda block: name in block.instances and block.instances[name].master == master


def removed(name):
    return lambda block: name not in block.instances


def write_routed(block, path, targets, limits, required, scene, routing):
    required = dict(required)
    active = [rule for rule in routing if rule.scene == scene and rule.when(block)]
    for rule in active:
        for endpoint, (setup, hold) in rule.endpoints.items():
            late, early = required[endpoint]
            required[endpoint] = (late + setup, early - hold)
    block.write_timing(path, targets, limits=limits, required=required)
    added = {}
    for rule in active:
        for pin, columns in rule.pins.items():
            for column, amount in columns.items():
                added[(pin, FIELD[column])] = added.get((pin, FIELD[column]), 0.0) + amount
    if not added:
        return
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] != "pin":
            continue
        for (pin, column), amount in added.items():
            if fields[1] == pin:
                fields[column] = f"{float(fields[column]) + amount:.4f}"
        lines[number] = "\t".join(fields)
    Path(path).write_text("\n".join(lines) + "\n")


def read_pin(path, pin, column):
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin" and fields[1] == pin:
            return float(fields[FIELD[column]])
    raise AssertionError(f"{pin} is not in {path}")


# fa is an AND2, whose output edge grows 10 ps a flavor step (about 8 ps in SL, 18 ps in L and 28 ps in R with
# one load), so the 24 ps limit at fa_capture/D stops it at L before routing. Routing adds 8 ps, which takes the
# L edge over the limit and leaves the SL edge under it. ds1 is a downsize elsewhere, so that there is a
# routing round.
def limit_block(load=False):
    block = base_block()
    stage(block, "ds1", NAND_X2, B="ds1_a")
    stage(block, "fa", AND_SL, B="fa_a")
    if load:
        # a second flavor edit on fa's net
        block.cell("fl", INV_SL, A="fa_y", Y="fl_y")
        block.cell("fl_capture", DFF, CLK="clk", D="fl_y", QN="fl_q")
    return block


PIN = "fa_capture/D"
LIMITS = {PIN: {"slew_limit": 24.0}}
ROUTED_SLEW = [Routing("func_SS", always, pins={PIN: {"slew": 8.0}})]


def limit_start(hold=300.0):
    return {"zq": (0.0, 300.0), PIN: (30.0, hold), "fl_capture/D": (30.0, 300.0)}


# fa_capture/D holds 10 ps at the start (a floor of 5 ps) and 13 ps once fa is in L. Routing takes 6.5 ps of it
# at func_FF, which leaves the endpoint above its level, but SL would take it to 3.5 ps.
TIGHT_HOLD = 10.0
ROUTED_TIGHT = ROUTED_SLEW + [Routing("func_FF", always, endpoints={PIN: (0.0, -6.5)})]


class Routed:
    """A block through its decision rounds, then timed as routed against the start's required times."""

    def __init__(self, folder, block, targets, limits, routing):
        self.folder = folder
        self.block = block
        self.targets = targets
        self.limits = limits
        self.routing = routing
        self.timed = 0
        self.engine, timings, _ = build(folder, block, targets, limits=limits)
        self.start_graphs = self.engine.build_graphs(timings)
        self.required = {scene: block.write_timing(folder / f"start_{scene}.tsv", targets, limits=limits)["required"]
                         for scene in SCENES}
        self.rounds = []
        while True:
            moves = self.engine.plan_round(timings)
            if not moves:
                break
            self.rounds.append(sorted((move.instance, move.kind) for move in moves))
            for move in moves:
                block.instances[move.instance].master = move.new_master
            timings = self.timings(routed=False)
            assert self.engine.find_broken(timings) == []
        self.engine.mark_routed()

    def path(self, scene):
        self.timed += 1
        return self.folder / f"timing{self.timed}_{scene}.tsv"

    def timings(self, routed=True, block=None):
        block = self.block if block is None else block
        timings = {}
        for scene in SCENES:
            path = self.path(scene)
            write_routed(block, path, self.targets, self.limits, self.required[scene], scene,
                         self.routing if routed else ())
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings

    def failures(self, timings):
        endpoints = self.engine.post_route_check(timings, SPREAD)
        over = [item for item in self.engine.find_broken(timings, self.start_graphs) if item.check in LIMIT_CHECKS]
        return endpoints, over

    def check(self):
        after = self.timings()
        endpoints, over = self.failures(after)
        assert endpoints == [], "routing in these cases leaves every endpoint at its level"
        return over, self.engine.repair(endpoints + over, after)


def over_at(over):
    return sorted((item.scene, item.pin, item.check) for item in over)


def flavor_repairs(repair):
    return {move.instance: move.new_master for move in repair.flavor}


def reverted(repair):
    return sorted((move.instance, move.kind) for move in repair.reverts)


def unresolved(repair):
    return sorted((item.pin, item.check) for item in repair.unresolved)


# A net that holds flavor edits alone
def test_flavor_only_net_gets_its_start_flavor_back(tmp_path):
    routed = Routed(tmp_path, limit_block(), limit_start(), LIMITS, ROUTED_SLEW)
    assert routed.rounds == [[("ds1", "downsize"), ("fa", "flavor_up")]]
    assert routed.block.instances["fa"].master == AND_L

    over, repair = routed.check()
    assert over_at(over) == [("func_SS", PIN, "max_slew")]

    assert flavor_repairs(repair) == {"fa": AND_SL}
    assert reverted(repair) == []
    assert unresolved(repair) == []

    # the workers' timing with the repair clears the pin
    routed.block.instances["fa"].master = AND_SL
    endpoints, over = routed.failures(routed.timings())
    assert endpoints == []
    assert over == []


def test_every_flavor_edit_on_the_net_gets_its_start_flavor_back(tmp_path):
    routed = Routed(tmp_path, limit_block(load=True), limit_start(), {**LIMITS, "fl/A": {"slew_limit": 24.0}},
                    ROUTED_SLEW)
    assert routed.rounds == [[("ds1", "downsize"), ("fa", "flavor_up")], [("fl", "flavor_up")],
                             [("fl", "flavor_up")]]

    over, repair = routed.check()
    assert over_at(over) == [("func_SS", PIN, "max_slew")]

    # fa drives the net and fl is one of its loads
    assert flavor_repairs(repair) == {"fa": AND_SL, "fl": INV_SL}
    assert reverted(repair) == []
    assert unresolved(repair) == []


def test_refused_restore_leaves_the_pin_unresolved(tmp_path):
    routed = Routed(tmp_path, limit_block(), limit_start(TIGHT_HOLD), LIMITS, ROUTED_TIGHT)
    assert routed.rounds == [[("ds1", "downsize"), ("fa", "flavor_up")]]

    # SL would take fa_capture/D under its hold floor at func_FF
    trial = copy.deepcopy(routed.block)
    trial.instances["fa"].master = AND_SL
    _, hold, _ = routed.timings(block=trial)["func_FF"].endpoints[PIN]
    assert hold < min(TIGHT_HOLD, 5.0)

    over, repair = routed.check()
    assert over_at(over) == [("func_SS", PIN, "max_slew")]
    assert flavor_repairs(repair) == {}
    assert reverted(repair) == []
    assert unresolved(repair) == [(PIN, "max_slew")]


# Whole passes on the stand-ins
class LimitDatabases(Databases):
    """Stand-in databases with limits in every database and routing effects in routed ones."""

    def __init__(self, *args, limits, routing, **options):
        super().__init__(*args, **options)
        self.limits = limits
        self.routing = routing

    def timing(self, block, scene, routed, path):
        write_routed(block, path, self.targets, self.limits, self.required_times(scene, False), scene,
                     self.routing if routed else ())

    def pin(self, database, scene, pin, column):
        block, routed = self.lookup(database)
        path = self.folder / f"pin_{scene}.tsv"
        self.timing(block, scene, routed, path)
        return read_pin(path, pin, column)


@dataclass
class Outcome:
    summary: dict
    databases: LimitDatabases
    rows: dict
    changes: str

    @property
    def final_database(self):
        return self.databases.outputs[-1][1]

    @property
    def from_start(self):
        return self.databases.outputs[-1][0] == self.databases.start_database

    def final(self, name):
        block, _ = self.databases.lookup(self.final_database)
        return block.instances[name].master if name in block.instances else None


def run_pass(tmp_path, monkeypatch, block, targets, limits, routing):
    config_path = write_config(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": 2.0} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = LimitDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, targets,
                               limits=limits, routing=routing)
    module = install(monkeypatch, databases, checked_inputs)
    out = tmp_path / "out"
    summary = module.run_pass(str(config_path), str(out))
    assert databases.rounds, "the pass never routed its geometric edits"
    return Outcome(summary, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text())


def test_flavor_only_net_is_repaired_without_a_second_routing_round(tmp_path, monkeypatch):
    outcome = run_pass(tmp_path, monkeypatch, limit_block(), limit_start(), LIMITS, ROUTED_SLEW)

    assert not outcome.from_start
    assert len(outcome.databases.rounds) == 1
    assert outcome.summary["routing_rounds"] == 1
    assert "eco_route 2" not in outcome.changes
    assert f"eco_swap_master fa {AND_SL}" in outcome.changes.split("eco_route 1\n", 1)[1]

    assert outcome.final("fa") == AND_SL
    assert outcome.final("ds1") == NAND_X1
    assert (outcome.rows["fa"]["final_master"], outcome.rows["fa"]["action"]) == (AND_SL, "none")
    assert outcome.rows["ds1"]["action"] == "downsize"
    assert outcome.databases.pin(outcome.final_database, "func_SS", PIN, "slew") <= LIMITS[PIN]["slew_limit"]


def test_refused_restore_after_routing_falls_back(tmp_path, monkeypatch):
    outcome = run_pass(tmp_path, monkeypatch, limit_block(), limit_start(TIGHT_HOLD), LIMITS, ROUTED_TIGHT)

    assert len(outcome.databases.rounds) == 1
    assert outcome.from_start
    row = outcome.rows["ds1"]
    assert (row["final_master"], row["action"], row["reason"]) == (NAND_X2, "none", "reroute_failed")
    assert "eco_route" not in outcome.changes


# A geometric edit on the net: the revert reports the limit. Routing never changes a fanout, so for that
# check the stand-in writes a fanout over the limit to reach the same repair.
GEOMETRIC_LIMITS = {
    "max_slew": ({"ds1_capture/D": {"slew_limit": 20.0}}, {"ds1_capture/D": {"slew": 15.0}}),
    "max_capacitance": ({}, {"ds1/Y": {"cap": 44.5}}),
    "max_fanout": ({"ds1/Y": {"fanout_limit": 1.0}}, {"ds1/Y": {"fanout": 1.0}}),
}


@pytest.mark.parametrize("check", sorted(GEOMETRIC_LIMITS))
def test_geometric_revert_reports_the_limit_as_its_reason(tmp_path, monkeypatch, check):
    limits, pins = GEOMETRIC_LIMITS[check]
    routing = [Routing("func_SS", downsized("ds1", "NAND2x1_ASAP7_75t_R"), pins=pins)]
    outcome = run_pass(tmp_path, monkeypatch, pass_block(), PASS_START, limits, routing)

    rounds = outcome.databases.rounds
    assert len(rounds) == 2
    assert [(edit.kind, edit.instance, edit.master) for edit in rounds[1]] == [("swap", "ds1", NAND_X2)]
    assert not outcome.from_start
    assert outcome.final("ds1") == NAND_X2

    row = outcome.rows["ds1"]
    assert (row["final_master"], row["action"], row["reason"]) == (NAND_X2, "none", check)
    assert outcome.rows["rb1"]["action"] == "remove"
    assert outcome.rows["fl1"]["action"] == "flavor_up"


def mixed_block():
    block = base_block()
    # ga_xds is a downsize beside ga_capture's path, on its launch net
    fork(block, "ga", [], side=True)
    stage(block, "rb1", BUFFER)
    return block


# A faster launch flop would give ga_capture 5.6 ps, and take ga_hold from 3 ps to -2.6 ps, so admission refuses
# it and ga_capture's shortfall goes to the downsize.
MIXED_START = {"zq": (-10.0, 300.0), "ga_capture/D": (10.0, 300.0), "ga_hold/D": (300.0, 3.0),
               "ga_side/D": (100.0, 300.0)}
MIXED_LIMITS = {"rb1_capture/D": {"slew_limit": 20.0}}
MIXED_ROUTING = [
    Routing("func_SS", downsized("ga_xds", "NAND2x1_ASAP7_75t_R"), endpoints={"ga_capture/D": (-13.0, 0.0)}),
    Routing("func_SS", removed("rb1"), pins={"rb1_capture/D": {"slew": 15.0}}),
]


def test_endpoint_and_limit_reverts_keep_their_own_reasons(tmp_path, monkeypatch):
    outcome = run_pass(tmp_path, monkeypatch, mixed_block(), MIXED_START, MIXED_LIMITS, MIXED_ROUTING)

    rounds = outcome.databases.rounds
    assert len(rounds) == 2
    assert sorted((edit.kind, edit.instance) for edit in rounds[0]) == [("remove", "rb1"), ("swap", "ga_xds")]
    assert sorted((edit.kind, edit.instance) for edit in rounds[1]) == [("restore", "rb1"), ("swap", "ga_xds")]
    assert not outcome.from_start
    assert outcome.final("rb1") == BUFFER
    assert outcome.final("ga_xds") == NAND_X2

    rows = outcome.rows
    assert (rows["ga_xds"]["action"], rows["ga_xds"]["reason"]) == ("none", "no_slack")
    assert (rows["rb1"]["final_master"], rows["rb1"]["action"], rows["rb1"]["reason"]) == (BUFFER, "none",
                                                                                            "max_slew")
