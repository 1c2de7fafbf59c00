import subprocess
import sys

import pytest

from conftest import ROOT

TOOL = ROOT / "tests" / "cases" / "cpu_core" / "tools" / "reset_clear_check.py"

# Two-flop reset synchronizer whose flops take the pin on D alone
SYNC = """
module sync_reset (input logic clk, input logic pin_n, output logic rst_n);
  logic meta_n;
  always_ff @(posedge clk) begin
    meta_n <= pin_n;
    rst_n  <= meta_n;
  end
endmodule
"""


def run(tmp_path, top, text, *options):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    (rtl / f"{top}.sv").write_text(text)
    result = subprocess.run([sys.executable, str(TOOL), "--top", top, "--rtl", str(rtl), *options],
                            capture_output=True, text=True, timeout=300)
    return result, result.stdout.splitlines()


def test_raw_reset_pin_on_a_clear_fails(tmp_path):
    result, lines = run(tmp_path, "raw_pin", """
module raw_pin (input logic clk, rst_n, d, output logic q);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else q <= d;
endmodule
""")
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines == ["raw_pin: q (1 flop) on clk reset from input rst_n",
                     "raw_pin: FAIL, 1 of 1 groups (1 of 1 flops with an asynchronous clear or set) are reset "
                     "other than by their own clock, 1 offence"]


def test_clear_from_a_flop_on_another_clock_fails(tmp_path):
    result, lines = run(tmp_path, "other_clock", SYNC + """
module other_clock (input logic clk_a, clk_b, rst_a_n, d, output logic [3:0] q);
  logic reset_a_n;
  sync_reset u_sync_a (.clk(clk_a), .pin_n(rst_a_n), .rst_n(reset_a_n));
  always_ff @(posedge clk_b or negedge reset_a_n)
    if (!reset_a_n) q <= '0;
    else q <= {q[2:0], d};
endmodule
""")
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines[0] == "other_clock: q (4 flops) on clk_b reset from u_sync_a.rst_n on clk_a"
    assert len(lines) == 2 and lines[1].startswith("other_clock: FAIL, 1 of 1 groups (4 of 4 flops")


def test_clear_combining_two_domains_fails_on_both_sides(tmp_path):
    result, lines = run(tmp_path, "two_domains", SYNC + """
module two_domains (input logic clk_a, clk_b, rst_a_n, rst_b_n, d, output logic qa, qb);
  logic reset_a_n, reset_b_n, both_n;
  sync_reset u_sync_a (.clk(clk_a), .pin_n(rst_a_n), .rst_n(reset_a_n));
  sync_reset u_sync_b (.clk(clk_b), .pin_n(rst_b_n), .rst_n(reset_b_n));
  assign both_n = reset_a_n && reset_b_n;
  always_ff @(posedge clk_a or negedge both_n)
    if (!both_n) qa <= 1'b0;
    else qa <= d;
  always_ff @(posedge clk_b or negedge both_n)
    if (!both_n) qb <= 1'b0;
    else qb <= qa;
endmodule
""")
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines[:2] == ["two_domains: qa (1 flop) on clk_a reset from u_sync_b.rst_n on clk_b",
                         "two_domains: qb (1 flop) on clk_b reset from u_sync_a.rst_n on clk_a"]
    assert len(lines) == 3 and "2 of 2 groups" in lines[2]


def test_same_clock_flop_whose_own_clear_crosses_passes_the_fault_on(tmp_path):
    result, lines = run(tmp_path, "inherited", SYNC + """
module inherited (input logic clk_a, clk_b, rst_a_n, rst_b_n, d, output logic q);
  logic reset_a_n, reset_b_n, link_n;
  sync_reset u_sync_a (.clk(clk_a), .pin_n(rst_a_n), .rst_n(reset_a_n));
  sync_reset u_sync_b (.clk(clk_b), .pin_n(rst_b_n), .rst_n(reset_b_n));
  always_ff @(posedge clk_a or negedge reset_b_n)
    if (!reset_b_n) link_n <= 1'b0;
    else link_n <= reset_a_n;
  always_ff @(posedge clk_a or negedge link_n)
    if (!link_n) q <= 1'b0;
    else q <= d;
endmodule
""")
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines[:2] == ["inherited: link_n (1 flop) on clk_a reset from u_sync_b.rst_n on clk_b",
                         "inherited: q (1 flop) on clk_a reset from u_sync_b.rst_n on clk_b through link_n"]
    assert len(lines) == 3


