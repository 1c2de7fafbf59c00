import pytest

from conftest import LIBERTY
from harness import build, write_config
from strathspey.config import load_config
from strathspey.design import SceneTiming
from strathspey.engine import Settings
from strathspey.errors import InputError
from test_pass_control import SCENES, START, pass_block
from test_spec_routed_limits import LIMIT_CHECKS, patch

PLANNED = [("ds1", "downsize"), ("fl1", "flavor_up"), ("rb1", "remove")]

# The removal of rb1 puts rb1_capture/D on the launch net rb1_a, beside rb1_launch/QN. The start slews of
# the block are 8 to 9 ps and its loads 0.5 to 0.6 fF, so these limits leave every pin far under them.
LIMITS = {"rb1_capture/D": {"slew_limit": 20.0}, "rb1_launch/QN": {"slew_limit": 20.0},
          "hr1_capture/D": {"slew_limit": 20.0}, "ds1_capture/D": {"slew_limit": 20.0},
          "fl1_capture/D": {"slew_limit": 20.0}}
UNMERGED = ("hr1_capture/D", "ds1_capture/D", "fl1_capture/D")


def margin(value):
    # write_config has already set setup_keep to 0, so the key goes in under it
    return (("setup_keep = 0.0", f"setup_keep = 0.0\nmerged_limit = {value}"),)


class Batch:
    """The pass block after one decision round, as the workers time it against the start's required times."""

    def __init__(self, folder, merged_limit=0.1, limits=LIMITS):
        self.folder = folder
        self.limits = limits
        self.block = pass_block()
        self.engine, self.start, _ = build(folder, self.block, START, limits=limits,
                                           config_changes=margin(merged_limit))
        self.required = {scene: self.block.write_timing(folder / f"start_{scene}.tsv", START,
                                                        limits=limits)["required"] for scene in SCENES}
        self.timed = 0

        self.moves = self.engine.plan_round(self.start)
        assert sorted((move.instance, move.kind) for move in self.moves) == PLANNED
        for move in self.moves:
            if move.kind == "remove":
                self.block.remove(move.instance)
            else:
                self.block.instances[move.instance].master = move.new_master

    def timings(self, values=None, scenes=("func_SS",)):
        """values: pin -> column -> figure, written at the given scenes."""
        self.timed += 1
        timings = {}
        for scene in SCENES:
            path = self.folder / f"batch{self.timed}_{scene}.tsv"
            self.block.write_timing(path, START, limits=self.limits, required=self.required[scene])
            if scene in scenes:
                patch(path, values or {})
            mode, corner = scene.split("_")
            timings[scene] = SceneTiming.from_file(str(path), scene, mode, corner)
        return timings

    def set_fanout(self, timings, pin, fanout):
        """Give a pin another fanout in the latest func_SS timing, as a net with more loads would have."""
        path = self.folder / f"batch{self.timed}_func_SS.tsv"
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "pin" and fields[1] == pin:
                fields[12] = f"{fanout:.4f}"
                lines[number] = "\t".join(fields)
        path.write_text("\n".join(lines) + "\n")
        timings["func_SS"] = SceneTiming.from_file(str(path), "func_SS", "func", "SS")

    def broken(self, timings):
        return sorted((item.scene, item.pin, item.check, round(item.value, 4), round(item.required, 4))
                      for item in self.engine.find_broken(timings))

    def start_figure(self, pin, column):
        return getattr(self.start["func_SS"].pins[pin], column)


# Configuration
@pytest.fixture
def configure(tmp_path, monkeypatch):
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))

    def load(*changes):
        return load_config(str(write_config(tmp_path, changes)))
    return load


def test_merged_limit_is_optional_and_defaults_to_zero(configure):
    config = configure()
    assert config.margins.merged_limit == 0.0
    assert Settings.from_config(config).merged_limit == 0.0


