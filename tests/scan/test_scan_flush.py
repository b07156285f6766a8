"""Tests of scripts/scan_flush.py on a small tfec_slice netlist of two chains.

Chain 0 (core_clk): an input buffer, three flops, two of them behind a clock gate, an inverter
between the second and third flop, and an output buffer. Chain 1 (ring_clk): a synchroniser's
first and second stage and one more flop. Each faulty copy must fail for its own reason.
"""
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "scan_flush.py")

GOOD = r"""module tfec_slice (core_clk, rst_n, line_data, line_valid, line_sob, client_data, client_valid,
    client_sob, client_uncorr, ring_clk, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame,
    alarm_lol, alarm_uncorr, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input [39:0] line_data;
 input line_valid;
 input line_sob;
 output [39:0] client_data;
 output client_valid;
 output client_sob;
 output client_uncorr;
 input ring_clk;
 input [7:0] ring_in_data;
 input ring_in_frame;
 output [7:0] ring_out_data;
 output ring_out_frame;
 output alarm_lol;
 output alarm_uncorr;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire n0;
 wire n1;
 wire n2;
 wire n2b;
 wire n3;
 wire n4;
 wire m1;
 wire m2;
 wire m3;

 ICGx1_ASAP7_75t_R \u_a.u_cg.u_icg  (.CLK(core_clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(n0));
 SDFHx1_ASAP7_75t_R \u_a.r[0]$_DFF_P_  (.CLK(core_clk),
    .D(line_valid),
    .SE(scan_en),
    .SI(n0),
    .QN(n1));
 SDFHx1_ASAP7_75t_L \u_a.r[1]$_DFF_P_  (.CLK(gclk),
    .D(line_sob),
    .SE(scan_en),
    .SI(n1),
    .QN(n2));
 INVx1_ASAP7_75t_SL inv0 (.A(n2),
    .Y(n2b));
 SDFHx2_ASAP7_75t_R \u_a.r[2]$_DFF_P_  (.CLK(gclk),
    .D(n2),
    .SE(scan_en),
    .SI(n2b),
    .QN(n3));
 HB1xp67_ASAP7_75t_R output0 (.A(n3),
    .Y(n4));
 SDFHx1_ASAP7_75t_R \u_b.u_sync.meta$_DFF_P_  (.CLK(ring_clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(m1));
 SDFHx1_ASAP7_75t_R \u_b.u_sync.q$_DFF_P_  (.CLK(ring_clk),
    .D(m1),
    .SE(scan_en),
    .SI(m1),
    .QN(m2));
 SDFHx1_ASAP7_75t_R \u_b.flag$_DFF_P_  (.CLK(ring_clk),
    .D(m2),
    .SE(scan_en),
    .SI(m2),
    .QN(m3));
 assign scan_out[0] = n4;
 assign scan_out[1] = m3;
endmodule
"""

# each faulty copy: the text replaced, its replacement, and what the report must say
FAULTS = {
    "sync_end": ("assign scan_out[1] = m3;", "assign scan_out[1] = m1;",
                 "ends on synchroniser first stage u_b.u_sync.meta"),
    "mixed_clocks": ("SDFHx2_ASAP7_75t_R \\u_a.r[2]$_DFF_P_  (.CLK(gclk),",
                     "SDFHx2_ASAP7_75t_R \\u_a.r[2]$_DFF_P_  (.CLK(ring_clk),",
                     "clocks core_clk x2, ring_clk x1"),
    "plain_flop": ("endmodule", " DFFHQNx1_ASAP7_75t_R \\u_a.p$_DFF_P_  (.CLK(core_clk),\n"
                   "    .D(n1),\n    .QN());\nendmodule", "sequential cells without scan: 1"),
    "se_tied": (".D(line_sob),\n    .SE(scan_en),", ".D(line_sob),\n    .SE(1'b0),",
                "flush: "),
    "gate_in_chain": ("INVx1_ASAP7_75t_SL inv0 (.A(n2),", "NAND2xp5_ASAP7_75t_SL inv0 (.B(n1), .A(n2),",
                      "cannot trace: n2b is driven by NAND2xp5_ASAP7_75t_SL inv0.Y"),
    "falling_edge": ("SDFHx2_ASAP7_75t_R \\u_a.r[2]$_DFF_P_  (.CLK(gclk),",
                     "INVx1_ASAP7_75t_R cinv (.A(gclk),\n    .Y(gclkb));\n"
                     " SDFHx2_ASAP7_75t_R \\u_a.r[2]$_DFF_P_  (.CLK(gclkb),",
                     "clocks core_clk x2, core_clk (falling) x1"),
}


def run(tmp_path, text, *extra):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(netlist), "--chains", "2",
                             "--out", str(tmp_path / "out"), *extra],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_good_netlist_passes(tmp_path):
    code, out = run(tmp_path, GOOD)
    assert code == 0, out
    assert re.search(r"chain +0 +core_clk +3 flops +true .* PASS", out), out
    assert re.search(r"chain +1 +ring_clk +3 flops +inverting .* PASS", out), out
    assert out.rstrip().endswith("PASS")


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_faulty_netlist_fails(tmp_path, fault):
    old, new, reason = FAULTS[fault]
    assert GOOD.count(old) == 1
    code, out = run(tmp_path, GOOD.replace(old, new))
    assert code == 1, out
    assert reason in out, out
    assert out.rstrip().endswith("FAIL")


def test_break_option_fails(tmp_path):
    code, out = run(tmp_path, GOOD, "--break", "cut:0:1")
    assert code == 1, out
    assert "cannot trace: u_a.r[1]$_DFF_P_.SI is not connected" in out


def test_missing_netlist_cannot_run(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.v"), "--out",
                             str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2, result.stdout
    assert "cannot run: no netlist" in result.stdout
