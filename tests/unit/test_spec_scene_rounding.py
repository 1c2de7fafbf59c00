"""A scene's setup WNS and TNS held to the start's within the timer's rounding alone."""

import copy
import json
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

import fakes3
from conftest import LIBERTY, ROOT
from fakes3 import install
from harness import DFF, base_block, checked_inputs, write_config
from strathspey import worker as worker_module
from strathspey.errors import CheckFailed
from test_pass_control import read_rows

SCENE = "func_TT"
SCENES = ("func_SS", "func_TT", "func_FF", "test_SS", "test_TT", "test_FF")
INV_SL = "INVx1_ASAP7_75t_SL"
INV_L = "INVx1_ASAP7_75t_L"
INV_R = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"

WORST = "w_capture/D"
SIDE_OF_WORST = "w_side"
NEGATIVE = "t_capture/D"
SIDE_OF_NEGATIVE = "t_side"
OTHER_NEGATIVES = ("n2", "n3", "n4", "n5")
NEGATIVE_PS = -5.0
WORST_BELOW_ZERO_PS = -10.0
WORST_ABOVE_ZERO_PS = 20.0

# Six endpoints start below zero (w, t and n2 to n5). TNS is held within one fixed 0.001 ps, not
# 0.001 ps for each of them.
NEGATIVE_ENDPOINTS = 6
SPREAD_TIMER_PS = 0.01
NULL_MOVE_PS = 0.51
ALLOWANCE_PS = NULL_MOVE_PS - SPREAD_TIMER_PS

NO_SPREAD_FILE = ('null_spread = "spread/null.json"\n', "")
ONE_DECISION_ROUND = ("rounds = 15", "rounds = 1")


def stage(block, name, side=False):
    """A launch flop, an R inverter and a capture flop, and with side an SL inverter that the launch
    flop also drives, into a flop of its own."""
    block.port(f"{name}_in", "input")
    block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_a")
    block.cell(f"{name}_mid", INV_R, A=f"{name}_a", Y=f"{name}_y")
    block.cell(f"{name}_capture", DFF, CLK="clk", D=f"{name}_y", QN=f"{name}_q")
    if side:
        block.cell(f"{name}_side", INV_SL, A=f"{name}_a", Y=f"{name}_s")
        block.cell(f"{name}_sink", DFF, CLK="clk", D=f"{name}_s", QN=f"{name}_sq")


def rounding_block(negatives=True, geometric=True):
    """w holds the scene's WNS and t a negative endpoint, each with a flavor move on a side load of its
    launch flop. The moves change neither endpoint's timing, but trimming links them to it through the
    driver of their input net. g holds a buffer to remove, so that the pass routes."""
    block = base_block()
    stage(block, "w", side=True)
    if negatives:
        stage(block, "t", side=True)
        for name in OTHER_NEGATIVES:
            stage(block, name)
    if geometric:
        block.port("g_in", "input")
        block.cell("g_launch", DFF, CLK="clk", D="g_in", QN="g_a")
        block.cell("g_buffer", BUFFER, A="g_a", Y="g_y")
        block.cell("g_capture", DFF, CLK="clk", D="g_y", QN="g_q")
    return block


def targets(worst_ps, negatives=True):
    found = {WORST: (worst_ps, 300.0)}
    if negatives:
        found[NEGATIVE] = (NEGATIVE_PS, 300.0)
        found.update({f"{name}_capture/D": (NEGATIVE_PS, 300.0) for name in OTHER_NEGATIVES})
    return found


# Timing offsets that the block does not explain
def master_of(block, name):
    instance = block.instances.get(name)
    return instance.master if instance else None


def loss_while(endpoint, loss, condition):
    """Setup slack of endpoint at SCENE lower by loss whenever condition(block) holds."""
    def offsets(block, scene):
        return {endpoint: -loss} if scene == SCENE and condition(block) else {}
    return offsets


