import json
import random

import pytest

from strathspey.report import write_report, write_summary

COLUMNS = ["instance", "start_master", "final_master", "action", "reason", "scene", "slack_ps",
           "leakage_start_nw", "leakage_final_nw", "hold_cell"]

ROWS = [
    {"instance": "u_lsu/_0042_", "start_master": "INVx1_ASAP7_75t_SL", "final_master": "INVx1_ASAP7_75t_L",
     "action": "flavor_up", "reason": None, "scene": None, "slack_ps": None,
     "leakage_start_nw": 10.0, "leakage_final_nw": 1.0},
    {"instance": "hold4567", "start_master": "BUFx2_ASAP7_75t_R", "final_master": None,
     "action": "remove", "reason": None, "scene": None, "slack_ps": None,
     "leakage_start_nw": 0.3, "leakage_final_nw": 0.0},
    {"instance": "u_alu/_1234_", "start_master": "NAND2x2_ASAP7_75t_SL", "final_master": "NAND2x1_ASAP7_75t_L",
     "action": "flavor_up+downsize", "reason": None, "scene": None, "slack_ps": None,
     "leakage_start_nw": 5000.0, "leakage_final_nw": 50.0},
    {"instance": "u_alu/_0100_", "start_master": "INVx1_ASAP7_75t_SL", "final_master": "INVx1_ASAP7_75t_SL",
     "action": "none", "reason": "no_slack", "scene": "test_SS", "slack_ps": 0.4,
     "leakage_start_nw": 10.0, "leakage_final_nw": 10.0},
    {"instance": "clkbuf_0_core", "start_master": "BUFx4_ASAP7_75t_SL", "final_master": "BUFx4_ASAP7_75t_SL",
     "action": "none", "reason": "clock_network", "scene": None, "slack_ps": None,
     "leakage_start_nw": 60.0, "leakage_final_nw": 60.0},
    {"instance": "u10", "start_master": "INVx1_ASAP7_75t_R", "final_master": "INVx1_ASAP7_75t_R",
     "action": "none", "reason": "no_smaller_member", "scene": None, "slack_ps": None,
     "leakage_start_nw": 0.1, "leakage_final_nw": 0.1},
    {"instance": "u2", "start_master": "BUFx2_ASAP7_75t_R", "final_master": "BUFx2_ASAP7_75t_R",
     "action": "none", "reason": "port_buffer", "scene": None, "slack_ps": None,
     "leakage_start_nw": 0.3, "leakage_final_nw": 0.3},
]


def read(path):
    lines = path.read_text().splitlines()
    return lines[0].split("\t"), [line.split("\t") for line in lines[1:]]


def test_header_and_columns(tmp_path):
    path = tmp_path / "report.tsv"
    write_report(str(path), ROWS)
    header, rows = read(path)
    assert header == COLUMNS
    assert len(rows) == len(ROWS)
    assert all(len(row) == len(COLUMNS) for row in rows)


def test_sorted_by_instance(tmp_path):
    path = tmp_path / "report.tsv"
    write_report(str(path), ROWS)
    _, rows = read(path)
    assert [row[0] for row in rows] == sorted(row["instance"] for row in ROWS)


def test_field_contents(tmp_path):
    path = tmp_path / "report.tsv"
    write_report(str(path), ROWS)
    _, rows = read(path)
    by_instance = {row[0]: dict(zip(COLUMNS, row)) for row in rows}

    removed = by_instance["hold4567"]
    assert (removed["final_master"], removed["action"], removed["reason"]) == ("-", "remove", "-")
    assert (removed["scene"], removed["slack_ps"]) == ("-", "-")
    assert float(removed["leakage_start_nw"]) == pytest.approx(0.3)
    assert float(removed["leakage_final_nw"]) == pytest.approx(0.0)

    limited = by_instance["u_alu/_0100_"]
    assert (limited["action"], limited["reason"], limited["scene"]) == ("none", "no_slack", "test_SS")
    assert float(limited["slack_ps"]) == pytest.approx(0.4)

    combined = by_instance["u_alu/_1234_"]
    assert set(combined["action"].split("+")) == {"flavor_up", "downsize"}
    assert combined["final_master"] == "NAND2x1_ASAP7_75t_L"
    assert float(combined["leakage_start_nw"]) == pytest.approx(5000.0)

    clock = by_instance["clkbuf_0_core"]
    assert (clock["action"], clock["reason"], clock["scene"], clock["slack_ps"]) == ("none", "clock_network", "-", "-")


def test_same_rows_in_any_order_give_the_same_bytes(tmp_path):
    first = tmp_path / "first.tsv"
    write_report(str(first), ROWS)
    shuffler = random.Random(7)
    for attempt in range(6):
        rows = [dict(row) for row in ROWS]
        shuffler.shuffle(rows)
        again = tmp_path / f"again{attempt}.tsv"
        write_report(str(again), rows)
        assert again.read_bytes() == first.read_bytes()


@pytest.mark.parametrize("change", [
    {"action": "none", "reason": "too_slow"},
    {"action": "none", "reason": None},
    {"action": "shrink", "reason": None},
], ids=["unknown_reason", "none_without_reason", "unknown_action"])
def test_bad_rows_are_refused(tmp_path, change):
    rows = [dict(row) for row in ROWS]
    rows[0].update(change)
    with pytest.raises(Exception):
        write_report(str(tmp_path / "report.tsv"), rows)


def test_summary_sorted_and_stable(tmp_path):
    summary = {
        "leakage_nw": {"start": 1000.0, "final": 850.0},
        "area_um2": {"start": 120.0, "final": 118.5},
        "scenes": {"func_SS": {"setup_wns_ps": {"start": -3.0, "final": -3.0}}},
        "actions": {"flavor_up": 12, "remove": 3},
        "reasons": {"no_slack": 40},
        "routing_rounds": 1,
        "step_seconds": {"check": 1.5, "load": 2.0},
    }
    first = tmp_path / "summary.json"
    write_summary(str(first), summary)
    assert json.loads(first.read_text()) == summary
    reordered = dict(reversed(list(summary.items())))
    again = tmp_path / "again.json"
    write_summary(str(again), reordered)
    assert again.read_bytes() == first.read_bytes()
    keys = list(json.loads(first.read_text()))
    assert keys == sorted(keys)