def test_clears_from_own_clock_flops_pass(tmp_path):
    result, lines = run(tmp_path, "clean", SYNC + """
module clean (input logic clk_a, clk_b, select, rst_a_n, rst_b_n, d, output logic [1:0] qa, output logic qb,
              output logic qm);
  logic clk_m, reset_a_n, reset_b_n, reset_m_n, abort, cleared_n, stage_n;
  logic [1:0] pair_n;
  assign clk_m = select ? clk_b : clk_a;
  sync_reset u_sync_a (.clk(clk_a), .pin_n(rst_a_n), .rst_n(reset_a_n));
  sync_reset u_sync_b (.clk(clk_b), .pin_n(rst_b_n), .rst_n(reset_b_n));
  sync_reset u_sync_m (.clk(clk_m), .pin_n(rst_a_n && rst_b_n), .rst_n(reset_m_n));

  always_ff @(posedge clk_a) abort <= d;
  assign pair_n = ~{reset_b_n, !reset_a_n};
  assign cleared_n = pair_n[0] && !abort;
  always_ff @(posedge clk_a or negedge cleared_n)
    if (!cleared_n) stage_n <= 1'b0;
    else stage_n <= 1'b1;
  always_ff @(posedge clk_a or negedge stage_n)
    if (!stage_n) qa <= 2'b11;
    else qa <= {qa[0], d};

  always_ff @(negedge clk_b or negedge reset_b_n)
    if (!reset_b_n) qb <= 1'b0;
    else qb <= d;

  always_ff @(posedge clk_m or negedge reset_m_n)
    if (!reset_m_n) qm <= 1'b0;
    else qm <= qb;
endmodule
""")
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines == ["clean: PASS, the asynchronous clear or set of each of 5 flops in 4 groups on 3 clocks "
                     "changes only with the flop's own clock"]


def test_undriven_clear_fails(tmp_path):
    result, lines = run(tmp_path, "undriven", """
module undriven (input logic clk, d, output logic q);
  logic reset_n;
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) q <= 1'b0;
    else q <= d;
endmodule
""")
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines[0] == "undriven: q (1 flop) on clk reset from undriven net"


def test_latch_is_a_storage_cell_the_check_does_not_know(tmp_path):
    result, lines = run(tmp_path, "latch", """
module latch (input logic enable, rst_n, d, output logic q);
  always_latch
    if (!rst_n) q = 1'b0;
    else if (enable) q = d;
endmodule
""")
    assert result.returncode == 2
    assert "cell types that the check does not know: $dlatch" in result.stderr
    assert lines == []


PLAIN = "module plain (input logic a, output logic b);\n  assign b = a;\nendmodule\n"


def test_yosys_error_gives_exit_2(tmp_path):
    result, lines = run(tmp_path, "plain", PLAIN.replace("= a;", "= ;"))
    assert result.returncode == 2
    assert "yosys failed" in result.stderr and "expected expression" in result.stderr
    assert lines == []


def test_unknown_top_gives_exit_2(tmp_path):
    result, lines = run(tmp_path, "plain", PLAIN, "--top", "absent")
    assert result.returncode == 2
    assert "'absent' is not a valid top-level module" in result.stderr
    assert lines == []


def test_missing_yosys_gives_exit_2(tmp_path):
    result, lines = run(tmp_path, "plain", PLAIN, "--yosys", str(tmp_path / "no_yosys"))
    assert result.returncode == 2
    assert "not found" in result.stderr
    assert lines == []


# A stand-in for Yosys that exits 0 but writes no netlist, or one without the top module
@pytest.mark.parametrize("netlist", ["", '{"modules": {}}'])
def test_unexpected_yosys_output_gives_exit_2(tmp_path, netlist):
    fake = tmp_path / "fake_yosys"
    script = '#!/bin/sh\nwhile [ "$1" != -s ]; do shift; done\n'
    if netlist:
        script += f'sed -n "s/^write_json //p" "$2" | while read -r path; do echo \'{netlist}\' > "$path"; done\n'
    fake.write_text(script)
    fake.chmod(0o755)
    result, lines = run(tmp_path, "plain", PLAIN, "--yosys", str(fake))
    assert result.returncode == 2
    assert "unexpected Yosys output" in result.stderr
    assert lines == []