def edited(name):
    return lambda block: master_of(block, name) != INV_SL


def swapped_to(name, master):
    return lambda block: master_of(block, name) == master


def after_an_apply(block):
    return getattr(block, "applied", False)


def in_the_output(block):
    return getattr(block, "output", False)


class Databases(fakes3.Databases):
    """fakes3's databases, whose timing also carries the given offsets. A block that the workers edited
    in place is marked applied, and a block written by the output step is marked output."""

    def __init__(self, *args, offsets=(), **options):
        super().__init__(*args, **options)
        self.offsets = list(offsets)

    def record(self, database, block, routed):
        if Path(database).name == "final.odb":
            block = copy.deepcopy(block)
            block.output = True
        super().record(database, block, routed)

    def timing(self, block, scene, routed, path):
        assert not self.routed_loads and not self.round_loads, "loads are not modelled here"
        required = dict(self.required_times(scene, routed))
        for offsets in self.offsets:
            for endpoint, change in offsets(block, scene).items():
                late, early = required[endpoint]
                required[endpoint] = (late + change, early)
        block.write_timing(path, self.targets, required=required)


@dataclass
class Pass:
    out: Path
    databases: Databases
    rows: dict
    changes: str
    summary: dict
    log: list

    @property
    def from_start(self):
        return self.databases.outputs[-1][0] == self.databases.start_database

    def trims(self, tag):
        return sorted(path.name for path in (self.out / "work").glob(f"edits_{tag}_trim*.txt"))

    def wns(self, which):
        return self.summary[f"scenes_{which}"][SCENE]["setup_wns"]

    def tns(self, which):
        return self.summary[f"scenes_{which}"][SCENE]["setup_tns"]


def run_pass(tmp_path, monkeypatch, worst_ps=WORST_BELOW_ZERO_PS, negatives=True, geometric=True, offsets=(),
             config_changes=(), **options):
    """One pass on the stand-ins. options go to fakes3.Databases (rounds, nulls)."""
    config_path = write_config(tmp_path, (NO_SPREAD_FILE,) + tuple(config_changes))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = rounding_block(negatives, geometric)
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = Databases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block,
                          targets(worst_ps, negatives), offsets=offsets, **options)
    recover = install(monkeypatch, databases, checked_inputs)

    stand_in = worker_module.Worker

    class Worker(stand_in):
        def apply(self, path, timeout=None):
            super().apply(path, timeout)
            self.block.applied = True

    monkeypatch.setattr(worker_module, "Worker", Worker)
    out = tmp_path / "out"
    try:
        recover.run_pass(str(config_path), str(out))
    except CheckFailed as error:
        log = (out / "pass.log").read_text() if (out / "pass.log").exists() else ""
        raise CheckFailed(f"{error}\npass log:\n{log}") from error
    summary = json.loads((out / "summary.json").read_text())
    return Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text(), summary,
                (out / "pass.log").read_text().splitlines())


def moved_at_scene(changes):
    """Routing or a null edit that moves the listed endpoints' setup slack at SCENE."""
    return {SCENE: {endpoint: (change, 0.0) for endpoint, change in changes.items()}}


def assert_kept(result, name, master):
    row = result.rows[name]
    assert (row["final_master"], row["action"], row["reason"]) == (master, "flavor_up", "-"), row


def assert_trimmed(result, name, master, tag):
    row = result.rows[name]
    assert row["final_master"] == master, row
    assert row["reason"] in ("no_slack", "-"), row
    assert result.trims(tag), f"{tag} was never trimmed: {result.log}"


