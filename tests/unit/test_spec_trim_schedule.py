import json
from pathlib import Path

import pytest

from conftest import LIBERTY
from fakes2 import Databases, install
from harness import DFF, base_block, build, checked_inputs, write_config
from strathspey.changelist import Edit
from strathspey.design import SceneTiming
from test_pass_control import SCENES, read_rows

INV_SL = "INVx1_ASAP7_75t_SL"
INV_L = "INVx1_ASAP7_75t_L"
INV_R = "INVx1_ASAP7_75t_R"
NAND = "NAND2x1_ASAP7_75t_R"
AND_SL = "AND2x2_ASAP7_75t_SL"
ENDPOINT = "ch_capture/D"
CULPRIT = "c"
# The chase loops run past the three trims of a round, so that a longer chase shows in the failure
CALLS = 6


def chase_block(chain, culprit_master, late_arrival):
    """A chain of inverters into a NAND2 before ch_capture, and the culprit c on the NAND2's side input.

    c feeds one input of the NAND2 m, whose other input comes from the port late_in at late_arrival.
    At 100 ps that port sets m's output, so a slower c moves arrivals up to m but not beyond it. At
    0 ps c sets m's output, and its change reaches the side input of the chain's NAND2. Either way the
    side input has about 90 ps of slack, so the estimate gives c no loss at ch_capture. The cell far
    is on a path of its own.
    """
    block = base_block()
    block.port("ch_in", "input")
    block.cell("ch_launch", DFF, CLK="clk", D="ch_in", QN="ch_n0")
    for index, (instance, master) in enumerate(chain, 1):
        block.cell(instance, master, A=f"ch_n{index - 1}", Y=f"ch_n{index}")
    block.port("side_in", "input")
    block.cell("side_launch", DFF, CLK="clk", D="side_in", QN="sd_n0")
    block.cell(CULPRIT, culprit_master, A="sd_n0", Y="sd_n1")
    block.port("late_in", "input", arrival=late_arrival)
    block.cell("m", NAND, A="sd_n1", B="late_in", Y="sd_n2")
    block.cell("g", NAND, A=f"ch_n{len(chain)}", B="sd_n2", Y="ch_end")
    block.cell("ch_capture", DFF, CLK="clk", D="ch_end", QN="ch_q")
    block.port("far_in", "input")
    block.cell("far_launch", DFF, CLK="clk", D="far_in", QN="far_a")
    block.cell("far", INV_L, A="far_a", Y="far_y")
    block.cell("far_capture", DFF, CLK="clk", D="far_y", QN="far_q")
    return block


# WNS0 is 0 ps, so ch_capture/D has a setup floor of 0 ps and a level of 1 ps with the timer margin. Its
# 40 ps hold every flavor step of the chain (5.6 ps each).
START = {"zq": (0.0, 300.0), ENDPOINT: (40.0, 300.0), "far_capture/D": (100.0, 300.0)}
# The workers hold ch_capture/D at -1 ps while c is slower than at the start, 1.9 ps under its level less
# the 0.1 ps tolerance, whichever chain cells are stepped. One 5.6 ps step covers that on the estimate.
FORCED_PS = -1.0

# One round: four steps on the chain and c beside it
ROUND = [("a1", INV_SL), ("r2", INV_R), ("a3", INV_SL), ("r4", INV_R), ("a5", INV_SL), ("r6", INV_R),
         ("a7", INV_SL)]
ROUND_MOVES = ["a1", "a3", "a5", "a7", CULPRIT, "far"]

# Two rounds. new2 starts in L, so its L to R step ranks under the SL to L steps of old1 and old3 around it and
# waits for round 2. old5, c and far take their one L to R step in round 1.
TWO_ROUNDS = [("old1", INV_SL), ("new2", INV_L), ("old3", INV_SL), ("r4", INV_R), ("old5", INV_L)]


class Workers:
    """The block as the workers time it after each apply, against the start's required times."""

    def __init__(self, folder, block, targets=START, limits=None):
        self.folder = folder
        self.block = block
        self.targets = targets
        self.limits = limits
        self.required = {scene: block.write_timing(folder / f"start_{scene}.tsv", targets, limits=limits)["required"]
                         for scene in SCENES}
        self.culprit_start = block.instances[CULPRIT].master if CULPRIT in block.instances else None
        self.forcing = False
        self.slews = {}
        self.timed = 0

    def apply(self, moves, back=False):
        for move in moves:
            self.block.instances[move.instance].master = move.old_master if back else move.new_master

    def timings(self):
        self.timed += 1
        timings = {}
        for scene in SCENES:
            path = self.folder / f"timing{self.timed}_{scene}.tsv"
            required = dict(self.required[scene])
            result = self.block.write_timing(path, self.targets, limits=self.limits, required=required)
            if self.forcing and scene == "func_SS" and self.block.instances[CULPRIT].master != self.culprit_start:
                _, early = required[ENDPOINT]
                required[ENDPOINT] = (result["arrival"][ENDPOINT] + FORCED_PS, early)
                self.block.write_timing(path, self.targets, limits=self.limits, required=required)
            if scene == "func_SS" and self.slews:
                set_slews(path, self.slews)
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings


