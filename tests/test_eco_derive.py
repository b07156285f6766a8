"""eco/derive.py on small netlists: a bad input is refused, a one-gate change is derived and checked."""
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DERIVE = os.path.join(ROOT, "eco", "derive.py")
LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


HEAD = """module tfec_slice(clk, a, b, c, scan_en, q);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output q;
  wire \\u_ring.n1 ;
  wire \\u_ring.qn ;
"""
FLOP = "  DFFHQNx1_ASAP7_75t_R \\u_ring.r$_DFF_P_  (.QN(\\u_ring.qn ), .CLK(clk), .D(\\u_ring.n1 ));\n"
OUT = "  INVx1_ASAP7_75t_R \\u_ring.o  (.A(\\u_ring.qn ), .Y(q));\nendmodule\n"


def netlist(tmp_path, name, gate):
    path = tmp_path / name
    path.write_text(HEAD + gate + FLOP + OUT)
    return str(path)


def derive(tmp_path, layout, release, new):
    out = tmp_path / "change.json"
    run = subprocess.run([sys.executable, DERIVE, "--layout", layout, "--synth-release", release,
                          "--synth-new", new, "--liberty-dir", LIBS, "--scope", "u_ring,top",
                          "-o", str(out), "--netlist-out", str(tmp_path / "eco.v"),
                          "--report", str(tmp_path / "derive.rpt")], capture_output=True, text=True)
    return run, out


AND = "  AND2x2_ASAP7_75t_R \\u_ring.g  (.A(a), .B(b), .Y(\\u_ring.n1 ));\n"
OR3 = "  OR3x1_ASAP7_75t_R \\u_ring.g  (.A(a), .B(b), .C(c), .Y(\\u_ring.n1 ));\n"


def test_unknown_cell_is_refused(tmp_path):
    good = netlist(tmp_path, "good.v", AND)
    bad = netlist(tmp_path, "bad.v", AND.replace("AND2x2_ASAP7_75t_R", "AND2x9_NOSUCH"))
    run, out = derive(tmp_path, bad, good, good)
    assert run.returncode == 2
    assert "AND2x9_NOSUCH" in run.stderr and "in no library" in run.stderr
    assert not out.exists()


def test_changed_gate_is_derived(tmp_path):
    layout = netlist(tmp_path, "layout.v", AND)
    new = netlist(tmp_path, "new.v", OR3)
    run, out = derive(tmp_path, layout, layout, new)
    assert run.returncode == 0, run.stdout + run.stderr
    change = json.loads(out.read_text())
    assert [c["inst"] for c in change["connect"]] == ["u_ring.r$_DFF_P_"]
    assert change["connect"][0]["was"] == "u_ring.n1"
    assert [a["master"] for a in change["add"]] == ["OR3x1_ASAP7_75t_R"]
    assert [r["inst"] for r in change["remove"]] == ["u_ring.g"]
    assert "PASS" in (tmp_path / "derive.rpt").read_text()


def test_names_of_an_earlier_eco_are_not_reused(tmp_path):
    # the layout carries a gate and a net that an earlier ECO named; the new ones take other names
    earlier = AND.replace("\\u_ring.g ", "eco_u_ring_1").replace("\\u_ring.n1 ", "eco_net_1")
    path = tmp_path / "layout.v"
    path.write_text(HEAD.replace("  wire \\u_ring.n1 ;\n", "  wire eco_net_1;\n") + earlier
                    + FLOP.replace("\\u_ring.n1 ", "eco_net_1") + OUT)
    new = netlist(tmp_path, "new.v", OR3)
    release = netlist(tmp_path, "release.v", AND)
    run, out = derive(tmp_path, str(path), release, new)
    assert run.returncode == 0, run.stdout + run.stderr
    change = json.loads(out.read_text())
    assert [a["inst"] for a in change["add"]] == ["eco_u_ring_2"]
    assert [n["name"] for n in change["nets"]] == ["eco_net_2"]