# Decision rounds, scene WNS
@pytest.mark.parametrize("loss", [0.0001, 0.0008])
def test_wns_loss_within_rounding_keeps_the_batch(tmp_path, monkeypatch, loss):
    # w_side's flavor steps leave w 0.0001 or 0.0008 ps under the start WNS, as the timer rounds
    result = run_pass(tmp_path, monkeypatch, offsets=[loss_while(WORST, loss, edited(SIDE_OF_WORST))])
    assert_kept(result, SIDE_OF_WORST, INV_R)
    assert result.trims("round1") == [], result.log
    assert result.wns("final") == pytest.approx(WORST_BELOW_ZERO_PS - loss, abs=1e-6)


def test_wns_loss_beyond_rounding_is_trimmed(tmp_path, monkeypatch):
    # 0.002 ps under the start WNS counts as under the floor, and the side move linked to w goes back
    result = run_pass(tmp_path, monkeypatch, offsets=[loss_while(WORST, 0.002, edited(SIDE_OF_WORST))])
    assert_trimmed(result, SIDE_OF_WORST, INV_SL, "round1")
    assert result.rows[SIDE_OF_WORST]["action"] == "none"
    assert_kept(result, SIDE_OF_NEGATIVE, INV_R)
    assert result.wns("final") == pytest.approx(WORST_BELOW_ZERO_PS, abs=1e-6)


def test_fully_reverted_batch_one_step_off_lets_the_pass_go_on(tmp_path, monkeypatch):
    # The batch costs w 5 ps that the estimate did not see, so all of it goes back, and once the workers
    # have applied anything w reads 0.0001 ps under its start (272.2252 against 272.2253 ps on the tiny block)
    offsets = [loss_while(WORST, 5.0, edited(SIDE_OF_WORST)), loss_while(WORST, 0.0001, after_an_apply)]
    result = run_pass(tmp_path, monkeypatch, negatives=False, geometric=False, offsets=offsets)
    assert result.rows[SIDE_OF_WORST]["final_master"] == INV_SL
    assert result.rows[SIDE_OF_WORST]["reason"] == "no_slack"
    assert result.trims("round1") == ["edits_round1_trim1.txt"], result.log
    assert not [line for line in result.log if "no move linked" in line], result.log
    assert (result.out / "changes.tcl").is_file() and (result.out / "report.tsv").is_file()


def test_fully_reverted_batch_two_steps_off_stops_the_pass(tmp_path, monkeypatch):
    # The same batch, but w stays 0.002 ps under its start with nothing left to take back
    offsets = [loss_while(WORST, 5.0, edited(SIDE_OF_WORST)), loss_while(WORST, 0.002, after_an_apply)]
    with pytest.raises(CheckFailed, match=r"round1: .*nothing left to revert \(first w_capture/D at func_TT, setup\)"):
        run_pass(tmp_path, monkeypatch, negatives=False, geometric=False, offsets=offsets)


# Decision rounds, scene TNS
@pytest.mark.parametrize("loss", [0.0004, 0.0008])
def test_tns_loss_within_rounding_keeps_the_batch(tmp_path, monkeypatch, loss):
    # t alone loses the whole amount, within the rounding
    result = run_pass(tmp_path, monkeypatch, offsets=[loss_while(NEGATIVE, loss, edited(SIDE_OF_NEGATIVE))])
    assert_kept(result, SIDE_OF_NEGATIVE, INV_R)
    assert result.trims("round1") == [], result.log
    start = result.tns("start")
    assert start == pytest.approx(WORST_BELOW_ZERO_PS + (NEGATIVE_ENDPOINTS - 1) * NEGATIVE_PS, abs=1e-6)
    assert result.tns("final") == pytest.approx(start - loss, abs=1e-6)
    assert result.wns("final") == pytest.approx(result.wns("start"), abs=1e-6)


