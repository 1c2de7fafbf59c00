import copy
import json

import pytest

from conftest import LIBERTY
from fakes2 import Databases, install
from harness import DFF, base_block, build, checked_inputs, write_config
from strathspey.design import SceneTiming
from test_pass_control import read_rows
from test_post_route_repair import SCENES, SLACK_TOLERANCE, SPREAD, TIMER_PS, broken_at, reverted

NAND_R = "NAND2x2_ASAP7_75t_R"
AND_R = "AND2x4_ASAP7_75t_R"
INV_R = "INVx1_ASAP7_75t_R"
INV_L = "INVx1_ASAP7_75t_L"
INV_X2_R = "INVx2_ASAP7_75t_R"
INV_X2_L = "INVx2_ASAP7_75t_L"
INV_SL = "INVx1_ASAP7_75t_SL"
AND_SL = "AND2x2_ASAP7_75t_SL"
AND_R_SMALL = "AND2x2_ASAP7_75t_R"
DFF_L = "DFFHQNx1_ASAP7_75t_L"


def fork(block, name, cells, side=False):
    """A launch flop and the cells in order, whose last net feeds a capture flop and a hold flop.

    Every cell on the capture path is also on the hold flop's path, so a faster flavor anywhere on it
    takes the same delay off the hold flop's arrival. The second input of a two-input cell comes from
    a port of its own. With side set, a NAND2 beside the path loads the launch net.
    """
    block.port(f"{name}_in", "input")
    block.cell(f"{name}_launch", DFF, CLK="clk", D=f"{name}_in", QN=f"{name}_n0")
    for index, (instance, master) in enumerate(cells, 1):
        pins = {"A": f"{name}_n{index - 1}", "Y": f"{name}_n{index}"}
        if master.startswith(("NAND2", "AND2")):
            block.port(f"{instance}_b", "input")
            pins["B"] = f"{instance}_b"
        block.cell(instance, master, **pins)
    end = f"{name}_n{len(cells)}"
    block.cell(f"{name}_capture", DFF, CLK="clk", D=end, QN=f"{name}_q")
    block.cell(f"{name}_hold", DFF, CLK="clk", D=end, QN=f"{name}_hq")
    if side:
        block.port(f"{name}_xds_b", "input")
        block.cell(f"{name}_xds", NAND_R, A=f"{name}_n0", B=f"{name}_xds_b", Y=f"{name}_x")
        block.cell(f"{name}_side", DFF, CLK="clk", D=f"{name}_x", QN=f"{name}_sq")


def admission_block():
    block = base_block()

    # edited by a downsize beside the path, only repair shared with a tight hold flop
    fork(block, "ga", [], side=True)
    # the same with room on the hold flop
    fork(block, "gc", [], side=True)
    # two downsizes on the path, every repair shared with a tight hold flop
    fork(block, "gb", [("gb_nand", NAND_R), ("gb_m", INV_R), ("gb_and", AND_R)])
    # edited by a flavor step alone
    fork(block, "fo", [("fo_e1", INV_SL)])
    # unedited
    fork(block, "un", [])

    # edited by a downsize beside the path, hold repair on an AND2 whose slower flavor has a slower edge. The
    # first inverter keeps the AND2's flavor step and the downsize on nets of their own, and the second keeps
    # the AND2's edge off the capture flop's hold time.
    fork(block, "gl", [("gl_m", INV_R), ("gl_a", AND_SL), ("gl_m2", INV_R)], side=True)
    return block


PATHS = {
    "ga": ("ga_launch",),
    "gc": ("gc_launch",),
    "gb": ("gb_launch", "gb_nand", "gb_m", "gb_and"),
    "fo": ("fo_launch", "fo_e1"),
    "un": ("un_launch",),
    "gl": ("gl_launch", "gl_m", "gl_a", "gl_m2"),
}

# WNS0 is -10 ps at every scene, so every setup floor is min(s0, 0). A hold flop at 3 ps has a hold floor
# of 3 ps, and a faster flop, inverter or NAND2 on its path takes 5.6 ps off it.
START = {"zq": (-10.0, 300.0),
         "ga_capture/D": (10.0, 300.0), "ga_hold/D": (300.0, 3.0), "ga_side/D": (100.0, 300.0),
         "gc_capture/D": (10.0, 300.0), "gc_hold/D": (300.0, 300.0), "gc_side/D": (100.0, 300.0),
         "gb_capture/D": (40.0, 300.0), "gb_hold/D": (300.0, 3.0),
         "fo_capture/D": (10.0, 300.0), "fo_hold/D": (300.0, 3.0),
         "un_capture/D": (10.0, 300.0), "un_hold/D": (300.0, 3.0),
         "gl_capture/D": (20.0, 3.0), "gl_hold/D": (300.0, 300.0), "gl_side/D": (100.0, 300.0)}

