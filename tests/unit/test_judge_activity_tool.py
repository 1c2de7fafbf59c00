import subprocess
import sys

from conftest import ROOT

TOOL = ROOT / "tests" / "cases" / "cpu_core" / "tools" / "judge_activity.py"
TRAILER = "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n}\n"


def run(tmp_path, text):
    source = tmp_path / "activity.tcl"
    source.write_text(text)
    out = tmp_path / "activity_sta.tcl"
    result = subprocess.run([sys.executable, str(TOOL), str(source), "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_pins_and_ports_become_set_power_activity(tmp_path):
    text = ('set "::so::activity(u_a.q_reg\\[3\\]$_DFF_P_.D)" {1.2e+07 0.25}\n'
            'set "::so::activity(bus_req_ready)" {1e+06 0.7}\n' + TRAILER)
    result, out = run(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert out.read_text().splitlines()[1:] == [
        "set_power_activity -pins {u_a.q_reg\\[3\\]$_DFF_P_/D} -duty 0.25",
        "set_power_activity -input_ports {bus_req_ready} -duty 0.7"]


def test_an_unknown_line_stops_with_its_number(tmp_path):
    result, out = run(tmp_path, 'set "::so::activity(a.b)" {1 0.5}\nset x 1\n')
    assert result.returncode != 0
    assert "activity.tcl:2: not an activity line" in result.stderr
    assert not out.exists()