@pytest.mark.parametrize("loss", [0.002, 0.005])
def test_tns_loss_beyond_rounding_is_trimmed(tmp_path, monkeypatch, loss):
    # Beyond the rounding, though within 0.001 ps for each of the six endpoints below zero
    assert loss < 0.001 * NEGATIVE_ENDPOINTS
    result = run_pass(tmp_path, monkeypatch, offsets=[loss_while(NEGATIVE, loss, edited(SIDE_OF_NEGATIVE))])
    assert_trimmed(result, SIDE_OF_NEGATIVE, INV_SL, "round1")
    assert result.rows[SIDE_OF_NEGATIVE]["action"] == "none"
    assert_kept(result, SIDE_OF_WORST, INV_R)
    assert result.tns("final") == pytest.approx(result.tns("start"), abs=1e-6)


# Post-route strict check
def test_strict_check_accepts_a_wns_loss_within_rounding(tmp_path, monkeypatch):
    # routing leaves w, unedited, 0.0008 ps under the start WNS, so the round passes without a null edit
    result = run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                      rounds={1: moved_at_scene({WORST: -0.0008})})
    assert len(result.databases.rounds) == 1
    assert result.databases.null_edits == []
    assert result.summary["own_spread"] == []
    assert not result.from_start
    assert result.rows["g_buffer"]["action"] == "remove"
    assert result.rows["w_mid"]["action"] == "none"
    assert result.wns("final") == pytest.approx(WORST_ABOVE_ZERO_PS - 0.0008, abs=1e-6)


def test_strict_check_refuses_a_wns_loss_beyond_rounding(tmp_path, monkeypatch):
    # 0.002 ps under the start WNS is a setup shortfall: the pass makes its own null edit, which moves
    # nothing, and the loss does not stand
    result = run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                      rounds={1: moved_at_scene({WORST: -0.002})})
    assert len(result.databases.null_edits) == 1
    assert [entry["round"] for entry in result.summary["own_spread"]] == [1]
    assert result.wns("final") >= WORST_ABOVE_ZERO_PS - 0.001


# Post-route check with the own null edit's allowance
@pytest.mark.parametrize("beyond, accepted", [(0.0008, True), (0.002, False)])
def test_allowed_check_holds_wns_to_the_same_rounding(tmp_path, monkeypatch, beyond, accepted):
    # The null edit moves the WNS by 0.51 ps, so 0.5 ps is allowed, and routing takes beyond that from w
    loss = ALLOWANCE_PS + beyond
    result = run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                      rounds={1: moved_at_scene({WORST: -loss})}, nulls=[moved_at_scene({WORST: -NULL_MOVE_PS})])
    [entry] = result.summary["own_spread"]
    assert entry["scenes"][SCENE]["allow_wns_ps"] == pytest.approx(ALLOWANCE_PS, abs=1e-4)
    assert not result.from_start
    assert len(result.databases.rounds) == 1
    if accepted:
        assert result.rows["w_mid"]["action"] == "none"
        assert result.rows["g_buffer"]["action"] == "remove"
        assert result.wns("final") == pytest.approx(WORST_ABOVE_ZERO_PS - loss, abs=1e-6)
    else:
        assert result.rows["w_mid"]["action"] == "flavor_down"
        assert result.wns("final") >= WORST_ABOVE_ZERO_PS - ALLOWANCE_PS - 0.001