# The AND2's output edge is about 8 ps in SL, 18 ps in L and 28 ps in R
LIMITS = {"gl_m2/A": {"slew_limit": 24.0}}

PLANNED = [("fo_e1", "flavor_up"), ("ga_xds", "downsize"), ("gb_and", "downsize"), ("gb_nand", "downsize"),
           ("gc_xds", "downsize"), ("gl_a", "flavor_up"), ("gl_xds", "downsize")]


class Routed:
    """The block after one decision round, timed as routed against the start's required times."""

    def __init__(self, tmp_path, engine, block, start, required, limits):
        self.tmp_path = tmp_path
        self.engine = engine
        self.block = block
        self.start = start
        self.required = required
        self.limits = limits
        self.timed = 0

    def timings(self, block, changes):
        """changes: scene -> endpoint -> (setup change, hold change) in ps."""
        self.timed += 1
        timings = {}
        for scene in SCENES:
            required = dict(self.required[scene])
            for endpoint, (setup, hold) in changes.get(scene, {}).items():
                late, early = required[endpoint]
                required[endpoint] = (late + setup, early - hold)
            path = self.tmp_path / f"routed{self.timed}_{scene}.tsv"
            block.write_timing(path, self.start, limits=self.limits, required=required)
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings

    def check(self, changes):
        after = self.timings(self.block, changes)
        broken = self.engine.post_route_check(after, SPREAD)
        return broken, self.engine.repair(broken, after)

    def slack_with(self, masters, changes, scene, endpoint):
        """(setup, hold) of an endpoint on the routed block with some masters changed."""
        block = copy.deepcopy(self.block)
        for instance, master in masters.items():
            block.instances[instance].master = master
        return self.timings(block, changes)[scene].endpoints[endpoint][:2]


def plan(tmp_path, limits, block=None, start=START, planned=PLANNED):
    block = admission_block() if block is None else block
    engine, timings, _ = build(tmp_path, block, start, limits=limits)
    required = {scene: block.write_timing(tmp_path / f"start_{scene}.tsv", start, limits=limits)["required"]
                for scene in SCENES}

    moves = engine.plan_round(timings)
    assert sorted((move.instance, move.kind) for move in moves) == planned
    engine.mark_routed()
    for move in moves:
        block.instances[move.instance].master = move.new_master
    return Routed(tmp_path, engine, block, start, required, limits)


@pytest.fixture
def routed(tmp_path):
    return plan(tmp_path, LIMITS)


def unresolved(repair):
    return [item.pin for item in repair.unresolved]


def proposals_would_break_hold(routed, name, changes, level=0.0):
    """Every faster flavor on the path would take the hold flop under its level at func_FF."""
    family = routed.engine.families
    for instance in PATHS[name]:
        master = routed.block.instances[instance].master
        target = family.family_of(master).faster_flavor(master)
        if target is None:
            continue
        _, hold = routed.slack_with({instance: target}, changes, "func_FF", f"{name}_hold/D")
        assert hold < level - SLACK_TOLERANCE, (instance, hold)


# An edited endpoint whose flavor repair is refused
def test_refused_repair_sends_the_edited_endpoint_to_a_revert(routed):
    # ga_capture falls from 10 ps to -3 ps against a level of 1 ps. The faster launch flop would give
    # 5.6 ps, and would take ga_hold from 3 ps to -2.6 ps.
    endpoint = "ga_capture/D"
    changes = {"func_SS": {endpoint: (-13.0, 0.0)}}
    broken, repair = routed.check(changes)
    assert {item.pin for item in broken} == {endpoint}
    assert broken_at(broken, endpoint) == [("func_SS", "setup", True)]
    proposals_would_break_hold(routed, "ga", changes)

    assert not [move for move in repair.flavor if move.instance in PATHS["ga"]]
    assert reverted(repair) == [("ga_xds", "downsize")]
    assert repair.reasons == {"ga_xds": "no_slack"}
    assert endpoint not in unresolved(repair)