@pytest.mark.parametrize("text, value", [("0", 0.0), ("0.0", 0.0), ("0.1", 0.1), ("0.25", 0.25), ("0.999", 0.999)])
def test_merged_limit_in_range_is_accepted(configure, text, value):
    config = configure(*margin(text))
    assert config.margins.merged_limit == pytest.approx(value)
    assert Settings.from_config(config).merged_limit == pytest.approx(value)


@pytest.mark.parametrize("text", ["-0.05", "-1", "1", "1.0", "1.5", "10", '"0.1"', "true", "[0.1]"])
def test_merged_limit_out_of_range_or_not_a_number_is_an_input_error(configure, text):
    with pytest.raises(InputError) as caught:
        configure(*margin(text))
    message = str(caught.value)
    assert "margins.merged_limit" in message
    assert "\n" not in message.strip()


# Pins on the merged net before routing
@pytest.mark.parametrize("pin, column, figure, check, allowed", [
    ("rb1_capture/D", "slew", 19.0, "max_slew", 18.0),
    ("rb1_launch/QN", "slew", 19.0, "max_slew", 18.0),
    # a driver pin has the block's default 40 fF limit
    ("rb1_launch/QN", "cap", 38.0, "max_capacitance", 36.0),
], ids=["slew_load", "slew_driver", "capacitance_driver"])
def test_pin_on_merged_net_breaks_above_the_reduced_limit(tmp_path, pin, column, figure, check, allowed):
    batch = Batch(tmp_path)
    assert batch.broken(batch.timings()) == []

    timings = batch.timings({pin: {column: figure}})
    assert batch.broken(timings) == [("func_SS", pin, check, figure, allowed)]


@pytest.mark.parametrize("pin, column, figure", [
    ("rb1_capture/D", "slew", 19.0),
    ("rb1_launch/QN", "cap", 38.0),
], ids=["slew", "capacitance"])
def test_pin_on_merged_net_keeps_the_full_limit_without_the_margin(tmp_path, pin, column, figure):
    batch = Batch(tmp_path, merged_limit=0.0)
    assert batch.broken(batch.timings({pin: {column: figure}})) == []


def test_reduced_level_is_a_fraction_of_the_limit(tmp_path):
    # 25% of a 20 ps limit leaves 15 ps, so 16 ps breaks here and would not with 10%
    batch = Batch(tmp_path, merged_limit=0.25)
    timings = batch.timings({"rb1_capture/D": {"slew": 16.0}})
    assert batch.broken(timings) == [("func_SS", "rb1_capture/D", "max_slew", 16.0, 15.0)]


# Pins on other nets
def test_pin_on_a_net_no_removal_merged_keeps_the_full_limit(tmp_path):
    # ds1's downsize and fl1's flavor step are on these nets, and hr1's is unedited
    batch = Batch(tmp_path)
    values = {pin: {"slew": 19.0} for pin in ("rb1_capture/D",) + UNMERGED}
    assert batch.broken(batch.timings(values)) == [("func_SS", "rb1_capture/D", "max_slew", 19.0, 18.0)]

    values = {pin: {"slew": 20.5} for pin in UNMERGED}
    expected = sorted(("func_SS", pin, "max_slew", 20.5, 20.0) for pin in UNMERGED)
    assert batch.broken(batch.timings(values)) == expected


def test_fanout_limit_has_no_margin(tmp_path):
    # The workers give rb1_launch/QN a fanout of two at a limit of two, above 90% of it. Its start fanout of
    # one was under that level, so the margin would break it.
    limits = {**LIMITS, "rb1_launch/QN": {"slew_limit": 20.0, "fanout_limit": 2.0}}
    batch = Batch(tmp_path, limits=limits)
    assert batch.start_figure("rb1_launch/QN", "fanout") == 1.0
    timings = batch.timings({"rb1_launch/QN": {"slew": 19.0}})
    batch.set_fanout(timings, "rb1_launch/QN", 2.0)

    broken = batch.broken(timings)
    assert [item for item in broken if item[2] == "max_fanout"] == []
    assert broken == [("func_SS", "rb1_launch/QN", "max_slew", 19.0, 18.0)]

    batch.set_fanout(timings, "rb1_launch/QN", 3.0)
    assert ("func_SS", "rb1_launch/QN", "max_fanout", 3.0, 2.0) in batch.broken(timings)