# Final flavor round
@pytest.mark.parametrize("allowed", [False, True], ids=["strict", "with_allowance"])
@pytest.mark.parametrize("beyond, kept", [(0.0008, True), (0.002, False)], ids=["within", "beyond"])
def test_final_flavor_round_holds_wns_to_the_same_rounding(tmp_path, monkeypatch, allowed, beyond, kept):
    # One decision round takes w_side to L, and the final flavor round's step to R costs w the accepted
    # allowance and beyond. With an allowance, routing takes 0.4 ps of w's 0.5 ps and the rest goes here.
    routed = 0.4 if allowed else 0.0
    options = {"rounds": {1: moved_at_scene({WORST: -routed})}}
    if allowed:
        options["nulls"] = [moved_at_scene({WORST: -NULL_MOVE_PS})]
    allowance = ALLOWANCE_PS if allowed else 0.0
    final_loss = allowance - routed + beyond
    result = run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                      config_changes=(ONE_DECISION_ROUND,),
                      offsets=[loss_while(WORST, final_loss, swapped_to(SIDE_OF_WORST, INV_R))], **options)
    assert not result.from_start
    assert len(result.summary["own_spread"]) == (1 if allowed else 0)
    assert "eco_swap_master w_side INVx1_ASAP7_75t_L" in result.changes.split("eco_route 1", 1)[0]
    final_round = result.changes.partition("# final flavor round")[2]
    if kept:
        assert_kept(result, SIDE_OF_WORST, INV_R)
        assert f"eco_swap_master {SIDE_OF_WORST} {INV_R}" in final_round
        assert result.trims("final1") == [], result.log
        assert result.wns("final") == pytest.approx(WORST_ABOVE_ZERO_PS - allowance - beyond, abs=1e-6)
    else:
        assert_trimmed(result, SIDE_OF_WORST, INV_L, "final1")
        assert SIDE_OF_WORST not in final_round
        assert result.wns("final") >= WORST_ABOVE_ZERO_PS - allowance - 0.001


# Fresh verification
@pytest.mark.parametrize("allowed", [False, True], ids=["strict", "with_allowance"])
def test_fresh_verification_accepts_a_wns_loss_within_rounding(tmp_path, monkeypatch, allowed):
    # The fresh workers read w 0.0008 ps under the start WNS, less the accepted allowance
    result = run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                      **fresh_options(allowed, 0.0008))
    assert not result.from_start
    assert result.rows["g_buffer"]["action"] == "remove"
    allowance = ALLOWANCE_PS if allowed else 0.0
    assert result.wns("final") == pytest.approx(WORST_ABOVE_ZERO_PS - allowance - 0.0008, abs=1e-6)


@pytest.mark.parametrize("allowed", [False, True], ids=["strict", "with_allowance"])
def test_fresh_verification_refuses_a_wns_loss_beyond_rounding(tmp_path, monkeypatch, allowed):
    # 0.002 ps beyond fails the routed result and then the fallback, whose output reads the same loss
    with pytest.raises(CheckFailed, match="fresh verification failed on the flavor-only fallback"):
        run_pass(tmp_path, monkeypatch, worst_ps=WORST_ABOVE_ZERO_PS, negatives=False,
                 **fresh_options(allowed, 0.002))


def fresh_options(allowed, beyond):
    """Routing takes 0.4 ps from w against a 0.5 ps allowance, or nothing without one, and the written
    database reads the rest of the allowance and beyond."""
    routed = 0.4 if allowed else 0.0
    options = {"rounds": {1: moved_at_scene({WORST: -routed})}}
    if allowed:
        options["nulls"] = [moved_at_scene({WORST: -NULL_MOVE_PS})]
    allowance = ALLOWANCE_PS if allowed else 0.0
    options["offsets"] = [loss_while(WORST, allowance - routed + beyond, in_the_output)]
    return options


# The tiny block end to end (needs make tiny; several minutes)
@pytest.mark.xdist_group("tiny_recover_pass")
def test_tiny_pass_of_the_user_guide_finishes(tmp_path):
    build = ROOT / "build" / "tiny"
    for path in (build / "tiny_alu.odb", build / "tiny_alu.v", build / "spef" / "TT.spef"):
        assert path.is_file(), f"{path} is missing: run make tiny"
    out = tmp_path / "pass"
    finished = subprocess.run([sys.executable, "-m", "strathspey", "recover", "tests/cases/tiny/tiny.toml",
                               "--out", str(out)], cwd=ROOT, capture_output=True, text=True, timeout=3600)
    assert finished.returncode == 0, finished.stderr[-3000:]
    assert (out / "changes.tcl").is_file() and (out / "report.tsv").is_file()
    assert len((out / "report.tsv").read_text().splitlines()) > 1