def test_admitted_repair_needs_no_revert(routed):
    # gc is ga with 300 ps of hold on its hold flop, so the faster launch flop is admitted
    endpoint = "gc_capture/D"
    changes = {"func_SS": {endpoint: (-13.0, 0.0)}}
    broken, repair = routed.check(changes)
    assert broken_at(broken, endpoint) == [("func_SS", "setup", True)]

    moves = {move.instance: move.new_master for move in repair.flavor}
    assert moves == {"gc_launch": DFF_L}
    assert reverted(repair) == []
    assert endpoint not in unresolved(repair)
    setup, _ = routed.slack_with(moves, changes, "func_SS", endpoint)
    assert setup >= TIMER_PS - SLACK_TOLERANCE


# A repair shared between broken endpoints
def test_repair_counts_at_every_scene_of_its_endpoint(routed):
    # Routing usually leaves a register input short at several corners at once. gc_capture falls to -3 ps,
    # -2 ps and -1 ps, and the faster launch flop gives 5.6 ps back at each of them.
    endpoint = "gc_capture/D"
    changes = {"func_SS": {endpoint: (-13.0, 0.0)}, "func_TT": {endpoint: (-12.0, 0.0)},
               "func_FF": {endpoint: (-11.0, 0.0)}}
    broken, repair = routed.check(changes)
    assert {item.pin for item in broken} == {endpoint}
    assert sorted(broken_at(broken, endpoint)) == [(scene, "setup", True) for scene in sorted(changes)]

    moves = {move.instance: move.new_master for move in repair.flavor}
    assert moves == {"gc_launch": DFF_L}
    assert reverted(repair) == []
    assert unresolved(repair) == []
    for scene in changes:
        setup, _ = routed.slack_with(moves, changes, scene, endpoint)
        assert setup >= TIMER_PS - SLACK_TOLERANCE, scene


def shared_block():
    block = base_block()

    # sh_u1 drives sh_capture and, through sh_u2, sh_far. The downsize beside the path on the launch net is
    # the geometric edit of both, and sh_early holds only 3 ps on that net, so a faster launch flop is refused.
    # The faster flavor of sh_u2 costs 1.8 nW against 0.9 nW on sh_u1 and 9 nW on the launch flop, for
    # 5.6 ps each.
    fork(block, "sh", [("sh_u1", INV_R)], side=True)
    block.cell("sh_u2", INV_X2_R, A="sh_n1", Y="sh_n2")
    block.cell("sh_far", DFF, CLK="clk", D="sh_n2", QN="sh_fq")
    block.cell("sh_early", DFF, CLK="clk", D="sh_n0", QN="sh_eq")
    return block


SHARED_START = {"zq": (-10.0, 300.0), "sh_capture/D": (10.0, 300.0), "sh_hold/D": (300.0, 300.0),
                "sh_side/D": (100.0, 300.0), "sh_far/D": (10.0, 300.0), "sh_early/D": (300.0, 3.0)}


@pytest.fixture
def shared(tmp_path):
    return plan(tmp_path, {}, shared_block(), SHARED_START, [("sh_xds", "downsize")])


def launch_would_break_hold(shared, changes):
    _, hold = shared.slack_with({"sh_launch": DFF_L}, changes, "func_FF", "sh_early/D")
    assert hold < 3.0 - SLACK_TOLERANCE, hold


def test_repair_for_one_endpoint_counts_for_another_on_its_path(shared):
    # sh_far falls to -3 ps and goes first, taking the cheapest repair on its path. The 5.6 ps of sh_u1 also
    # cover sh_capture at -2 ps.
    changes = {"func_SS": {"sh_far/D": (-13.0, 0.0), "sh_capture/D": (-12.0, 0.0)}}
    broken, repair = shared.check(changes)
    assert {item.pin for item in broken} == {"sh_far/D", "sh_capture/D"}
    for endpoint in ("sh_far/D", "sh_capture/D"):
        assert broken_at(broken, endpoint) == [("func_SS", "setup", True)]
    launch_would_break_hold(shared, changes)

    moves = {move.instance: move.new_master for move in repair.flavor}
    assert moves == {"sh_u1": INV_L}
    assert reverted(repair) == []
    assert unresolved(repair) == []
    for endpoint in ("sh_far/D", "sh_capture/D"):
        setup, _ = shared.slack_with(moves, changes, "func_SS", endpoint)
        assert setup >= TIMER_PS - SLACK_TOLERANCE, endpoint