def set_slews(path, slews):
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "pin" and fields[1] in slews:
            fields[8] = f"{slews[fields[1]]:.4f}"
            lines[number] = "\t".join(fields)
    Path(path).write_text("\n".join(lines) + "\n")


def planned(engine, workers, timings):
    moves = engine.plan_round(timings)
    workers.apply(moves)
    return moves


def chase(engine, workers, timings):
    """Trim until the workers find nothing under its floor; the instances reverted by each trim."""
    trims = []
    for _ in range(CALLS):
        broken = engine.find_broken(timings)
        if not broken:
            return trims
        assert [(item.scene, item.pin, item.check) for item in broken] == [("func_SS", ENDPOINT, "setup")]
        reverts = engine.trim(broken, timings)
        workers.apply(reverts, back=True)
        trims.append(sorted(move.instance for move in reverts))
        timings = workers.timings()
    raise AssertionError(f"still under its floor after {CALLS} trims: {trims}")


@pytest.fixture
def one_round(tmp_path):
    def start(late_arrival):
        block = chase_block(ROUND, INV_SL, late_arrival)
        engine, timings, _ = build(tmp_path, block, START)
        workers = Workers(tmp_path, block)
        moves = planned(engine, workers, timings)
        assert sorted(move.instance for move in moves) == sorted(ROUND_MOVES)
        workers.forcing = True
        after = workers.timings()
        assert after["func_SS"].endpoints[ENDPOINT][0] == pytest.approx(FORCED_PS, abs=0.01)
        return engine, workers, after
    return start


# A culprit the estimate misses
def test_culprit_behind_an_unmoved_pin_is_taken_by_the_third_trim(one_round):
    engine, workers, after = one_round(late_arrival=100.0)
    trims = chase(engine, workers, after)

    # The largest estimated loss first (a tie, so by name), then the rest of the chain, whose pins moved
    # since the plan. c is in the endpoint's cone, but the trace stops at m's output, which did not move.
    assert trims == [["a1"], ["a3", "a5", "a7"], [CULPRIT]]
    assert engine.netlist.master["far"] == INV_R

    rows = {row.instance: row for row in engine.records()}
    for name in ("a1", "a3", "a5", "a7", CULPRIT):
        assert (rows[name].action, rows[name].reason, rows[name].final_master) == ("none", "no_slack", INV_SL)
    assert rows["far"].action == "flavor_up"


def test_culprit_on_the_trace_goes_with_the_second_trim(one_round):
    # With late_in early, c's slower edge moves m's output and the chain NAND2's side input
    engine, workers, after = one_round(late_arrival=0.0)
    trims = chase(engine, workers, after)

    assert trims == [["a1"], ["a3", "a5", "a7", CULPRIT]]
    assert engine.netlist.master["far"] == INV_R


def test_latest_batch_with_nothing_left_takes_every_associated_move(tmp_path):
    block = chase_block(TWO_ROUNDS, INV_L, 100.0)
    engine, timings, _ = build(tmp_path, block, START)
    workers = Workers(tmp_path, block)
    first = planned(engine, workers, timings)
    assert sorted(move.instance for move in first) == [CULPRIT, "far", "old1", "old3", "old5"]
    timings = workers.timings()
    assert engine.find_broken(timings) == []
    second = planned(engine, workers, timings)
    assert [(move.instance, move.new_master) for move in second] == [("new2", INV_R)]

    # The workers apply edits with estimated parasitics on the nets they touch, so taking round 2 back need not
    # give round 1's timing again. Here they hold ch_capture/D short while c is slower.
    workers.forcing = True
    trims = chase(engine, workers, workers.timings())

    assert trims[0] == ["new2"]
    assert len(trims) <= 3
    reverted = [name for trim in trims for name in trim]
    assert sorted(reverted) == sorted([CULPRIT, "new2", "old1", "old3", "old5"])
    assert len(set(reverted)) == len(reverted)
    assert CULPRIT in trims[-1]
    assert engine.netlist.master["far"] == INV_R
    for name, master in (("old1", INV_SL), ("new2", INV_L), ("old3", INV_SL), ("old5", INV_L), (CULPRIT, INV_L)):
        assert engine.netlist.master[name] == master, name


# A pin over its limit after a batch
def limit_block():
    """fa drives fl and fa_capture. far is on a path of its own."""
    block = base_block()
    block.port("fa_in", "input")
    block.cell("fa_launch", DFF, CLK="clk", D="fa_in", QN="fa_a")
    block.cell("fa", AND_SL, A="fa_a", B="fa_a", Y="fa_y")
    block.cell("fa_capture", DFF, CLK="clk", D="fa_y", QN="fa_q")
    block.cell("fl", INV_SL, A="fa_y", Y="fl_y")
    block.cell("fl_capture", DFF, CLK="clk", D="fl_y", QN="fl_q")
    block.port("far_in", "input")
    block.cell("far_launch", DFF, CLK="clk", D="far_in", QN="far_a")
    block.cell("far", INV_L, A="far_a", Y="far_y")
    block.cell("far_capture", DFF, CLK="clk", D="far_y", QN="far_q")
    return block


