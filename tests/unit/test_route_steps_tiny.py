"""Detailed-route iterations of a routing session, one at a time (the reroute test needs make tiny)."""

import re
import subprocess

import pytest

from conftest import ROOT
from strathspey import handoff
from strathspey.check import read_database
from strathspey.config import load_config

TINY = ROOT / "tests" / "cases" / "tiny"
BUILD = ROOT / "build" / "tiny"
CONFIG = TINY / "tiny.toml"
ECO_TCL = ROOT / "strathspey" / "tcl" / "eco.tcl"
NET_COUNT = 50

# Iterations of detailed_route on a routed database, as in the router's own schedule (its rows 1 to 64)
STOCK_ROWS = 64
SCHEDULE_TCL = f"""
source {ECO_TCL}
set rows 0
foreach {{size offsets maze drc marker fixed decay mode}} $eco::schedule {{
  foreach offset $offsets {{
    puts "row\\t$size\\t$offset\\t$maze\\t[eco::cost $drc]\\t[eco::cost $marker]\\t[eco::cost $fixed]\\t$decay\\t$mode"
  }}
}}
"""


def test_schedule_follows_the_router_after_its_first_iteration(tmp_path):
    script = tmp_path / "schedule.tcl"
    script.write_text(SCHEDULE_TCL)
    done = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr
    rows = [line.split("\t")[1:] for line in done.stdout.splitlines() if line.startswith("row\t")]
    assert len(rows) == STOCK_ROWS
    assert rows[0] == ["7", "-2", "3", "8", "8", "8", "0.95", "incremental"]
    assert rows[2] == ["7", "0", "8", "8", "32", "16", "0.95", "drc"]
    assert rows[-1] == ["7", "-6", "64", "512", "512", "800", "0.999", "drc"]
    assert [row[-1] for row in rows].count("incremental") == 2


def iterations(log_text):
    """Per iteration of the router log: its number, whether any worker reported progress, the markers after it."""
    found = []
    for block in re.split(r"^\[INFO DRT-0195\] ", log_text, flags=re.M)[1:]:
        number = re.match(r"Start (\d+)\w\w ", block)
        markers = re.search(r"Number of violations = (\d+)\.", block)
        assert number and markers, block[:300]
        found.append((int(number.group(1)), "Completing" in block, int(markers.group(1))))
    return found


@pytest.fixture(scope="module")
def rerouted(tmp_path_factory):
    assert (BUILD / "tiny_alu.odb").is_file(), "build/tiny/tiny_alu.odb is missing: run make tiny"
    database = read_database(BUILD / "tiny_alu.odb")
    candidates = [name for name, (sigtype, terms, wired) in sorted(database.nets.items())
                  if sigtype == "SIGNAL" and terms >= 2 and wired and name not in database.special]
    assert len(candidates) >= NET_COUNT
    names = candidates[::len(candidates) // NET_COUNT][:NET_COUNT]
    folder = tmp_path_factory.mktemp("steps")
    nets = folder / "nets"
    nets.write_text("".join(f"{name}\n" for name in names))
    result = handoff.reroute(BUILD / "tiny_alu.odb", nets, load_config(CONFIG), folder / "null")
    return result, (folder / "null" / "null.drt.log").read_text()


def test_second_iteration_visits_no_worker(rerouted):
    _, log = rerouted
    found = iterations(log)
    assert found[0][0] == 0 and found[0][1]
    assert found[0][2] > 0, "the first iteration left no marker, so this reroute does not exercise the later steps"
    assert found[1][:2] == (1, False)
    assert found[1][2] == found[0][2]
    assert any(visited for _, visited, _ in found[2:])
    assert found[-1][2] == 0
    steps = re.search(r"^eco: detailed route in (\d+) steps", log, re.M)
    assert steps, "the router log has no count of steps"
    assert int(steps.group(1)) == len(found) + len(re.findall(r"\[INFO DRT-0200\] Skipping iteration", log))


def test_stepped_reroute_is_clean(rerouted):
    result, _ = rerouted
    assert result.clean, "\n".join(result.summary())
    assert int(result.figures["destroyed_wires"]) == NET_COUNT