def test_shared_repair_short_of_the_second_endpoint_sends_it_to_a_revert(shared):
    # sh_far falls to -7 ps and takes sh_u1 and sh_u2. sh_capture falls to -6 ps, so the 5.6 ps of sh_u1 leave
    # it short, and with the launch flop refused only the downsize is left.
    changes = {"func_SS": {"sh_far/D": (-17.0, 0.0), "sh_capture/D": (-16.0, 0.0)}}
    broken, repair = shared.check(changes)
    assert {item.pin for item in broken} == {"sh_far/D", "sh_capture/D"}
    launch_would_break_hold(shared, changes)

    moves = {move.instance: move.new_master for move in repair.flavor}
    assert moves == {"sh_u1": INV_L, "sh_u2": INV_X2_L}
    assert reverted(repair) == [("sh_xds", "downsize")]
    assert unresolved(repair) == []
    setup, _ = shared.slack_with(moves, changes, "func_SS", "sh_far/D")
    assert setup >= TIMER_PS - SLACK_TOLERANCE
    setup, _ = shared.slack_with(moves, changes, "func_SS", "sh_capture/D")
    assert setup < TIMER_PS - SLACK_TOLERANCE


# Reverts go by estimated loss
# The NAND2 downsize costs 10 ps and the AND2 downsize 4 ps, so gb_capture keeps 26 ps and gb_hold rises to
# 17 ps. Routing takes gb_hold to 4.5 ps, just above its level of 3.9 ps, and the smallest flavor step on the
# path (3 ps on the AND2) takes it under its floor of 3 ps. By name gb_and would go first.
@pytest.mark.parametrize("drop, expected", [
    # -6 ps for a level of 1 ps, which the NAND2 downsize alone gives back
    (-32.0, [("gb_nand", "downsize")]),
    # -30 ps, beyond both downsizes together
    (-56.0, [("gb_and", "downsize"), ("gb_nand", "downsize")]),
], ids=["largest_loss_alone", "both"])
def test_reverts_take_the_largest_estimated_loss_first(routed, drop, expected):
    endpoint = "gb_capture/D"
    changes = {"func_SS": {endpoint: (drop, 0.0)}, "func_FF": {"gb_hold/D": (0.0, -12.5)}}
    broken, repair = routed.check(changes)
    assert broken_at(broken, endpoint) == [("func_SS", "setup", True)]
    proposals_would_break_hold(routed, "gb", changes, level=3.0)

    assert not [move for move in repair.flavor if move.instance in PATHS["gb"]]
    assert reverted(repair) == expected
    assert endpoint not in unresolved(repair)


# An endpoint left short with no geometric edit
@pytest.mark.parametrize("name, changes, edited", [
    # -2 ps after routing against its floor of 0 ps less 1 ps of spread, which the faster launch flop would cover
    ("un", {"func_SS": {"un_capture/D": (-12.0, 0.0)}}, False),
    # fo_e1 went from SL to L, so the endpoint sits at 4.4 ps and falls to -7.6 ps. Routing also takes
    # fo_hold from 8.6 ps to 4.6 ps, still above its level, so that either proposal takes it under zero.
    ("fo", {"func_SS": {"fo_capture/D": (-12.0, 0.0)}, "func_FF": {"fo_hold/D": (0.0, -4.0)}}, True),
], ids=["unedited", "flavor_edit_only"])
def test_refused_repair_without_a_geometric_edit_is_unresolved(routed, name, changes, edited):
    endpoint = f"{name}_capture/D"
    broken, repair = routed.check(changes)
    assert {item.pin for item in broken} == {endpoint}
    assert broken_at(broken, endpoint) == [("func_SS", "setup", edited)]
    proposals_would_break_hold(routed, name, changes)

    assert not [move for move in repair.flavor if move.instance in PATHS[name]]
    assert reverted(repair) == []
    assert unresolved(repair) == [endpoint]


# A hold repair refused for a slew limit
@pytest.mark.parametrize("limits", [LIMITS, {}], ids=["limit", "no_limit"])
def test_hold_repair_refused_for_a_slew_limit_sends_the_endpoint_to_a_revert(tmp_path, limits):
    # gl_a went from SL to L, so gl_capture holds 7.3 ps, and routing takes it to 2.3 ps against a level of
    # 3.9 ps. The R flavor would give 4.3 ps back, but its 28 ps edge breaks the 24 ps limit at gl_m2/A.
    routed = plan(tmp_path, limits)
    endpoint = "gl_capture/D"
    changes = {"func_FF": {endpoint: (0.0, -5.0)}}
    broken, repair = routed.check(changes)
    assert {item.pin for item in broken} == {endpoint}
    assert broken_at(broken, endpoint) == [("func_FF", "hold", True)]

    limit = LIMITS["gl_m2/A"]["slew_limit"]
    assert routed.timings(routed.block, changes)["func_FF"].pins["gl_m2/A"].slew < limit
    block = copy.deepcopy(routed.block)
    block.instances["gl_a"].master = AND_R_SMALL
    assert routed.timings(block, changes)["func_FF"].pins["gl_m2/A"].slew > limit

    moves = {move.instance: move.new_master for move in repair.flavor}
    assert endpoint not in unresolved(repair)
    if limits:
        assert not [instance for instance in moves if instance in PATHS["gl"]]
        assert reverted(repair) == [("gl_xds", "downsize")]
        assert repair.reasons == {"gl_xds": "hold_margin"}
    else:
        assert moves == {"gl_a": AND_R_SMALL}
        assert reverted(repair) == []
        _, hold = routed.slack_with(moves, changes, "func_FF", endpoint)
        assert hold >= 3.9 - SLACK_TOLERANCE