# The AND2's output edge is about 10 ps in SL, 20 ps in L and 30 ps in R, so fa stops at L
LIMIT_START = {"zq": (0.0, 300.0), "fa_capture/D": (100.0, 300.0), "fl_capture/D": (100.0, 300.0),
               "far_capture/D": (100.0, 300.0)}
PIN_LIMITS = {"fa_capture/D": {"slew_limit": 24.0}, "fl/A": {"slew_limit": 24.0},
              "far_capture/D": {"slew_limit": 24.0}}


@pytest.mark.parametrize("pin, reverted, kept", [
    # fa (round 1) and fl (round 2) are both on the net, and only the latest batch's move goes back
    ("fa_capture/D", ["fl"], {"fa": "AND2x2_ASAP7_75t_L", "far": INV_R}),
    # round 2 has no move on far's net, so far's own step goes back
    ("far_capture/D", ["far"], {"fa": "AND2x2_ASAP7_75t_L", "fl": INV_L}),
], ids=["batch_move_on_the_net", "no_batch_move_on_the_net"])
def test_pin_over_its_limit_is_trimmed_on_its_net(tmp_path, pin, reverted, kept):
    block = limit_block()
    engine, timings, _ = build(tmp_path, block, LIMIT_START, limits=PIN_LIMITS)
    workers = Workers(tmp_path, block, LIMIT_START, PIN_LIMITS)
    first = planned(engine, workers, timings)
    assert sorted((move.instance, move.new_master) for move in first) == [("fa", "AND2x2_ASAP7_75t_L"),
                                                                          ("far", INV_R)]
    timings = workers.timings()
    assert engine.find_broken(timings) == []
    second = planned(engine, workers, timings)
    assert [(move.instance, move.new_master) for move in second] == [("fl", INV_L)]

    workers.slews = {pin: 25.0}
    timings = workers.timings()
    broken = engine.find_broken(timings)
    assert [(item.scene, item.pin, item.check) for item in broken] == [("func_SS", pin, "max_slew")]

    reverts = engine.trim(broken, timings)
    assert sorted(move.instance for move in reverts) == reverted
    for name, master in kept.items():
        assert engine.netlist.master[name] == master, name
    rows = {row.instance: row for row in engine.records()}
    for name in reverted:
        assert (rows[name].action, rows[name].reason) == ("none", "max_slew")


# The chase in a whole pass
class ChaseDatabases(Databases):
    """Stand-in databases whose workers hold ch_capture/D at -1 ps at func_SS while c is slower than at the start."""

    def timing(self, block, scene, routed, path):
        required = dict(self.required_times(scene, routed))
        result = block.write_timing(path, self.targets, required=required)
        start, _ = self.blocks[self.start_database]
        if scene == "func_SS" and block.instances[CULPRIT].master != start.instances[CULPRIT].master:
            _, early = required[ENDPOINT]
            required[ENDPOINT] = (result["arrival"][ENDPOINT] + FORCED_PS, early)
            block.write_timing(path, self.targets, required=required)


def test_pass_chases_the_culprit_in_three_trims(tmp_path, monkeypatch):
    config_path = write_config(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": 2.0} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = chase_block(ROUND, INV_SL, 100.0)
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = ChaseDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START)
    module = install(monkeypatch, databases, checked_inputs)

    # Each trim is one apply in every worker, so the applies at func_SS count them
    from strathspey import worker

    applies = []
    stand_in = worker.Worker
    original = stand_in.apply

    def apply(self, path, timeout=None):
        if self.name == "func_SS":
            applies.append([Edit.from_fields(line.split()) for line in Path(path).read_text().splitlines()
                            if line.strip()])
        return original(self, path, timeout)

    monkeypatch.setattr(stand_in, "apply", apply)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))

    assert databases.rounds == []
    batch, *trims = applies
    assert sorted(edit.instance for edit in batch) == sorted(ROUND_MOVES)
    assert [sorted(edit.instance for edit in trim) for trim in trims] == [["a1"], ["a3", "a5", "a7"], [CULPRIT]]
    for trim in trims:
        assert {edit.master for edit in trim} == {INV_SL}

    rows = read_rows(out / "report.tsv")
    for name in ("a1", "a3", "a5", "a7", CULPRIT):
        assert (rows[name]["action"], rows[name]["reason"], rows[name]["final_master"]) == ("none", "no_slack",
                                                                                            INV_SL), name
    assert rows["far"]["action"] == "flavor_up"
    changes = (out / "changes.tcl").read_text()
    assert "eco_swap_master far " in changes
    for name in ("a1", "a3", "a5", "a7", CULPRIT):
        assert f"eco_swap_master {name} " not in changes
