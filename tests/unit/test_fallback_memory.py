import json
import weakref

from conftest import LIBERTY
from fakes2 import Databases, install
from harness import checked_inputs, write_config
from test_pass_control import SCENES, SPREAD_PS, START, Pass, assert_fell_back, pass_block, read_rows


class Tracker:
    """Weak references to what the first attempt of a pass built, checked when the fallback starts."""

    def __init__(self):
        self.engines = []
        self.timings = []
        self.graphs = []
        self.designs = []
        self.alive_at_fallback = None

    def alive(self):
        return {kind: sum(1 for item in getattr(self, kind) if item() is not None)
                for kind in ("engines", "timings", "graphs", "designs")}


def track(monkeypatch, module, tracker):
    real_engine, real_read_timings, real_read_design = module.Engine, module.read_timings, module.read_design
    real_fallback = module._fallback

    class TrackedEngine(real_engine):
        def __init__(self, *args, **options):
            super().__init__(*args, **options)
            tracker.engines.append(weakref.ref(self))

        def build_graphs(self, timings):
            graphs = super().build_graphs(timings)
            tracker.graphs.extend(weakref.ref(graph) for graph in graphs.values())
            return graphs

    def read_timings(pool, tag):
        timings = real_read_timings(pool, tag)
        tracker.timings.extend(weakref.ref(timing) for timing in timings.values())
        return timings

    def read_design(pool, config):
        design = real_read_design(pool, config)
        tracker.designs.append(weakref.ref(design))
        return design

    # No collection here: the pass itself must have dropped and collected the first attempt
    def fallback(*args, **options):
        assert tracker.alive_at_fallback is None, "the fallback started twice"
        tracker.alive_at_fallback = tracker.alive()
        return real_fallback(*args, **options)

    for name, value in (("Engine", TrackedEngine), ("read_timings", read_timings), ("read_design", read_design),
                        ("_fallback", fallback)):
        monkeypatch.setattr(module, name, value)


def run_tracked(tmp_path, monkeypatch, routed_loads, rounds):
    config_path = write_config(tmp_path, (("rounds = 2", f"rounds = {rounds}"),))
    (tmp_path / "spread" / "null.json").write_text(json.dumps({scene: {"wns_ps": SPREAD_PS} for scene in SCENES}))
    monkeypatch.setenv("UNIT_LIBERTY", str(LIBERTY))
    block = pass_block()
    block.write_verilog(tmp_path / "design" / "block.v")
    databases = Databases(tmp_path / "stand_ins", tmp_path / "design" / "block.odb", block, START,
                          routed_loads=routed_loads)
    module = install(monkeypatch, databases, checked_inputs)
    tracker = Tracker()
    track(monkeypatch, module, tracker)
    out = tmp_path / "out"
    module.run_pass(str(config_path), str(out))
    assert databases.rounds, "the pass never routed its geometric edits"
    result = Pass(out, databases, read_rows(out / "report.tsv"), (out / "changes.tcl").read_text())
    return tracker, result


def test_first_engine_is_gone_when_the_fallback_starts(tmp_path, monkeypatch):
    # hr1 is unedited and comes back from the only routing round over its 40 fF limit, so the pass falls back
    tracker, result = run_tracked(tmp_path, monkeypatch, {"func_SS": {"hr1/Y": 45.0}}, rounds=1)
    assert_fell_back(result)

    found = tracker.alive_at_fallback
    assert found is not None, "the pass fell back without calling _fallback"
    assert len(tracker.engines) == 2, "one engine for the routed attempt and one for the fallback"
    # the routed attempt timed the start, each decision round, the routed database and its verification
    assert len(tracker.timings) > 3 * len(SCENES)
    assert len(tracker.graphs) >= 2 * len(SCENES)
    assert found == {"engines": 0, "timings": 0, "graphs": 0, "designs": 0}


def test_routed_pass_keeps_its_engine_to_the_end(tmp_path, monkeypatch):
    tracker, result = run_tracked(tmp_path, monkeypatch, {}, rounds=1)
    assert not result.from_start
    assert tracker.alive_at_fallback is None
    assert len(tracker.engines) == 1
    assert result.rows["rb1"]["action"] == "remove"