# A whole pass: a repair refused after the first routing round
class RoundDatabases(Databases):
    """Stand-in databases whose routing shifts differ by round: by_round[N] applies to round N's database."""

    def __init__(self, *args, by_round, **options):
        super().__init__(*args, **options)
        self.by_round = by_round

    def record(self, database, block, routed):
        # The router stand-in records its database before it counts the round
        if routed is True:
            routed = len(self.rounds) + 1
        super().record(database, block, routed)

    def required_times(self, scene, routed):
        self.routed = self.by_round[routed] if routed else {}
        return super().required_times(scene, routed)


def pass_block():
    block = base_block()
    fork(block, "pg", [("pg_d", NAND_R)])
    return block


# pg_d's downsize takes pg_capture from 30 ps to 20 ps and pg_hold from 3 ps to 13 ps. Round 1 takes pg_capture
# to -5 ps against a level of 1 ps and pg_hold to 4.5 ps, so that either faster flavor on the path (the launch
# flop or pg_d, 5.6 ps each) would take pg_hold under zero. Round 2, with the downsize reverted, leaves pg_hold
# alone and pg_capture at 5 ps.
PASS_START = {"zq": (-10.0, 300.0), "pg_capture/D": (30.0, 300.0), "pg_hold/D": (300.0, 3.0)}
PASS_ROUTED = {
    1: {"func_SS": {"pg_capture/D": (-25.0, 0.0)}, "func_FF": {"pg_hold/D": (0.0, -8.5)}},
    2: {"func_SS": {"pg_capture/D": (-25.0, 0.0)}},
}
SPREAD_PS = 2.0


def test_refused_repair_after_round_one_routes_the_revert_in_round_two(tmp_path, monkeypatch):
    config_path = write_config(tmp_path)
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = RoundDatabases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, PASS_START,
                               by_round=PASS_ROUTED)
    module = install(monkeypatch, databases, checked_inputs)
    out = tmp_path / "out"
    summary = module.run_pass(str(config_path), str(out))

    assert [[(edit.kind, edit.instance, edit.master) for edit in edits] for edits in databases.rounds] == [
        [("swap", "pg_d", "NAND2x1_ASAP7_75t_R")],
        [("swap", "pg_d", NAND_R)],
    ]
    assert summary["routing_rounds"] == 2
    assert databases.outputs[-1][0] != databases.start_database
    changes = (out / "changes.tcl").read_text()
    assert "eco_route 1" in changes
    assert "eco_route 2" in changes.split("eco_route 1", 1)[1]

    rows = read_rows(out / "report.tsv")
    assert rows["pg_d"]["final_master"] == NAND_R
    assert rows["pg_d"]["reason"] != "reroute_failed"
    assert rows["pg_launch"]["final_master"] == DFF
    final = databases.outputs[-1][1]
    setup, _ = databases.slack(final, "func_SS", "pg_capture/D")
    assert setup >= TIMER_PS - SLACK_TOLERANCE
    _, hold = databases.slack(final, "func_FF", "pg_hold/D")
    assert hold >= 3.0 - SLACK_TOLERANCE

    # either faster flavor would have broken pg_hold after round 1
    for instance, master in (("pg_launch", DFF_L), ("pg_d", "NAND2x1_ASAP7_75t_L")):
        trial = pass_block()
        trial.instances["pg_d"].master = "NAND2x1_ASAP7_75t_R"
        trial.instances[instance].master = master
        path = tmp_path / f"trial_{instance}.odb"
        databases.record(path, trial, 1)
        _, hold = databases.slack(path, "func_FF", "pg_hold/D")
        assert hold < 0.0, instance