# After routing
def test_full_limit_applies_once_the_merged_net_is_routed(tmp_path):
    batch = Batch(tmp_path)
    values = {"rb1_capture/D": {"slew": 19.0}, "rb1_launch/QN": {"cap": 38.0}}
    assert [item[1:3] for item in batch.broken(batch.timings(values))] == [
        ("rb1_capture/D", "max_slew"), ("rb1_launch/QN", "max_capacitance")]

    batch.engine.mark_routed()
    assert batch.broken(batch.timings(values)) == []

    values = {"rb1_capture/D": {"slew": 20.5}, "rb1_launch/QN": {"cap": 41.0}}
    assert batch.broken(batch.timings(values)) == [("func_SS", "rb1_capture/D", "max_slew", 20.5, 20.0),
                                                   ("func_SS", "rb1_launch/QN", "max_capacitance", 41.0, 40.0)]


# A pin above the reduced level before the batch
@pytest.mark.parametrize("pin, column, key, check", [
    ("rb1_capture/D", "slew", "slew_limit", "max_slew"),
    ("rb1_launch/QN", "cap", "cap_limit", "max_capacitance"),
], ids=["slew", "capacitance"])
def test_pin_above_the_reduced_level_at_the_plan_may_stay_but_not_get_worse(tmp_path, pin, column, key, check):
    # The start figure is 95% of the limit, above the 90% level. The plan still takes the removal, because its
    # estimate is held to the full limit.
    start = pass_block().analyse()
    figure = start[4][pin] if column == "slew" else start[6][pin]
    limit = round(figure / 0.95, 4)
    batch = Batch(tmp_path, limits={**LIMITS, pin: {key: limit}})
    before = batch.start_figure(pin, column)
    assert 0.9 * limit < before < limit

    # The start figure is the same at every scene, and the workers' own figure after the removal may be worse
    assert batch.broken(batch.timings({pin: {column: before}}, SCENES)) == []

    worse = round(before + 0.02 * limit, 4)
    assert worse < limit
    assert batch.broken(batch.timings({pin: {column: worse}}, SCENES)) == sorted(
        (scene, pin, check, worse, before) for scene in SCENES)


# Trims
@pytest.mark.parametrize("pin, column, figure, check", [
    ("rb1_capture/D", "slew", 19.0, "max_slew"),
    ("rb1_launch/QN", "cap", 38.0, "max_capacitance"),
], ids=["slew", "capacitance"])
def test_trim_takes_back_the_removal_with_the_limit_as_its_reason(tmp_path, pin, column, figure, check):
    batch = Batch(tmp_path)
    timings = batch.timings({pin: {column: figure}})
    broken = [item for item in batch.engine.find_broken(timings) if item.check in LIMIT_CHECKS]
    assert [(item.pin, item.check) for item in broken] == [(pin, check)]

    reverts = batch.engine.trim(broken, timings)
    assert [(move.instance, move.kind) for move in reverts] == [("rb1", "remove")]
    assert batch.engine.netlist.master["rb1"] == "BUFx2_ASAP7_75t_R"
    assert batch.engine.netlist.master["ds1"] == "NAND2x1_ASAP7_75t_R"
    assert batch.engine.netlist.master["fl1"] == "INVx1_ASAP7_75t_L"

    rows = {row.instance: row for row in batch.engine.records()}
    assert (rows["rb1"].action, rows["rb1"].reason, rows["rb1"].final_master) == ("none", check,
                                                                                   "BUFx2_ASAP7_75t_R")
    assert rows["ds1"].action == "downsize"
    assert rows["fl1"].action == "flavor_up"

    # With the buffer back, its net is no longer merged and the pins are under their full limits
    batch.block = pass_block()
    for move in batch.moves:
        if move.kind != "remove":
            batch.block.instances[move.instance].master = move.new_master
    assert batch.broken(batch.timings({pin: {column: figure}})) == []
